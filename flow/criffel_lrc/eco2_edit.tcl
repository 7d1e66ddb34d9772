read_db $::env(ECO_BASE_DB)
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out $::env(ECO_DIR)

proc fail {message} { error "eco: $message" }

# names come plain or with the database's escaped brackets
proc net {name} {
  set found [[ord::get_db_block] findNet $name]
  if {$found eq "NULL"} { set found [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]] }
  if {$found eq "NULL"} { fail "no net $name" }
  return $found
}

proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} { set found [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
  if {$found eq "NULL"} { fail "no instance $name" }
  return $found
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { fail "[$inst getName]/$pin is not connected" }
  return [$term getNet]
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  fail "[$net getName] has no driving cell"
}

proc master_of {inst} { [$inst getMaster] getName }

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} { fail "[$inst getName] is [master_of $inst], not $pattern" }
  return $inst
}

proc xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_xy {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [xy [$term getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  fail "[$net getName] has no driver to place by"
}

proc mean_xy {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# A signal may stand on several nets of a buffer tree. A new load goes on
# the nearest net of the same polarity that stays within the kit's fanout
# limit, so the limit holds without a new buffer.
set max_fanout 8
proc loads {net} {
  set count 0
  foreach term [$net getITerms] { if {[$term isInputSignal]} { incr count } }
  return $count
}
proc repeater {cell} { string match {sg13g2_[bi][un][fv]_*} [master_of $cell] }
proc tree_nets {net polarity} {
  set found [list [list $net $polarity]]
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || ![repeater [$term getInst]]} continue
    set cell [$term getInst]
    set flip [string match sg13g2_inv_* [master_of $cell]]
    set out [[$cell findITerm [expr {$flip ? "Y" : "X"}]] getNet]
    if {$out ne "NULL"} { lappend found {*}[tree_nets $out [expr {$polarity ^ $flip}]] }
  }
  return $found
}
proc distance_to {cell other} {
  lassign [xy $cell] x y
  lassign [xy $other] u v
  expr {abs($x - $u) + abs($y - $v)}
}
proc same_signal {net cell} {
  global max_fanout
  set root $net
  set polarity 0
  while 1 {
    set source [driver $root]
    if {![repeater $source]} break
    set polarity [expr {$polarity ^ [string match sg13g2_inv_* [master_of $source]]}]
    set root [pin_net $source A]
  }
  set best ""
  foreach candidate [tree_nets $root $polarity] {
    lassign $candidate other flip
    if {$flip || [loads $other] >= $max_fanout} continue
    set distance [distance_to [driver $other] $cell]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $other $distance] }
  }
  if {$best eq ""} { fail "no net of [$net getName] with room for a load" }
  return [lindex $best 0]
}

# the counter, the row's end and the register file's nets
set count {}
for {set bit 0} {$bit < 16} {incr bit} { lappend count [net "u_seam.cycle_counter\[$bit\]"] }

# ROW_CYCLES loads the count through an AOI whose other pair holds the old
# value, so the partner of the count pin is the row's end
set load_gate [expect_master [driver [pin_net [expect_master [driver [pin_net \
  [inst {u_seam.row_cycles[11]$_DFFE_PP0P_}] D]] sg13g2_inv_*] A]] sg13g2_a22oi_*]
set partner {A1 A2 A2 A1 B1 B2 B2 B1}
set row_end ""
foreach {pin other} $partner {
  if {[pin_net $load_gate $pin] eq [lindex $count 11]} { set row_end [pin_net $load_gate $other] }
}
if {$row_end eq ""} { fail "no row end beside the count at [$load_gate getName]" }

set pending [net u_reg_file.pending]
set write_enable [net u_reg_file.access_we]
set write_bit [net "u_reg_file.access_wdata\[5\]"]

