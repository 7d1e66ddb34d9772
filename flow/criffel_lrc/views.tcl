set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

# one corner only, or the fast view takes the slow clock-to-output
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(VIEW_STRIPE_DIR)/lrc_stripe_$corner.lib
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_propagated_clock [all_clocks]

write_timing_model -library_name criffel_lrc_$corner $::env(VIEW_DIR)/criffel_lrc_$corner.lib
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/criffel_lrc.lef
}
