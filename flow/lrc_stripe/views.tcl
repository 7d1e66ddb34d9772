set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# one corner only, or the fast view takes the slow clock-to-output
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(VIEW_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_db $::env(VIEW_DB)

# the constraints without driving cells, against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_propagated_clock [all_clocks]

# the model counts the tree from the pin, not from a source latency
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -format end > $::env(VIEW_DIR)/$corner.paths
write_timing_model -library_name lrc_stripe_$corner $::env(VIEW_DIR)/lrc_stripe_$corner.lib
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/lrc_stripe.lef
}
