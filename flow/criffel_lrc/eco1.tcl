source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
set ::sdc_mode flow
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc only {what items} {
  if {[llength $items] != 1} { error "eco: $what matches [llength $items] objects, not one" }
  return [lindex $items 0]
}

proc net_of {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} { error "eco: [[$pin getInst] getName]/[[$pin getMTerm] getName] is not connected" }
  return $net
}

# cells in the fan-in of a register's data pin that have a pin on a net
proc fanin_cell_on {register net_name} {
  set cone [get_fanin -to [get_pins $register/D] -flat -only_cells -levels 6]
  set found {}
  foreach cell $cone {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [get_full_name $net] eq $net_name} { lappend found [sta::sta_to_db_inst $cell] }
    }
  }
  return [lsort -unique $found]
}

# the 1.0 read path
# STATUS has no bit 10 in 1.0, so read data bit 10 is formed by one AOI gate
# from ROW_COUNT, ROW_CYCLES and CONFIG. Its C1 input carries the CONFIG term,
# and the new term joins it there. The STATUS address decode is the net that
# selects MBIST_DONE into bit 9.
set bit10_register [get_full_name [only "read data bit 10" [get_cells {u_reg_file.xfer_rdata[10]*}]]]
set bit9_register [get_full_name [only "read data bit 9" [get_cells {u_reg_file.xfer_rdata[9]*}]]]
set bit10_gate [only "bit 10 read gate" [fanin_cell_on $bit10_register {u_seam.row_count[10]}]]
if {[[$bit10_gate getMaster] getName] ne "sg13g2_a221oi_1"} { error "eco: bit 10 read gate is [[$bit10_gate getMaster] getName]" }
set config_pin [$bit10_gate findITerm C1]
set config_net [net_of $config_pin]
set config_driver [only "CONFIG term of bit 10" [lmap term [$config_net getITerms] { if {[$term isOutputSignal]} { $term getInst } else continue }]]
set driver_nets {}
foreach term [$config_driver getITerms] {
  if {[$term getNet] ne "NULL"} { lappend driver_nets [[$term getNet] getName] }
}
if {[lsearch -exact $driver_nets {u_reg_file.config_margin\[2\]}] < 0} {
  error "eco: C1 of [$bit10_gate getName] is not the CONFIG term"
}

set done_gate [only "MBIST_DONE select of bit 9" [fanin_cell_on $bit9_register u_mbist.done]]
set partner {A1 A2 A2 A1 B1 B2 B2 B1}
set select_net ""
foreach term [$done_gate getITerms] {
  if {[$term getNet] ne "NULL" && [[$term getNet] getName] eq "u_mbist.done"} {
    set select_net [net_of [$done_gate findITerm [dict get $partner [[$term getMTerm] getName]]]]
  }
}
if {$select_net eq ""} { error "eco: no STATUS select at [$done_gate getName]" }

# the other terms of bit 10 read as zero on a write, so the new one takes
# the select already gated by a read, the AND of the decode with the
# inverted write flag
set we_net [$block findNet u_reg_file.access_we]
set read_nets {}
foreach term [$we_net getITerms] {
  set inst [$term getInst]
  if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { lappend read_nets [net_of [$inst findITerm Y]] }
}
set read_selects {}
foreach term [$select_net getITerms] {
  set inst [$term getInst]
  if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} continue
  foreach pin {A B} {
    if {[lsearch -exact $read_nets [net_of [$inst findITerm $pin]]] >= 0} { lappend read_selects [net_of [$inst findITerm X]] }
  }
}
set status_read_net [only "STATUS read select" [lsort -unique $read_selects]]
puts "eco: bit 10 gate [$bit10_gate getName], CONFIG term [$config_net getName], STATUS read select [$status_read_net getName]"

set flag_nets {}
for {set index 0} {$index < 24} {incr index} {
  set net [$block findNet "u_mbist.fail_flags\\\[$index\\\]"]
  if {$net eq "NULL"} { error "eco: no net u_mbist.fail_flags\[$index\]" }
  lappend flag_nets $net
}

