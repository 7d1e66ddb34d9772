# port registers held to one latency window

proc port_clock_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# {register latency} of the named registers' clock pins at a corner
# A clock gate's enable ends a path too, but the gate is no sink: delaying
# it would move every register below it.
proc port_clock_latencies {registers corner} {
  set found {}
  foreach name $registers {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] != 1 || [get_property [get_cells $name] ref_name] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
    set time [port_clock_latency $pin $corner]
    if {$time ne ""} { dict set found $name $time }
  }
  return $found
}

proc port_clock_range {registers corner} {
  set times [dict values [port_clock_latencies $registers $corner]]
  if {![llength $times]} { error "port clock: no port register with a core_clk latency" }
  list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# how far a group's latencies lie outside the window
proc window_miss {times floor late} {
  expr {max(0.0, $floor - [tcl::mathfunc::min {*}$times]) + max(0.0, [tcl::mathfunc::max {*}$times] - $late)}
}

# the miss of a trial that leaves every register at or before the latest,
# else a miss no trial can win with, so that no delay moves the window's end
proc trial_miss {times floor late} {
  if {[tcl::mathfunc::max {*}$times] > $late + 0.001} { return 1e9 }
  window_miss $times $floor $late
}

# A group short of the window by less than one buffer's delay may reach it
# by a smaller leaf buffer: each size of the leaf's own driver is judged on
# all the port registers of the leaf, and the first buffer of the group is
# taken back out.
proc resized_leaf {buffer names corner floor late miss} {
  set block [ord::get_db_block]
  set leaf [[[$block findInst [get_full_name $buffer]] findITerm A] getNet]
  set driver [[$leaf getFirstOutput] getInst]
  set size [[$driver getMaster] getName]
  remove_buffers [get_cells [get_full_name $buffer]]
  estimate_parasitics -placement
  if {![string match sg13g2_buf_* $size] || [$driver isDoNotTouch]} { return [list none $miss] }
  set leaf [[$driver findITerm X] getNet]
  set others [lmap iterm [$leaf getITerms] { [$iterm getInst] getName }]
  set others [lsearch -all -inline -not $others [$driver getName]]
  set judged [dict keys [port_clock_latencies $others $corner]]
  set best [list $size [window_miss [dict values [port_clock_latencies $judged $corner]] $floor $late]]
  set sta_driver [get_cells [$driver getName]]
  foreach trial {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    replace_cell $sta_driver $trial
    set value [trial_miss [dict values [port_clock_latencies $judged $corner]] $floor $late]
    if {$value < [lindex $best 1] - 0.001} { set best [list $trial $value] }
  }
  replace_cell $sta_driver [lindex $best 0]
  return [list [expr {[lindex $best 0] eq $size ? "none" : "resized"}] [lindex $best 1]]
}

# A group short of the window by less than one buffer's delay is hung on
# the net above its leaf instead, beside the leaf buffer, where the sizes
# move it by a few tens of ps either way. That net must have room and stay
# inside the registers' scan branch. Where no size gains, the buffer goes
# back onto the leaf.
proc sibling_leaf {buffer names corner sizes floor late miss} {
  set block [ord::get_db_block]
  set cell [$block findInst [get_full_name $buffer]]
  set input [$cell findITerm A]
  set leaf [$input getNet]
  set driver [[$leaf getFirstOutput] getInst]
  set above [[$driver findITerm A] getNet]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || $above eq "NULL" || \
      [llength [$above getBTerms]] || [scan::load_count $above] >= $scan::clock_fanout} {
    return [list none $miss]
  }
  set register [$block findInst [lindex $names 0]]
  set wanted [scan::branch $register CLK]
  $input disconnect
  $input connect $above
  set best [list none $miss]
  if {[scan::branch $register CLK] eq $wanted} {
    estimate_parasitics -placement
    foreach size $sizes {
      replace_cell $buffer $size
      set trial [trial_miss [dict values [port_clock_latencies $names $corner]] $floor $late]
      if {$trial < [lindex $best 1] - 0.001} { set best [list $size $trial] }
    }
  }
  if {[lindex $best 0] eq "none"} {
    $input disconnect
    $input connect $leaf
    estimate_parasitics -placement
  }
  return $best
}

# Gated port registers sit below their gate, so the ungated ones come early.
# Those more than the window ahead of the latest are delayed, each leaf
# net's group behind one buffer of the listed sizes that takes it furthest
# into the window without passing the latest. Buffers alone are used, since
# the scan checks take a buffer in the tree as part of its branch and a
# delay cell as a new one.
proc hold_port_window {registers corner window sizes label} {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  for {set round 1} {$round <= 3} {incr round} {
    set times [port_clock_latencies $registers $corner]
    set late [tcl::mathfunc::max {*}[dict values $times]]
    set groups {}
    dict for {name time} $times {
      if {$time >= $late - $window} continue
      set net [[$block findITerm $name/CLK] getNet]
      dict lappend groups [$net getName] $name
    }
    if {![dict size $groups]} break

    set floor [expr {$late - $window}]
    set inserted {}
    set before {}
    dict for {net names} $groups {
      dict set before $names [window_miss [dict values [port_clock_latencies $names $corner]] $floor $late]
      set pins [get_pins [lmap name $names { string cat $name /CLK }]]
      set buffer [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $pins \
        -buffer_name ${label}_port_delay -net_name ${label}_port_delay]
      lappend inserted $buffer $names
      incr added
    }
    estimate_parasitics -placement

    # a group that every size would take further out stays as it was
    set kept 0
    foreach {buffer names} $inserted {
      set best [list none [dict get $before $names]]
      foreach size $sizes {
        replace_cell $buffer $size
        set trial [trial_miss [dict values [port_clock_latencies $names $corner]] $floor $late]
        if {$trial < [lindex $best 1] - 0.001} { set best [list $size $trial] }
      }
      if {[lindex $best 0] eq "none"} {
        set best [sibling_leaf $buffer $names $corner $sizes $floor $late [lindex $best 1]]
      }
      if {[lindex $best 0] eq "none"} {
        set best [resized_leaf $buffer $names $corner $floor $late [lindex $best 1]]
        incr added -1
        if {[lindex $best 0] eq "resized"} { incr kept; incr resized }
        continue
      }
      replace_cell $buffer [lindex $best 0]
      set_dont_touch $buffer
      incr kept
    }
    estimate_parasitics -placement
    puts [format "port clock: round %d, %d of %d early groups delayed into %.3f to %.3f ns" $round $kept [dict size $groups] $floor $late]
    if {!$kept} break
  }
  lassign [port_clock_range $registers $corner] count low high
  puts [format "port clock: %d port registers %.3f to %.3f ns at %s, range %.3f ns, %d delay buffers, %d leaf buffers resized" \
    $count $low $high $corner [expr {$high - $low}] $added $resized]
  return $added
}
