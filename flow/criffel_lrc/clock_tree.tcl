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
# hold paths into the top's registers.
source [file join [file dirname [info script]] partition_clock.tcl]
set partitions [get_cells -filter "ref_name == lrc_stripe" *]

# the top's boundary registers in one latency window
# Gates on the census FIFOs, seam lanes and arbiter put some of them below
# a gate, so the ungated ones are delayed to within 0.08 ns of the latest
# at the slow corner before the partitions are balanced to them.
set boundary {}
foreach inst $partitions {
  dict set sides [get_full_name $inst] [boundary_sides $inst]
  foreach name [concat {*}[dict values [dict get $sides [get_full_name $inst]]]] { dict set boundary $name 1 }
}
lassign [port_clock_range [dict keys $boundary] slow] count low high
puts [format "port clock: %d top boundary registers %.3f to %.3f ns at slow after the tree" $count $low $high]
hold_port_window [dict keys $boundary] slow 0.08 {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} top
detailed_placement
estimate_parasitics -placement

# A chain of delay stages at each clock pin, each stage sized from buffers
# and the kit's delay cells for the smallest boundary spread at either
# corner, and kept only where it gains. One buffer moves a partition about
# 0.16 ns, the sizes and delay cells in steps of 0.02 to 0.1 ns. Routed
# wires make a partition 0.05 to 0.08 ns later than estimated, so the spread
# is judged with the partition that much later, and the balance after
# routing trims what remains.
set routing_shift 0.065
set delay_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set dbu [[ord::get_db_block] getDefUnits]
foreach inst $partitions {
  set name [get_full_name $inst]
  set top [boundary_top [dict get $sides $name] {slow fast}]
  set spread [tcl::mathfunc::max {*}[lmap corner {slow fast} { boundary_spread $inst $corner $top $routing_shift }]]
  set sizes {}
  while {[llength $sizes] < 4} {
    lassign [[[ord::get_db_block] findITerm $name/core_clk] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/core_clk] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    estimate_parasitics -placement
    set best [list none $spread]
    foreach size $delay_sizes {
      replace_cell $buffer $size
      set trial [tcl::mathfunc::max {*}[lmap corner {slow fast} { boundary_spread $inst $corner $top $routing_shift }]]
      if {$trial < [lindex $best 1] - 0.002} { set best [list $size $trial] }
    }
    if {[lindex $best 0] eq "none"} {
      remove_buffers [get_cells [get_full_name $buffer]]
      estimate_parasitics -placement
      break
    }
    replace_cell $buffer [lindex $best 0]
    set_dont_touch $buffer
    set spread [lindex $best 1]
    lappend sizes [lindex $best 0]
  }
  puts [format "clock: %s spread %.3f ns slow, %.3f ns fast with %.3f ns for routing, gap %.3f ns slow, after %d stages (%s)" \
    $name [boundary_spread $inst slow $top $routing_shift] [boundary_spread $inst fast $top $routing_shift] $routing_shift \
    [boundary_gap $inst slow [boundary_registers $inst]] [llength $sizes] [join $sizes]]
}
detailed_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]

# hold repair keeps to the fanout limit of the cells
set_opt_config -default_max_fanout 8
repair_timing_helper
detailed_placement
check_placement -verbose
