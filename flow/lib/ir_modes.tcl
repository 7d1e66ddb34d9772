set mode $::env(IR_MODE)
set scale $::env(IR_SCALE)
if {$mode ni {shift mbist}} {
  error "ir_modes: unknown mode $mode"
}

# typical corner, as the drop limits are judged there
foreach library $::env(IR_LIBS) {
  read_liberty $library
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
set design [$block getName]

set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
# The tester drives every clock from its shift clock, tck included, although
# the constraints time tck at its own 50 ns.
if {$mode eq "shift" && [llength [get_ports -quiet tck]]} {
  create_clock -name tck -period 40.0 [get_ports tck]
}
set_propagated_clock [all_clocks]
read_spef $::env(IR_SPEF)

set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]

# quiet inputs
# The test controls and resets are held as well, at the levels of the mode,
# because case analysis alone does not reach the activity of the ports.
set_power_activity -input -activity 0
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_power_activity -input_ports [get_ports {scan_en test_mode}] -activity 0 -duty $test_level
set_power_activity -input_ports [get_ports -quiet {rst_n core_rst_n cfg_rst_n trst_n}] -activity 0 -duty 1

if {$mode eq "shift"} {
  # scan flops
  # Every scan flop shifts random data, so its output changes in half of the
  # shift cycles, unless IR_SCAN_ACTIVITY gives a rate measured from the
  # patterns. Lockup latches and logic take their activity from these.
  set scan_activity 0.5
  if {[info exists ::env(IR_SCAN_ACTIVITY)] && $::env(IR_SCAN_ACTIVITY) ne ""} {
    set scan_activity $::env(IR_SCAN_ACTIVITY)
    if {![string is double -strict $scan_activity] || $scan_activity <= 0 || $scan_activity > 1} {
      error "ir_modes: IR_SCAN_ACTIVITY '$scan_activity' is not a rate"
    }
  }
  set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
  set_power_activity -pins [get_pins -of_objects $scan_flops -filter "direction == output"] \
    -activity $scan_activity -duty 0.5 -clock core_clk
  puts [format "ir_modes scan flops %d activity %.4f" [llength $scan_flops] $scan_activity]

  # inputs
  # The partition's inputs come from port registers of the top, which shift
  # as well. At the top only the scan inputs move.
  if {$design eq "lrc_stripe"} {
    set moving [get_ports -filter "direction == input" *]
    set moving [lsearch -all -inline -not -regexp [lmap port $moving { get_full_name $port }] \
      {^(core_clk|rst_n|test_mode|scan_en)$}]
  } else {
    set moving [lmap port [get_ports {scan_in[*]}] { get_full_name $port }]
  }
  set_power_activity -input_ports [get_ports $moving] -activity 0.5 -duty 0.5 -clock core_clk

  # clock gates
  # test_mode opens every gate, but the power engine does not see through
  # the gate's test pin, so the enable is held high instead.
  set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *]
  if {[llength $gates]} {
    set_power_activity -pins [get_pins -of_objects $gates -filter "name == GATE"] -activity 0 -duty 1
  }

  # memories
  # Nothing holds the macros off in shift, so they see random accesses and
  # return random data.
  foreach macro $macros {
    set_power_activity -pins [get_pins -of_objects $macro -filter "name =~ *_DOUT*"] \
      -activity 0.5 -duty 0.5 -clock core_clk
  }
}

