# port registers held to one latency window

proc port_clock_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# {register latency} of the named registers' clock pins at a corner
proc port_clock_latencies {registers corner} {
  set found {}
  foreach name $registers {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] != 1} continue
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

# Gated port registers sit below their gate, so the ungated ones come early.
# Those more than the window ahead of the latest are delayed, each leaf
# net's group behind one buffer of the listed sizes that brings it nearest
# the window's middle. Buffers alone are used, since the scan checks take a
# buffer in the tree as part of its branch and a delay cell as a new one.
proc hold_port_window {registers corner window sizes label} {
  set block [ord::get_db_block]
  set added 0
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

    set inserted {}
    set before {}
    dict for {net names} $groups {
      set group [dict values [port_clock_latencies $names $corner]]
      dict set before $names [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
      set pins [get_pins [lmap name $names { string cat $name /CLK }]]
      set buffer [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $pins \
        -buffer_name ${label}_port_delay -net_name ${label}_port_delay]
      lappend inserted $buffer $names
      incr added
    }
    estimate_parasitics -placement

    # a group that every size would take further from the middle stays as it was
    set aim [expr {$late - $window / 2}]
    set kept 0
    foreach {buffer names} $inserted {
      set best [list none [dict get $before $names]]
      foreach size $sizes {
        replace_cell $buffer $size
        set group [dict values [port_clock_latencies $names $corner]]
        set mean [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
        if {abs($mean - $aim) < abs([lindex $best 1] - $aim)} { set best [list $size $mean] }
      }
      if {[lindex $best 0] eq "none"} {
        remove_buffers [get_cells [get_full_name $buffer]]
        incr added -1
        continue
      }
      replace_cell $buffer [lindex $best 0]
      set_dont_touch $buffer
      incr kept
    }
    estimate_parasitics -placement
    puts [format "port clock: round %d, %d of %d early groups delayed towards %.3f ns" $round $kept [dict size $groups] $aim]
    if {!$kept} break
  }
  lassign [port_clock_range $registers $corner] count low high
  puts [format "port clock: %d port registers %.3f to %.3f ns at %s, range %.3f ns, %d delay buffers" \
    $count $low $high $corner [expr {$high - $low}] $added]
  return $added
}
