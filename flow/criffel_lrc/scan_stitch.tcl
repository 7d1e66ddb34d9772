# scan chains by placement, on scan_in[7:0] and scan_out[7:0]
source $::env(FLOW_LIB)/scan.tcl
source [file join [file dirname [info script]] scan_branch.tcl]
set scan::exclude {u_tap.* u_tap/* u_tap_reset.* u_tap_reset/*}
scan::scan_stitch 8 {scan_in[%d]} {scan_out[%d]}
global_connect

# The shared script keeps its port buffers from repair, and the wires between
# them and the chains' ends can run over a millimetre, which repair then
# leaves alone. Those wires get repeaters every 400 um here.
proc pin_location {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  lassign [$iterm getAvgXY] found x y
  list $x $y
}
proc repeat_wire {from load_pin name} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign $from x0 y0
  lassign [pin_location $load_pin] x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count [expr {int($length / 400.0)}]
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / ($count + 1)}]
    set x [expr {($x1 + $share * ($x0 - $x1)) / double($dbu)}]
    set y [expr {($y1 + $share * ($y0 - $y1)) / double($dbu)}]
    set repeater [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $load_pin] -location [list $x $y] \
      -buffer_name ${name}_repeater -net_name ${name}_repeated]
    set load_pin [get_pins [get_full_name $repeater]/A]
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match scan_in_buffer_* $name]} {
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      repeat_wire [$inst getLocation] [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $name
    }
  } elseif {[string match scan_out_buffer_* $name]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    $inst setDoNotTouch 0
    repeat_wire [[$driver getInst] getLocation] [get_pins $name/A] $name
    $inst setDoNotTouch 1
  }
}

# spare modules, out of the chains
source $::env(FLOW_LIB)/spares.tcl
spares::insert
global_connect
detailed_placement
spares::fix
