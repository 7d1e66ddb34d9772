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

# port registers in one latency window
# The registers next to the ports, found as the views find them, gated or
# not, are held to 0.08 ns at the slow corner, so the top can balance one
# edge against them.
source $::env(FLOW_LIB)/port_clock.tcl
set inputs [lsearch -all -inline -not -regexp [lmap port [get_ports -filter "direction == input" *] { get_full_name $port }] \
  {^(core_clk|rst_n|test_mode|scan_en)$}]
set port_registers {}
foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only -levels 3] \
    [get_fanin -to [get_ports -filter "direction == output" *] -startpoints_only -levels 3]] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
lassign [port_clock_range [dict keys $port_registers] slow] count low high
puts [format "port clock: %d port registers %.3f to %.3f ns at slow after the tree" $count $low $high]
hold_port_window [dict keys $port_registers] slow 0.08 {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} stripe
detailed_placement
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