# placement targets
proc driver_xy {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { lassign [$term getAvgXY] found x y; return [list $x $y] }
  }
  error "eco: [$net getName] has no driver"
}
proc mean_xy {points} {
  set x 0
  set y 0
  foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# the patch
# The OR of the flags is a NOR4 by each group of four neighbouring flags,
# then two NAND3 and an OR2, and the last gate ANDs it with the STATUS read
# select into the CONFIG term of bit 10. Each gate is aimed at the middle of
# what it reads, the last two at the bit 10 gate, and placed in the nearest
# free span that no Metal2 wire crosses (scripts/eco_sites.py), since the
# router moves a neighbour's wires to reach pins under them.
set ordered [lsort -command {apply {{a b} {
  expr {[lindex [driver_xy $a] 0] - [lindex [driver_xy $b] 0]}
}}} $flag_nets]
set gates {}
set group_targets {}
for {set group 0} {$group < 6} {incr group} {
  set members [lrange $ordered [expr {4 * $group}] [expr {4 * $group + 3}]]
  set target [mean_xy [lmap member $members { driver_xy $member }]]
  lappend group_targets $target
  lappend gates [list eco_mbist_fail_nor$group sg13g2_nor4_1 $target \
    [list A [lindex $members 0] B [lindex $members 1] C [lindex $members 2] D [lindex $members 3]] \
    [list Y eco_mbist_fail_none$group]]
}
for {set half 0} {$half < 2} {incr half} {
  set first [expr {3 * $half}]
  set inputs {}
  foreach pin {A B C} group [list $first [expr {$first + 1}] [expr {$first + 2}]] {
    lappend inputs $pin eco_mbist_fail_none$group
  }
  lappend gates [list eco_mbist_fail_nand$half sg13g2_nand3_1 [mean_xy [lrange $group_targets $first [expr {$first + 2}]]] \
    $inputs [list Y eco_mbist_fail_half$half]]
}
set gate_xy [lrange [$config_pin getAvgXY] 1 2]
lappend gates [list eco_mbist_fail_or sg13g2_or2_1 $gate_xy \
  [list A eco_mbist_fail_half0 B eco_mbist_fail_half1] [list X eco_mbist_fail_any]]
lappend gates [list eco_status_select10 sg13g2_a21o_1 $gate_xy \
  [list A1 $status_read_net A2 eco_mbist_fail_any B1 $config_net] [list X eco_status_read10]]

set targets_file $::env(RESULTS_DIR)/6_0_eco_targets.txt
set sites_file $::env(RESULTS_DIR)/6_0_eco_sites.txt
set handle [open $targets_file w]
foreach gate $gates {
  lassign $gate name master target
  puts $handle [format "%s %s %.3f %.3f" $name $master \
    [expr {double([lindex $target 0]) / $dbu}] [expr {double([lindex $target 1]) / $dbu}]]
}
close $handle
exec python3 $::env(ECO_SITES) --def $::env(ECO_BASE_DEF) --lef $::env(SC_LEF) \
  --targets $targets_file --out $sites_file >@ stdout
set handle [open $sites_file]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line name x y orient
  dict set sites $name [list $x $y $orient]
}
close $handle

remove_fillers
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental

proc net_named {name} {
  global block
  if {[string match eco_* $name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
  }
  return $name
}
set added {}
foreach gate $gates {
  lassign $gate name master_name target inputs output
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  foreach {pin net} [concat $inputs $output] {
    set term [$inst findITerm $pin]
    $term connect [net_named $net]
  }
  lassign [dict get $sites $name] x y orient
  $inst setOrient [expr {$orient eq "N" ? "R0" : "MX"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend added $inst
}
$config_pin disconnect
$config_pin connect [$block findNet eco_status_read10]

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus [dict get $start_status [$inst getName]] }
}
global_connect

# every net with a new or changed pin is routed again
set touched [concat $flag_nets [list $status_read_net $config_net]]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "eco: [llength $added] cells added, [expr {[llength $touched] + [llength $added]}] nets to route"
global_route -end_incremental

set ::all_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
detailed_route {*}$::all_args

# timing on extracted wires, repaired as in the 1.0 route step
set extraction_rules $::env(RCX_RULES)
set spef_folder $::env(RESULTS_DIR)/eco_corners
source $::env(FLOW_LIB)/corner_spef.tcl
corner_spef::extract $extraction_rules $spef_folder
report_checks -path_delay max -through [get_pins eco_status_select10/X] -format full_clock_expanded -corner slow
report_checks -path_delay min -through [get_pins eco_status_select10/X] -format full_clock_expanded -corner fast
source [file join [file dirname [info script]] eco_timing.tcl]

# antennas on the rerouted wires
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "eco: antenna round $round, $violations violations"
  if {$violations == 0} break
  repair_antennas -ratio_margin 10 -iterations 3
  detailed_route {*}$::all_args
}
if {[check_antennas]} { error "eco: antenna violations remain" }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
