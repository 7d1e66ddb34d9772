source $::env(FLOW_LIB)/report.tcl
stage_summary $::env(REPORTS_DIR)/5_grt_summary.rpt
