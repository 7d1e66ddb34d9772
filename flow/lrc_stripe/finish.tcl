source $::env(FLOW_LIB)/report.tcl
stage_summary $::env(REPORTS_DIR)/6_final_summary.rpt
