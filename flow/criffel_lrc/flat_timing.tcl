set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set partitions {u_stripe0 u_stripe1 u_stripe2 u_stripe3}

# one corner a session, so that no view takes another corner's delays
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib

# Both levels' netlists where the partition's routed netlist exists, else
# the partition's timing view stands in for it.
set flat [expr {$::env(FLAT_STRIPE_NETLIST) ne ""}]
if {$flat} {
  foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
  read_verilog $::env(FLAT_STRIPE_NETLIST)
} else {
  read_liberty $::env(FLAT_STRIPE_LIB)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design criffel_lrc

# parasitics of each level at the corner's scale, the partition's once for each instance
source $::env(FLAT_ROOT)/flow/lib/corner_spef.tcl
set spef_folder $::env(FLAT_DIR)/spef
file mkdir $spef_folder
read_spef [corner_spef::scaled $::env(FLAT_TOP_SPEF) $corner $spef_folder]
if {$flat && $::env(FLAT_STRIPE_SPEF) ne ""} {
  set stripe_spef [corner_spef::scaled $::env(FLAT_STRIPE_SPEF) $corner $spef_folder]
  foreach instance $partitions {
    read_spef -path $instance $stripe_spef
  }
}

# constraints of the mode against the built tree
set ::sdc_mode $mode
set ::clock_tree_built 1
source $::env(FLAT_ROOT)/constraints/criffel_lrc.sdc
set_propagated_clock [all_clocks]

# core_clk latency of the top's registers against each partition's
if {$mode eq "func"} {
  set by_level {}
  set sinks [::clock_arrival::sinks core_clk]
  dict for {pin latency} [dict get $sinks [lindex [dict keys $sinks] 0]] {
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_stripe[0-9])/} $name -> instance] ? $instance : "top"}]
    dict lappend by_level $level $latency
  }
  # the macros' clock pins join the registers in the skew
  foreach pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
    if {![string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} continue
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} continue
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_stripe[0-9])/} $name -> instance] ? "$instance macros" : "top macros"}]
    dict lappend by_level $level [expr {($early + $late) / 2}]
  }

  set all {}
  dict for {level times} $by_level {
    lappend all {*}$times
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $level $mean
    puts [format "flat clock %-4s %-16s %5d sinks %.3f to %.3f ns, mean %.3f" $corner $level [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  }
  puts [format "flat clock %-4s skew over all core_clk registers and macro clock pins %.3f ns" $corner \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

  # registers next to the partitions' ports, on both sides
  set latency {}
  dict for {pin time} [dict get $sinks [lindex [dict keys $sinks] 0]] {
    dict set latency [get_full_name [$pin instance]] $time
  }
  foreach instance $partitions {
    set inputs {}
    foreach pin [get_pins -filter "direction == input" $instance/*] {
      if {[get_property $pin lib_pin_name] ni {core_clk rst_n test_mode scan_en}} { lappend inputs $pin }
    }
    set outputs [get_pins -filter "direction == output" $instance/*]
    foreach {side pins} [list \
        "top drivers" [get_fanin -to $inputs -startpoints_only] \
        "partition input registers" [get_fanout -from $inputs -endpoints_only -levels 3] \
        "partition output registers" [get_fanin -to $outputs -startpoints_only -levels 3] \
        "top receivers" [get_fanout -from $outputs -endpoints_only]] {
      set times {}
      foreach pin $pins {
        set cell [get_full_name [$pin instance]]
        if {[dict exists $latency $cell]} { lappend times [dict get $latency $cell] }
      }
      if {![llength $times]} continue
      puts [format "flat boundary %-4s %s %-26s %4d registers %.3f to %.3f ns" $corner $instance $side \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
}

set report $::env(FLAT_DIR)/$mode.$corner.paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
with_output_to_variable setup_tns { report_tns -max }
with_output_to_variable hold_tns { report_tns -min }
puts [format "flat %-8s %-4s setup %7.3f ns (%s) hold %7.3f ns (%s) %s" $mode $corner \
  [sta::time_sta_ui $setup] [string trim $setup_tns] [sta::time_sta_ui $hold] [string trim $hold_tns] \
  [expr {$flat ? "both levels" : "partition by its view"}]]

# scan_en transitions
# scan_en rises at the tester's input time of the first shift cycle, and in
# capture it falls at the start of the settle cycles ahead of the capture
# edge. Each mode holds it by case analysis, so its own paths to every scan
# enable and clock gate are timed here with the case taken off, after the
# mode's figures above.
if {$mode in {shift capture}} {
  source $::env(FLAT_ROOT)/constraints/tester.tcl
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  if {$mode eq "capture"} {
    set lead [expr {$tester_settle_cycles * [dict get $tester_shift period] + [dict get $tester_capture rise] \
      - [dict get $tester_capture inputs]}]
    set_input_delay -clock core_clk [expr {$core_period - $lead}] $scan_enable
  }
  set ends [find_timing_paths -from $scan_enable -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { error "flat timing: no path from scan_en in $mode" }
  # the path's slack property is in the SDC's units (ns) already
  set worst [get_property [lindex $ends 0] slack]
  set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
  puts [format "flat scan_en %-8s %-4s %s slack %7.3f ns at %s" $mode $corner \
    [expr {$mode eq "capture" ? "fall" : "rise"}] $worst $endpoint]
}
