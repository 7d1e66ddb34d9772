# lockups on the tree's branches
source $::env(FLOW_LIB)/scan.tcl
if {[scan::scan_mend 8 {scan_in[%d]}]} {
    global_connect
    detailed_placement
}

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(STRIPE_SDC)

# Detailed routing took up to 0.1 ns of hold from the memories' inputs, so
# repair sees 0.15 ns more hold uncertainty at their clock pins. This stays
# in the layout's constraints only.
set_clock_uncertainty -hold 0.2 [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "is_clock"]
estimate_parasitics -placement

# repair
repair_timing_helper

# observe taps past the new hold buffers
source $::env(FLOW_LIB)/observe_taps.tcl
observe_taps::move
if {[observe_taps::check]} { error "observe taps off their macro pins" }

# repair moves some port buffers back towards their loads
source $::env(FLOW_LIB)/ports.tcl
pull_port_buffers
detailed_placement
check_placement -verbose

source $::env(FLOW_LIB)/report.tcl
estimate_parasitics -placement
stage_summary $::env(REPORTS_DIR)/4_cts_summary.rpt
