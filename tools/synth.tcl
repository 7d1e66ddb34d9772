# tools.mk passes the design through the environment
set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(SYNTH_THREADS)

# libraries
# the standard cells come first, since the first Liberty file sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# without the technology LEF the wire-load model of the library doubles the area
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(SYNTH_MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# registers
# Every register of the RTL stays under its own name and polarity, so the
# sign-off comparison against the RTL can pair them. Constant and equal
# registers would otherwise be dropped or joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# design
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

# results
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record -flat $out_dir/synth_registers.txt
write_netlist -flat $out_dir/lrc_stripe.v

# standard-cell area for the outline
set cell_area 0.0
set usage [open $out_dir/synth_cells.txt]
foreach line [split [read $usage] \n] {
    if {[regexp {^\s*\d+\s+([\d.]+)\s+sg13g2_} $line -> area]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
close $usage
set result [open $out_dir/cell_area.txt w]
puts $result [format %.1f $cell_area]
close $result
