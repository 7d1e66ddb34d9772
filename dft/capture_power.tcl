set flop_activity $::env(POWER_FLOPS)
set input_activity $::env(POWER_INPUTS)
set scale $::env(POWER_SCALE)
foreach value [list $flop_activity $input_activity $scale] {
  if {![string is double -strict $value] || $value < 0} {
    error "capture_power: activity or scale '$value' is not a number"
  }
}

# typical corner, as the drop limits are judged there
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_DB)
set design [[ord::get_db_block] getName]

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# capture levels
set_power_activity -input -activity 0
set_power_activity -input_ports [get_ports test_mode] -activity 0 -duty 1
set_power_activity -input_ports [get_ports scan_en] -activity 0 -duty 0
set_power_activity -input_ports [get_ports -quiet {rst_n core_rst_n cfg_rst_n trst_n}] -activity 0 -duty 1

# scan flops
# In the capture cycle a flop changes at the clock edge where its captured
# value differs from its loaded one, in the fraction measured from the
# patterns. Lockup latches and logic take their activity from these.
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
set_power_activity -pins [get_pins -of_objects $scan_flops -filter "direction == output"] \
  -activity $flop_activity -duty 0.5 -clock core_clk
puts [format "capture_power flops %d activity %.4f" [llength $scan_flops] $flop_activity]

# inputs
# The partition's inputs come from port registers of the top, which change
# as the top's flops do. At the top the pattern's capture inputs change from
# their shift levels at the start of the cycle.
if {$design eq "lrc_stripe"} {
  set moving [get_ports -filter "direction == input" *]
  set moving [lsearch -all -inline -not -regexp [lmap port $moving { get_full_name $port }] \
    {^(core_clk|rst_n|test_mode|scan_en)$}]
} else {
  set moving [get_ports -filter "direction == input" *]
  set moving [lsearch -all -inline -not -regexp [lmap port $moving { get_full_name $port }] \
    {^(core_clk|cfg_clk|tck|core_rst_n|cfg_rst_n|trst_n|test_mode|scan_en|scan_in\[\d+\])$}]
}
set_power_activity -input_ports [get_ports $moving] -activity $input_activity -duty 0.5 -clock core_clk
puts [format "capture_power inputs %d activity %.4f" [llength $moving] $input_activity]

# clock gates
# In capture each gate follows the enable that the pattern loads. The enable
# is held high, so that every gated register is priced, the worst case.
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *]
if {[llength $gates]} {
  set_power_activity -pins [get_pins -of_objects $gates -filter "name == GATE"] -activity 0 -duty 1
}

# memories
# Their enables follow the loaded state, and a read returns data that the
# patterns do not control, so read data changes in half of the cycles.
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
foreach macro $macros {
  set_power_activity -pins [get_pins -of_objects $macro -filter "name =~ *_DOUT*"] \
    -activity 0.5 -duty 0.5 -clock core_clk
}

# partitions
set stripe_power {}
if {[info exists ::env(POWER_STRIPE)] && $::env(POWER_STRIPE) ne ""} {
  set handle [open $::env(POWER_STRIPE)]
  set words [split [string trim [read $handle]]]
  close $handle
  if {[lindex $words 0] ne "lrc_stripe" || [lindex $words 1] ne "capture" || ![string is double -strict [lindex $words 2]]} {
    error "capture_power: $::env(POWER_STRIPE) holds no lrc_stripe capture power"
  }
  set stripe_power [lindex $words 2]
}

report_power
report_activity_annotation

# instance power
# Every instance is written at the scaled total of its own power, for the
# grid analysis.
set scene [lindex [get_scenes] 0]
set total 0.0
set groups [dict create internal 0.0 switching 0.0 leakage 0.0 partitions 0.0]
set partitions 0
set handle [open $::env(POWER_DIR)/capture.instances w]
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "lrc_stripe"} {
    if {$stripe_power eq ""} {
      error "capture_power: no power given for partition [get_full_name $instance]"
    }
    set power $stripe_power
    dict set groups partitions [expr {[dict get $groups partitions] + $power}]
    incr partitions
  } else {
    lassign [sta::instance_power $instance $scene] internal switching leakage power
    dict set groups internal [expr {[dict get $groups internal] + $internal}]
    dict set groups switching [expr {[dict get $groups switching] + $switching}]
    dict set groups leakage [expr {[dict get $groups leakage] + $leakage}]
  }
  set total [expr {$total + $power}]
  puts $handle [format "%.6e %s" [expr {$scale * $power}] [[sta::sta_to_db_inst $instance] getName]]
}
close $handle
puts [format "capture_power design %s partitions %d internal %.6e switching %.6e leakage %.6e partition %.6e power %.6e W" \
  $design $partitions [dict get $groups internal] [dict get $groups switching] [dict get $groups leakage] \
  [dict get $groups partitions] $total]

set handle [open $::env(POWER_DIR)/capture.power w]
puts $handle [format "%s capture %.6e" $design $total]
close $handle
