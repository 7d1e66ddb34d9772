STRIPE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
STRIPE_ROOT := $(abspath $(STRIPE_FLOW)/../..)
STRIPE_BUILD := $(STRIPE_ROOT)/build/lrc_stripe

export DESIGN_NAME = lrc_stripe
export DESIGN_NICKNAME = lrc_stripe
export PLATFORM = ihp-sg13g2

# netlist and constraints
export SYNTH_NETLIST_FILES = $(STRIPE_BUILD)/lrc_stripe.v
export SDC_FILE = $(STRIPE_ROOT)/constraints/lrc_stripe.sdc
export STRIPE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8000
export FLOW_LIB = $(STRIPE_ROOT)/flow/lib
export NUM_CORES = 8

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS ?= slow fast

# the pin script is the footprint, so the platform must not load its pad views
export LOAD_ADDITIONAL_FILES = 0

# outline
# The width is set by the macro rows with their halos. The height puts the
# synthesized and spare cell area at 62% of the core left after the six
# macros and their 10 um halos (571,774 um2), rounded up to whole rows. The
# spare area is that of 54 modules of 232.24 um2, the grid that the logic
# band of this outline gives. The floorplan check holds the result to 62%
# within a row.
STRIPE_WIDTH = 1296.0
STRIPE_UTILIZATION = 0.62
STRIPE_MACRO_AREA = 571774
STRIPE_SPARE_AREA = 12541
STRIPE_CELL_AREA := $(shell cat $(STRIPE_BUILD)/cell_area.txt 2>/dev/null)
STRIPE_HEIGHT := $(shell awk -v a="$(STRIPE_CELL_AREA)" 'BEGIN { if (a == "") exit; r = 3.78; h = ((a + $(STRIPE_SPARE_AREA)) / $(STRIPE_UTILIZATION) + $(STRIPE_MACRO_AREA)) / $(STRIPE_WIDTH); printf "%.2f", r * int(h / r + 0.999999) }')
export DIE_AREA = 0 0 $(STRIPE_WIDTH) $(STRIPE_HEIGHT)
export CORE_AREA = 0.48 0 $(shell echo "$(STRIPE_WIDTH) - 0.48" | bc) $(STRIPE_HEIGHT)

# floorplan
export MAKE_TRACKS = $(STRIPE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(STRIPE_FLOW)/route.tcl
export FOOTPRINT_TCL = $(STRIPE_FLOW)/pins.tcl
export PRE_FLOORPLAN_TCL = $(STRIPE_FLOW)/keep.tcl
export POST_FLOORPLAN_TCL = $(STRIPE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(STRIPE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(STRIPE_FLOW)/rows.tcl
export PDN_TCL = $(STRIPE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# placement
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(STRIPE_FLOW)/place.tcl

# clock tree
# Leaf clusters stop at 7 sinks, under the kit's fan-out limit of 8, so a
# lockup latch added after the tree finds room on its source's leaf net. The
# tree's timing repair runs in the hook, after the constraints are read again.
# In the what-if of make lrc_stripe-clock-power, leaves of buf_2 (11.3 mW at
# the typical corner and full clock) and buffers of sizes 4 to 16 (13.9 mW)
# drew less than this tree (15.3 mW), but with either the tree's repair
# rebuilt logic in front of the left map and left observe taps off its pins.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 7 -repair_clock_nets -max_skew 0.5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(STRIPE_FLOW)/clock.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing and finish
export POST_GLOBAL_ROUTE_TCL = $(STRIPE_FLOW)/grt.tcl
export POST_DETAIL_ROUTE_TCL = $(STRIPE_FLOW)/antenna.tcl
export POST_FINAL_REPORT_TCL = $(STRIPE_FLOW)/finish.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 0
