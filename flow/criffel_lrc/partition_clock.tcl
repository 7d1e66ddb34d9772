# core_clk gap between the top's boundary registers and each partition's
# port registers: positive while the partition is clocked early

source $::env(FLOW_LIB)/port_clock.tcl

# The view gives the port registers' latency for a sharp edge at the
# clock pin. A slower edge there adds what the view's tree-path table adds
# for it, so the latency is taken at the pin's slew.
proc port_slew_shift {corner pin} {
  set lib $::env(TOP_STRIPE_[string toupper $corner]_LIB)
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set at [string first min_clock_tree_path $text]
  if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]+)"} $text -> template values]} {
    error "partition clock: no min_clock_tree_path table in $lib"
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp -start $at {index_1\s*\(\s*"([^"]+)"} $text -> index]} {
    error "partition clock: no template $template in $lib"
  }
  set slews [split [string map {" " ""} $index] ,]
  set delays [split [string map {" " ""} $values] ,]
  with_output_to_variable report [list report_slews -corner $corner -digits 4 $pin]
  if {![regexp {\^\s+\S+:(\S+)} $report -> slew]} { error "partition clock: no slew at [get_full_name $pin]" }

  for {set i 1} {$i < [llength $slews]} {incr i} {
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    if {$slew <= $high || $i == [llength $slews] - 1} {
      set fraction [expr {($slew - $low) / ($high - $low)}]
      set delay [expr {[lindex $delays [expr {$i - 1}]] + $fraction * ([lindex $delays $i] - [lindex $delays [expr {$i - 1}]])}]
      return [expr {$delay - [lindex $delays 0]}]
    }
  }
  return 0.0
}

# {side {count shortest longest mean}} of the view's port registers
proc port_sides {corner} {
  set file [file rootname $::env(TOP_STRIPE_[string toupper $corner]_LIB)].latency
  if {![file exists $file]} { error "partition clock: no port register latency $file" }
  set sides {}
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line side registers shortest longest mean
    dict set sides $side [list $registers $shortest $longest $mean]
  }
  close $handle
  return $sides
}

proc port_latency {corner pin} {
  set count 0
  set sum 0.0
  dict for {side figures} [port_sides $corner] {
    lassign $figures registers shortest longest mean
    incr count $registers
    set sum [expr {$sum + $registers * $mean}]
  }
  expr {$sum / $count + [port_slew_shift $corner $pin]}
}

proc boundary_registers {inst} {
  set inputs {}
  foreach pin [get_pins -filter "direction == input" [get_full_name $inst]/*] {
    if {[get_property $pin lib_pin_name] ni {core_clk rst_n test_mode scan_en}} { lappend inputs $pin }
  }
  set outputs [get_pins -filter "direction == output" [get_full_name $inst]/*]
  set cells {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
    dict set cells [get_full_name [$pin instance]] 1
  }
  dict keys $cells
}

proc boundary_gap {inst corner registers} {
  set times {}
  dict for {pin time} [dict get [::clock_arrival::sinks core_clk] $corner] {
    if {[get_full_name [$pin instance]] in $registers} { lappend times $time }
  }
  set top [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set pin [get_pins [get_full_name $inst]/core_clk]
  set partition [expr {[pin_arrival $pin $corner] + [port_latency $corner $pin]}]
  expr {$top - $partition}
}

# The top's registers on each side of a partition's edge: those that drive
# its inputs and those that its outputs reach.
proc boundary_sides {inst} {
  set inputs {}
  foreach pin [get_pins -filter "direction == input" [get_full_name $inst]/*] {
    if {[get_property $pin lib_pin_name] ni {core_clk rst_n test_mode scan_en}} { lappend inputs $pin }
  }
  set outputs [get_pins -filter "direction == output" [get_full_name $inst]/*]
  set sides {}
  foreach {side pins} [list drivers [get_fanin -to $inputs -startpoints_only] \
      receivers [get_fanout -from $outputs -endpoints_only]] {
    set cells {}
    foreach pin $pins { dict set cells [get_full_name [$pin instance]] 1 }
    dict set sides $side [dict keys $cells]
  }
  return $sides
}

# {corner {drivers {low high} receivers {low high}}}: the top's side of an
# edge, which a partition's trim leaves as it is
proc boundary_top {sides corners} {
  set found {}
  foreach corner $corners {
    dict for {side registers} $sides {
      set times [dict values [port_clock_latencies $registers $corner]]
      dict set found $corner $side [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  return $found
}

# The boundary spread of a partition's worse edge at a corner: the range
# that covers the top's drivers with the partition's input registers, or
# its output registers with the top's receivers. The partition's side comes
# from its view at the pin's arrival and slew, moved by shift.
proc boundary_spread {inst corner top {shift 0.0}} {
  set pin [get_pins [get_full_name $inst]/core_clk]
  set at [expr {[pin_arrival $pin $corner] + [port_slew_shift $corner $pin] + $shift}]
  set sides [port_sides $corner]
  set worst 0.0
  foreach {top_side own_side} {drivers input receivers output} {
    lassign [dict get $top $corner $top_side] low high
    lassign [dict get $sides $own_side] registers shortest longest
    set spread [expr {max($high, $at + $longest) - min($low, $at + $shortest)}]
    set worst [expr {max($worst, $spread)}]
  }
  return $worst
}
