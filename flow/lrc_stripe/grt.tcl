# observe taps past the buffers of the route's repair
source $::env(FLOW_LIB)/observe_taps.tcl
global_route -start_incremental
if {[observe_taps::move]} {
    detailed_placement
    check_placement -verbose
}
global_route -end_incremental
if {[observe_taps::check]} { error "observe taps off their macro pins" }

source $::env(FLOW_LIB)/report.tcl
stage_summary $::env(REPORTS_DIR)/5_grt_summary.rpt
