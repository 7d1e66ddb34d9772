export DESIGN_NAME     = criffel_lrc
export DESIGN_NICKNAME = criffel_lrc
export PLATFORM        = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT     := $(abspath $(TOP_FLOW_DIR)/../..)

# partition views
export ADDITIONAL_LEFS      = $(TOP_STRIPE_LEF)
export ADDITIONAL_SLOW_LIBS = $(TOP_STRIPE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(TOP_STRIPE_FAST_LIB)
export ADDITIONAL_TYP_LIBS  = $(TOP_STRIPE_TYP_LIB)
export ADDITIONAL_GDS       = $(TOP_STRIPE_GDS)
export GDS_ALLOW_EMPTY      = lrc_stripe
export CORNERS              = slow fast
export FLOW_LIB             = $(TOP_ROOT)/flow/lib

# synthesis comes from outside the stock flow
export SDC_FILE     = $(TOP_ROOT)/constraints/criffel_lrc_flow.sdc
export TOP_FLOW_SDC = $(TOP_ROOT)/constraints/criffel_lrc.sdc

# floorplan
export DIE_AREA            = $(TOP_DIE_AREA)
export CORE_AREA           = $(TOP_CORE_AREA)
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/keep.tcl
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS         = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(TOP_FLOW_DIR)/routing.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/grid.tcl
export POST_PDN_TCL        = $(TOP_FLOW_DIR)/supply_taps.tcl
export MACRO_PLACE_HALO    = 5 5
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/rows.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan_swap.tcl
export IO_PLACER_H         = Metal3 Metal5
export IO_PLACER_V         = Metal2 Metal4
export PLACE_PINS_ARGS     = -min_distance 1 -min_distance_in_tracks -corner_avoidance 0
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# placement
export PLACE_DENSITY                = 0.65
export GPL_TIMING_DRIVEN            = 1
export GPL_ROUTABILITY_DRIVEN       = 1
export POST_GLOBAL_PLACE_TCL        = $(TOP_FLOW_DIR)/scan_stitch.tcl

# clock tree
# With the top's gates, the tool's own buffers cost 5.2 mW at the typical
# corner with gated branches at their mean enable, against 5.8 mW for sizes
# 4 to 16 and 4.5 mW for leaves of buf_2 (make criffel_lrc-clock-power). Its
# registers' arrivals spread over 0.160 ns, against 0.093 and 0.258 ns. The
# buf_2 leaves broke the boundary limit and sizes 4 to 16 its goal in flat
# timing, while the tool's own choice met both.
export CTS_ARGS                = -sink_clustering_size 7 -repair_clock_nets -max_skew 0.5
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(TOP_FLOW_DIR)/clock_tree.tcl
# Repair pads no hold path that already meets, since each pad costs area
# where the estimates are pessimistic; the ECO after routing keeps 0.02 ns.
export HOLD_SLACK_MARGIN       = -0.001
# The estimates take sign-off's corner scaling (parasitics.tcl) but still
# read the spine's longest paths about 0.1 ns better than routed wires, so
# repair aims 0.35 ns past the period for a sign-off margin of 0.25 ns.
export SETUP_SLACK_MARGIN      = 0.35
export TNS_END_PERCENT         = 100

# repair
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/parasitics.tcl
# Extraction at sign-off reads 12% more capacitance at the slow corner than
# the flow's estimates, and long wires slew more than estimated, so slew and
# load are repaired with a quarter in hand.
export SLEW_MARGIN = 25
export CAP_MARGIN  = 25

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/antennas.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/clock_balance.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_timing.tcl
export FILL_CELLS       = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_INCREMENTAL_REPAIR = 0