# STATUS decode: the fourth input of the ORDER_ERROR clear, beside the
# write strobe and write data bit 0
set clear_gate ""
foreach term [$pending getITerms] {
  set cell [$term getInst]
  if {![string match sg13g2_nand4_* [master_of $cell]]} continue
  set nets [lmap pin {A B C D} { [pin_net $cell $pin] getName }]
  if {[lsearch -exact $nets {u_reg_file.access_wdata\[0\]}] >= 0 && [lsearch -exact $nets u_reg_file.access_we] >= 0} {
    set clear_gate $cell
  }
}
if {$clear_gate eq ""} { fail "no ORDER_ERROR clear gate" }
set status_select ""
foreach pin {A B C D} {
  set candidate [pin_net $clear_gate $pin]
  if {[$candidate getName] ni {u_reg_file.pending u_reg_file.access_we {u_reg_file.access_wdata\[0\]}}} {
    set status_select $candidate
  }
}
set status_not [pin_net [expect_master [driver $status_select] sg13g2_inv_*] A]

set read_enable ""
foreach term [$write_enable getITerms] {
  set cell [$term getInst]
  if {[string match sg13g2_inv_* [master_of $cell]] && [$term isInputSignal]} { set read_enable [pin_net $cell Y] }
}
if {$read_enable eq ""} { fail "no inverted write flag" }

# read data bit 11: an AOI221 of ROW_COUNT and ROW_CYCLES whose C1 carries
# the CONFIG term, already gated by the write flag; the new term joins C1
set hold_gate [expect_master [driver [pin_net [inst {u_reg_file.xfer_rdata[11]$_DFFE_PP_}] D]] sg13g2_o21ai_*]
set read_gate [expect_master [driver [pin_net $hold_gate A1]] sg13g2_a221oi_*]
set read_nets [lmap pin {A2 B2} { [pin_net $read_gate $pin] getName }]
if {[lsort $read_nets] ne [lsort {{u_seam.row_count\[11\]} {u_seam.row_cycles\[11\]}}]} {
  fail "[$read_gate getName] reads $read_nets"
}
set config_term [pin_net $read_gate C1]

puts "eco: row end [$row_end getName], STATUS select [$status_select getName] (inverse [$status_not getName]),\
  read enable [$read_enable getName], bit 11 gate [$read_gate getName] with CONFIG term [$config_term getName]"

# the patch
# The count is compared with 3,701 from the top bit down:
# count >= 0xE75 = top4 | c11 c10 c9 (c8 | c7 | c6 c5 c4 (c3 | c2 (c1 | c0)))
# and the flag loads set | flag & ~(write & STATUS & wdata[11]).
set c [lmap n $count { $n getName }]
set gates [list \
  [list count_low2 or2 {A 1 B 0} {X overrun_low2}] \
  [list count_low4 aoi221 {A1 2 A2 overrun_low2 C1 3} {Y overrun_low4_n}] \
  [list count_mid3 nand3 {A 6 B 5 C 4} {Y overrun_mid3_n}] \
  [list count_low7 nor2 {A overrun_mid3_n B overrun_low4_n} {Y overrun_low7}] \
  [list count_low9 nor4 {A 8 B 7 C overrun_low7} {Y overrun_low9_n}] \
  [list count_high3 nand3 {A 11 B 10 C 9} {Y overrun_high3_n}] \
  [list count_low12 or2 {A overrun_high3_n B overrun_low9_n} {X overrun_low12_n}] \
  [list count_top4 nor4 {A 15 B 14 C 13 D 12} {Y overrun_top4_n}] \
  [list count_long nand2 {A overrun_top4_n B overrun_low12_n} {Y overrun_long}] \
  [list flag_set and2 [list A [$row_end getName] B overrun_long] {X overrun_set}] \
  [list flag_write nand3 {A u_reg_file.pending B u_reg_file.access_we C u_reg_file.access_wdata\[5\]} {Y overrun_write_n}] \
  [list flag_next_n aoi221 [list A1 overrun_flag A2 overrun_write_n B1 overrun_flag B2 [$status_not getName] C1 overrun_set] {Y overrun_next_n}] \
  [list flag_next inv {A overrun_next_n} {Y overrun_next}] \
  [list flag flop {D overrun_next} {Q overrun_flag}] \
  [list read_select and2 [list A [$status_select getName] B [$read_enable getName]] {X overrun_read_select}] \
  [list read_term ao21 [list A1 overrun_read_select A2 overrun_flag B1 [$config_term getName]] {X overrun_read11}] \
]