if {$mode eq "mbist" && $design eq "lrc_stripe"} {
  # collar inputs
  # Each is given its highest rate in March C-: write enable, read enable and
  # data change every cycle in the read-write elements, and address bit k
  # every 2^k cycles in the single-operation elements.
  set_power_activity -input_ports [get_ports {bist_en bist_men}] -activity 0 -duty 1
  set_power_activity -input_ports [get_ports bist_clear] -activity 0 -duty 0
  set_power_activity -input_ports [get_ports {bist_wen bist_ren bist_data}] \
    -activity 1.0 -duty 0.5 -clock core_clk
  for {set bit 0} {$bit < 9} {incr bit} {
    set_power_activity -input_ports [get_ports "bist_addr\[$bit\]"] \
      -activity [expr {1.0 / (1 << $bit)}] -duty 0.5 -clock core_clk
  }

  # datapath clock gates
  # Their enables are valid bits of the stopped datapath, so the gates stay
  # closed for the whole test.
  set gates [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *]
  set_power_activity -pins [get_pins -of_objects $gates -filter "name == GATE"] -activity 0 -duty 0

  # memories
  # The power engine prices a clock edge by MEN, WEN and REN taken as
  # independent, which would price a quarter of the read-write cycles as idle.
  # The BIST pins are held as in the first element instead, a write every
  # cycle, the dearest access. The functional ports see no access.
  foreach macro $macros {
    set name [get_full_name $macro]
    set_power_activity -pins [get_pins -of_objects $macro -filter "name =~ ?_MEN"] -activity 0 -duty 0
    set_power_activity -pins [get_pins $name/A_BIST_WEN] -activity 0 -duty 1
    set_power_activity -pins [get_pins $name/A_BIST_REN] -activity 0 -duty 0
    set_power_activity -pins [get_pins -of_objects $macro -filter "name =~ *_DOUT*"] -activity 0
  }
}

if {$mode eq "mbist" && $design ne "lrc_stripe"} {
  # controller
  # As at the collar, each register at its highest rate in March C-. The
  # datapath and the other controller registers hold still.
  foreach register [all_registers -cells] {
    if {![regexp {^u_mbist\.(\w+)(\[(\d+)\])?\$} [get_full_name $register] -> field - bit]} continue
    switch -regexp -- $field {
      {^(bist_wen|bist_ren|bist_data|second)$} { set activity 1.0; set duty 0.5 }
      {^(bist_addr|word)$} { set activity [expr {1.0 / (1 << $bit)}]; set duty 0.5 }
      {^(bist_en|bist_men|running|stop)$} { set activity 0; set duty 1 }
      default { set activity 0; set duty 0.5 }
    }
    set_power_activity -pins [get_pins -of_objects $register -filter "direction == output"] \
      -activity $activity -duty $duty -clock core_clk
  }
}

# partitions
# A partition instance draws its own figure in this mode, from the
# partition's run of the same script.
set stripe_power {}
if {[info exists ::env(IR_STRIPE_POWER)]} {
  set handle [open $::env(IR_STRIPE_POWER)]
  set words [split [string trim [read $handle]]]
  close $handle
  if {[lindex $words 0] ne "lrc_stripe" || [lindex $words 1] ne $mode || ![string is double -strict [lindex $words 2]]} {
    error "ir_modes: $::env(IR_STRIPE_POWER) holds no lrc_stripe power for $mode"
  }
  set stripe_power [lindex $words 2]
}

report_power
report_activity_annotation

# power at the analysis load
# Every instance is given the scaled total of its own power, leakage
# included, under its name in the layout, for the grid analysis.
set scene [lindex [get_scenes] 0]
set total 0.0
set scaled 0.0
set partitions 0
set handle [open $::env(IR_DIR)/$mode.instances w]
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "lrc_stripe"} {
    if {$stripe_power eq ""} {
      error "ir_modes: no power given for partition [get_full_name $instance]"
    }
    set power $stripe_power
    incr partitions
  } else {
    set power [lindex [sta::instance_power $instance $scene] 3]
  }
  set total [expr {$total + $power}]
  set scaled [expr {$scaled + $scale * $power}]
  puts $handle [format "%.6e %s" [expr {$scale * $power}] [[sta::sta_to_db_inst $instance] getName]]
}
close $handle
puts [format "ir_modes design %s mode %s partitions %d power %.6e W scale %.3f scaled %.6e W" \
  $design $mode $partitions $total $scale $scaled]

set handle [open $::env(IR_DIR)/$mode.power w]
puts $handle [format "%s %s %.6e" $design $mode $total]
close $handle
