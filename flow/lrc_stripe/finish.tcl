source $::env(FLOW_LIB)/report.tcl
stage_summary $::env(REPORTS_DIR)/6_final_summary.rpt

source $::env(FLOW_LIB)/observe_taps.tcl
if {[observe_taps::check]} { error "observe taps off their macro pins" }
