# lockups on the tree's branches
# Leaves are built with seven sinks, so each has room for a lockup latch
# within the fanout limit of eight.
source $::env(FLOW_LIB)/scan.tcl
source [file join [file dirname [info script]] scan_branch.tcl]
set scan::exclude {u_tap.* u_tap/* u_tap_reset.* u_tap_reset/*}
if {[scan::scan_mend 8 {scan_in[%d]}]} {
  global_connect
  detailed_placement
}

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
set ::sdc_mode flow
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# cfg_clk delayed to core_clk's latency
# In shift and capture one tester clock drives both, so the small cfg_clk
# tree would otherwise clock its registers 1.5 ns ahead of the core's.
proc mean_latency {clock corner} {
  set pins [dict get [::clock_arrival::sinks $clock] $corner]
  expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}
}
set cfg_port_net [[[ord::get_db_block] findBTerm cfg_clk] getNet]

# a small tree can hang all its leaves on the port: split them into groups
# within the fanout limit first, so the delay chain drives a few loads
set leaves [lmap iterm [$cfg_port_net getITerms] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
if {[llength $leaves] > 8} {
  for {set first 0} {$first < [llength $leaves]} {incr first 6} {
    set group [lrange $leaves $first [expr {$first + 5}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group -buffer_name cfg_clk_split -net_name cfg_clk_split
  }
}
set root [[lindex [$cfg_port_net getITerms] 0] getInst]
set root_x [expr {[[$root getBBox] xMin] / double([[ord::get_db_block] getDefUnits])}]
set root_y [expr {[[$root getBBox] yMin] / double([[ord::get_db_block] getDefUnits])}]
for {set added 0} {$added < 24} {incr added} {
  set lag [expr {[mean_latency core_clk slow] - [mean_latency cfg_clk slow]}]
  if {$lag < 0.15} break
  set delay [insert_buffer -buffer_cell sg13g2_buf_4 -net [$cfg_port_net getName] \
    -location [list $root_x $root_y] -buffer_name cfg_clk_delay -net_name cfg_clk_delay]
  set_dont_touch $delay
  estimate_parasitics -placement
}
puts [format "clock: %d buffers delay cfg_clk, which now lags core_clk by %.3f ns" $added $lag]
detailed_placement

source [file join [file dirname [info script]] clock_report.tcl]

# core_clk into each partition delayed to the top's boundary registers
# The tree builder takes the longest tree path of a partition's view as its
# insertion delay, while the port registers, which alone exchange data with
# the top, sit 0.1 ns short of it. Left so, the partitions launch about
# 0.2 ns early until the balance after routing, and repair pads hundreds of
# hold paths into the top's registers. Buffers at each clock pin, each sized
# to bring the estimated gap closest to 0.07 ns and kept only where that
# gains, balance the port registers to the top's before any repair. Routed
# wires make a partition 0.02 to 0.08 ns later than estimated, the more so
# behind a weak buffer, so only the two strongest sizes are tried. The
# balance after routing can delay an early partition but cannot speed up a
# late one, so the target sits at the later end of that range.
source [file join [file dirname [info script]] partition_clock.tcl]
set gap_target 0.07
set delay_sizes {sg13g2_buf_16 sg13g2_buf_8}
set dbu [[ord::get_db_block] getDefUnits]
foreach inst [get_cells -filter "ref_name == lrc_stripe" *] {
  set name [get_full_name $inst]
  set registers [boundary_registers $inst]
  set gap [boundary_gap $inst slow $registers]
  set sizes {}
  while {$gap > $gap_target && [llength $sizes] < 4} {
    lassign [[[ord::get_db_block] findITerm $name/core_clk] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/core_clk] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    set best [list none $gap]
    foreach size $delay_sizes {
      replace_cell $buffer $size
      estimate_parasitics -placement
      set trial [boundary_gap $inst slow $registers]
      if {abs($trial - $gap_target) < abs([lindex $best 1] - $gap_target)} {
        set best [list $size $trial]
      }
    }
    if {[lindex $best 0] eq "none"} {
      remove_buffers [get_cells [get_full_name $buffer]]
      estimate_parasitics -placement
      break
    }
    replace_cell $buffer [lindex $best 0]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set gap [boundary_gap $inst slow $registers]
    lappend sizes [lindex $best 0]
  }
  puts [format "clock: %s gap %.3f ns slow, %.3f ns fast, after %d buffers (%s)" $name $gap \
    [boundary_gap $inst fast $registers] [llength $sizes] [join $sizes]]
}
detailed_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]

# hold repair keeps to the fanout limit of the cells
set_opt_config -default_max_fanout 8
repair_timing_helper
detailed_placement
check_placement -verbose