# module roles that hold each kind of gate
set roles {
  or2 {or2} aoi221 {aoi221} nand3 {nand3} nor2 {nor2a nor2b} nor4 {nor4} nand2 {nand2a nand2b}
  and2 {and2} inv {inv0 inv1} flop {flop} ao21 {ao21}
}

# every top spare module, its cells by role
set spares {}
foreach cell [$block getInsts] {
  if {[regexp {^(spare\d+)_(\w+)$} [$cell getName] -> module role]} { dict set spares $module $role $cell }
}
if {![dict size $spares]} { fail "no spare modules" }

# each gate takes the nearest free cell of its kind to what it reads, in
# order, so the count's gates gather by the counter and the flag's by the
# register file
set used {}
set placed {}
foreach gate $gates {
  lassign $gate name kind inputs outputs
  set points {}
  foreach {pin source} $inputs {
    if {[string is integer $source]} { set source [lindex $c $source] }
    if {[dict exists $placed $source]} {
      lappend points [dict get $placed $source]
    } elseif {![string match overrun_* $source]} {
      lappend points [net_xy [net $source]]
    }
  }
  if {$name eq "flag"} { lappend points [xy $read_gate] }
  if {$name eq "read_term"} { set points [list [xy $read_gate]] }
  set target [mean_xy $points]
  set best ""
  set best_distance 0
  dict for {module cells} $spares {
    foreach role [dict get $roles $kind] {
      if {![dict exists $cells $role]} continue
      set cell [dict get $cells $role]
      if {[lsearch -exact $used $cell] >= 0} continue
      lassign [xy $cell] x y
      set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $cell
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { fail "no free spare cell for $name ($kind)" }
  lappend used $best
  dict set chosen $name $best
  foreach {pin output} $outputs { dict set placed $output [xy $best] }
  puts [format "eco: %-12s %-22s %-16s %.1f um from its inputs" $name [$best getName] [master_of $best] \
    [expr {double($best_distance) / $dbu}]]
}

# the flop's clock: the nearest core_clk leaf that clocks no register next
# to a partition or a port, so the boundary's arrival spread stays as it is
set partition_inputs {}
set partition_outputs {}
foreach cell [get_cells -filter "ref_name == lrc_stripe"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {core_clk rst_n test_mode scan_en}} { lappend partition_inputs $pin }
  }
  lappend partition_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
}
set boundary {}
foreach pin [concat [get_fanin -to $partition_inputs -startpoints_only] [get_fanout -from $partition_outputs -endpoints_only] \
    [get_fanout -from [get_ports {cin_* reg_* mo_ready tms tdi}] -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]] {
  if {[catch {get_full_name [$pin instance]} name]} continue
  dict set boundary $name 1
}
puts "eco: [dict size $boundary] registers next to partitions and ports"
set flop [dict get $chosen flag]
lassign [xy $flop] flop_x flop_y
set clock ""
set clock_distance 0
foreach leaf [$block getNets] {
  if {![string match clknet_leaf_*_core_clk [$leaf getName]]} continue
  set near ""
  set clean 1
  foreach term [$leaf getITerms] {
    if {[$term isOutputSignal]} continue
    set cell [$term getInst]
    if {[dict exists $boundary [$cell getName]]} { set clean 0; break }
    lassign [xy $cell] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$near eq "" || $distance < $near} { set near $distance }
  }
  if {!$clean || $near eq ""} continue
  if {$clock eq "" || $near < $clock_distance} {
    set clock $leaf
    set clock_distance $near
  }
}
if {$clock eq ""} { fail "no core_clk leaf without boundary registers" }

# its reset: the synchronized core reset of the register file, from the
# nearest net of its buffer tree with room for one more load
set reset_root ""
foreach cell [$block getInsts] {
  if {![string match u_reg_file.* [$cell getName]] || [[$cell getMaster] findMTerm RESET_B] eq "NULL"} continue
  if {[string match sg13g2_tie* [master_of [driver [pin_net $cell RESET_B]]]]} continue
  set reset_root [pin_net $cell RESET_B]
  break
}
if {$reset_root eq ""} { fail "no register file flop with a reset" }
set reset [same_signal $reset_root $flop]
set reset_distance [distance_to [driver $reset] $flop]
puts [format "eco: flop clock %s (%.1f um), reset %s (%.1f um)" [$clock getName] [expr {double($clock_distance) / $dbu}] \
  [$reset getName] [expr {double($reset_distance) / $dbu}]]

# rewiring
# Every net whose pins change is listed with the pins it gains and loses.
set changed {}
set gained {}
set lost {}
proc touch {net} {
  global changed
  if {[lsearch -exact $changed $net] < 0} { lappend changed $net }
}
proc pin_name {term} { return "[[$term getInst] getName]/[[$term getMTerm] getName]" }
# spare cells and their tie nets are dont_touch, and stay so once rewired
proc attach {term net} {
  set cell [$term getInst]
  set keep [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  set old [$term getNet]
  if {$old ne "NULL"} {
    touch $old
    dict lappend ::lost $old [pin_name $term]
    set old_keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $old_keep
  }
  $term connect $net
  touch $net
  dict lappend ::gained $net [pin_name $term]
  $cell setDoNotTouch $keep
}
proc eco_net {name} {
  set found [[ord::get_db_block] findNet $name]
  if {$found eq "NULL"} { set found [odb::dbNet_create [ord::get_db_block] $name] }
  return $found
}

foreach gate $gates {
  lassign $gate name kind inputs outputs
  set cell [dict get $chosen $name]
  foreach {pin source} [concat $inputs $outputs] {
    if {[string is integer $source]} { set source [lindex $c $source] }
    if {[string match overrun_* $source]} {
      set target [eco_net $source]
    } elseif {[[$cell findITerm $pin] isInputSignal]} {
      set target [same_signal [net $source] $cell]
    } else {
      set target [net $source]
    }
    attach [$cell findITerm $pin] $target
  }
}
attach [$flop findITerm CLK] $clock
attach [$flop findITerm RESET_B] $reset
attach [$read_gate findITerm C1] [eco_net overrun_read11]

# ID[0] moves from the tie-low cell of its pair to the tie-high one, whose
# open net the tie-low cell takes
set release_bit [pin_net [inst u_revision.bit0_lo] L_LO]
set release_open [pin_net [inst u_revision.bit0_hi] L_HI]
attach [[inst u_revision.bit0_hi] findITerm L_HI] $release_bit
attach [[inst u_revision.bit0_lo] findITerm L_LO] $release_open

# A routed net that only gains pins keeps its wiring, and the router adds a
# branch from each new pin to it (a stub). So does ID[0], whose tie-low pin
# is only left by its via. Every other changed net, the new ones and the tie
# nets that lose inputs, is routed again whole.
set handle [open $out/changed_nets.txt w]
foreach net [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $changed] {
  if {[$net isSpecial]} { fail "[$net getName] is special" }
  set name [$net getName]
  set in [expr {[dict exists $gained $net] ? [dict get $gained $net] : {}}]
  set out_pins [expr {[dict exists $lost $net] ? [dict get $lost $net] : {}}]
  if {[$net getWire] ne "NULL" && [llength $in] && (![llength $out_pins] || $net eq $release_bit)} {
    set kind stub
  } else {
    set kind whole
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  $net clearGuides
  puts $handle [format "%-32s %-5s gains %-40s loses %s" $name $kind [join $in ,] [expr {[llength $out_pins] ? [join $out_pins ,] : "-"}]]
}
close $handle
set handle [open $out/used_spares.txt w]
foreach cell [lsort [lmap cell $used { $cell getName }]] { puts $handle $cell }
close $handle
set handle [open $out/eco_plan.txt w]
foreach gate $gates {
  lassign $gate name kind
  set cell [dict get $chosen $name]
  lassign [xy $cell] x y
  set pins {}
  foreach term [$cell getITerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK} || [$term getNet] eq "NULL"} continue
    lappend pins "[[$term getMTerm] getName]=[[$term getNet] getName]"
  }
  puts $handle [format "%-12s %-20s %-16s %8.2f %8.2f %s" $name [$cell getName] [master_of $cell] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join [lsort $pins]]]
}
close $handle
puts "eco: [llength $used] spare cells used, [llength $changed] nets to route"

write_db $out/patched.odb
write_def $out/patched.def
