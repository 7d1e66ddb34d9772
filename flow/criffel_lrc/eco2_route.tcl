# A scratch session routes the changed nets alone. Every other net is held
# as special wiring with its present shapes, which the router neither moves
# nor rips up, and a stub net keeps its wiring the same way, reached from
# each new pin through a temporary pin placed on that wiring.
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_DIR)/patched.def
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out $::env(ECO_DIR)

proc fail {message} { error "eco route: $message" }

set kinds {}
set handle [open $out/changed_nets.txt]
foreach line [split [string trim [read $handle]] \n] {
  if {![regexp {^(\S+)\s+(stub|whole)\s+gains\s+(\S*)\s+loses\s+(\S+)$} $line -> name kind gains loses]} {
    if {![regexp {^(\S+)\s+(stub|whole)\s+gains\s+loses\s+(\S+)$} $line -> name kind loses]} { fail "cannot read '$line'" }
    set gains ""
  }
  dict set kinds $name $kind
  dict set gained $name [split $gains ,]
  dict set lost $name [expr {$loses eq "-" ? {} : [split $loses ,]}]
}
close $handle

proc iterm {name} {
  global block
  set slash [string last / $name]
  set cell [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$cell eq "NULL"} { fail "no instance in $name" }
  set term [$cell findITerm [string range $name [expr {$slash + 1}] end]]
  if {$term eq "NULL"} { fail "no pin $name" }
  return $term
}

# Metal1 pin rectangles of a pin, placed
proc pin_rects {term} {
  set rects {}
  foreach geometry [$term getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "Metal1"} continue
    lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $rects
}

# a net's wiring as special boxes of a held net, with windows cut where
# anchors go; vias on pins that the net loses are dropped and written down
# for the splice
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set dropped [open $out/dropped_vias.txt w]
proc wire_shapes {net} {
  global shape shapes
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      lappend found [list via $via $x $y [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lappend found [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  return $found
}

# held boxes on Metal2 to Metal4 in 5 um bins, to keep anchors clear of
# other nets
set bin [expr {5 * [$block getDefUnits]}]
proc index_box {net layer x0 y0 x1 y1} {
  global bin bins
  if {[$layer getName] ni {Metal2 Metal3 Metal4}} return
  for {set gx [expr {$x0 / $bin}]} {$gx <= $x1 / $bin} {incr gx} {
    for {set gy [expr {$y0 / $bin}]} {$gy <= $y1 / $bin} {incr gy} {
      lappend bins([$layer getName],$gx,$gy) [list $net $x0 $y0 $x1 $y1]
    }
  }
}

proc crowded {net layer x0 y0 x1 y1 clearance} {
  global bin bins
  for {set gx [expr {($x0 - $clearance) / $bin}]} {$gx <= ($x1 + $clearance) / $bin} {incr gx} {
    for {set gy [expr {($y0 - $clearance) / $bin}]} {$gy <= ($y1 + $clearance) / $bin} {incr gy} {
      if {![info exists bins([$layer getName],$gx,$gy)]} continue
      foreach box $bins([$layer getName],$gx,$gy) {
        lassign $box owner a0 b0 a1 b1
        if {$owner eq $net} continue
        if {$a0 < $x1 + $clearance && $a1 > $x0 - $clearance && $b0 < $y1 + $clearance && $b1 > $y0 - $clearance} { return 1 }
      }
    }
  }
  return 0
}

proc hold {held found windows lost_rects} {
  global dropped
  set special [odb::dbSWire_create $held ROUTED]
  foreach item $found {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y x0 y0 x1 y1
      set skip 0
      foreach rect $lost_rects {
        if {$x0 < [lindex $rect 2] && $x1 > [lindex $rect 0] && $y0 < [lindex $rect 3] && $y1 > [lindex $rect 1] &&
            [[$via getBottomLayer] getName] eq "Metal1"} { set skip 1 }
      }
      if {$skip} {
        puts $dropped "$::held_of($held) [[$via getBottomLayer] getName] $x $y [$via getName]"
        continue
      }
      odb::dbSBox_create $special $via $x $y NONE
      continue
    }
    lassign $item kind layer x0 y0 x1 y1
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach window $windows {
      lassign $window window_layer wx0 wy0 wx1 wy1
      if {$window_layer ne $layer} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece a0 b0 a1 b1
        if {$a0 >= $wx1 || $a1 <= $wx0 || $b0 >= $wy1 || $b1 <= $wy0} { lappend cut $piece; continue }
        if {$a0 < $wx0} { lappend cut [list $a0 $b0 $wx0 $b1] }
        if {$a1 > $wx1} { lappend cut [list $wx1 $b0 $a1 $b1] }
        if {$b0 < $wy0} { lappend cut [list [expr {max($a0, $wx0)}] $b0 [expr {min($a1, $wx1)}] $wy0] }
        if {$b1 > $wy1} { lappend cut [list [expr {max($a0, $wx0)}] $wy1 [expr {min($a1, $wx1)}] $b1] }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece a0 b0 a1 b1
      if {$a1 > $a0 && $b1 > $b0} { odb::dbSBox_create $special $layer $a0 $b0 $a1 $b1 NONE }
    }
    index_box $::held_of($held) $layer $x0 $y0 $x1 $y1
  }
}

# An anchor is a window in a straight stretch of the held wiring on Metal2
# to Metal4, near the new pin and clear of the net's vias and branches, so
# that the router can drop a via into it. The window is cut from the held
# wiring in this session and stays metal of the net after the splice.
proc window_for {found px py} {
  global dbu
  set margin [expr {round(0.3 * $dbu)}]
  set clearance [expr {round(0.5 * $dbu)}]
  set end_clearance [expr {round(1.0 * $dbu)}]
  set half_length [expr {round(0.6 * $dbu)}]
  set best ""
  foreach item $found {
    if {[lindex $item 0] ne "wire"} continue
    lassign $item kind layer x0 y0 x1 y1
    if {[$layer getName] ni {Metal2 Metal3 Metal4}} continue
    set along_x [expr {($x1 - $x0) >= ($y1 - $y0)}]
    set length [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
    if {$length < 2 * ($half_length + $end_clearance)} continue
    if {$along_x} {
      set centre [expr {min(max($px, $x0 + $half_length + $end_clearance), $x1 - $half_length - $end_clearance)}]
      set centre [expr {$centre / 10 * 10}]
      set window [list $layer [expr {$centre - $half_length}] $y0 [expr {$centre + $half_length}] $y1]
      set distance [expr {abs($centre - $px) + abs(($y0 + $y1) / 2 - $py)}]
    } else {
      set centre [expr {min(max($py, $y0 + $half_length + $end_clearance), $y1 - $half_length - $end_clearance)}]
      set centre [expr {$centre / 10 * 10}]
      set window [list $layer $x0 [expr {$centre - $half_length}] $x1 [expr {$centre + $half_length}]]
      set distance [expr {abs(($x0 + $x1) / 2 - $px) + abs($centre - $py)}]
    }
    if {$best ne "" && $distance >= [lindex $best 0]} continue

    # nothing else of the net near the window on its layer or in a via
    lassign $window window_layer wx0 wy0 wx1 wy1
    set clear 1
    foreach other $found {
      if {$other eq $item} continue
      if {[lindex $other 0] eq "via"} {
        lassign $other kind via vx vy ox0 oy0 ox1 oy1
        if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} continue
      } else {
        lassign $other kind other_layer ox0 oy0 ox1 oy1
        if {$other_layer ne $layer} continue
      }
      if {$ox0 < $wx1 + $margin && $ox1 > $wx0 - $margin && $oy0 < $wy1 + $margin && $oy1 > $wy0 - $margin} {
        set clear 0
        break
      }
    }
    if {$clear && [crowded $::anchor_net $layer $wx0 $wy0 $wx1 $wy1 $clearance]} { set clear 0 }
    if {$clear} { set best [list $distance $window] }
  }
  return $best
}

set dbu [$block getDefUnits]
set kind_file [open $out/routed_as.txt w]
set held 0
set index 0
set stubs {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $kinds $name]} {
    set ::held_of($net) $name
    hold $net [wire_shapes $net] {} {}
    $net setSpecial
    incr held
    continue
  }
  if {[dict get $kinds $name] eq "stub"} { lappend stubs $net }
}

foreach net $stubs {
  set name [$net getName]
  set ::anchor_net $name

  # a stub net: its wiring and old pins held on a net of their own, and in
  # this session only the new pins and the anchors on it
  set lost_rects {}
  foreach pin [dict get $lost $name] {
    if {[[iterm $pin] getNet] eq $net} { fail "$pin is still on $name" }
    lappend lost_rects {*}[pin_rects [iterm $pin]]
  }
  set found [wire_shapes $net]
  set new_terms [lmap pin [dict get $gained $name] { iterm $pin }]
  set anchors {}
  foreach term $new_terms {
    lassign [$term getAvgXY] ok px py
    lappend anchors [window_for $found $px $py]
  }

  # a short net with no stretch to anchor on is routed whole, unless that
  # would take wiring off Metal5
  if {[lsearch -exact $anchors ""] >= 0} {
    foreach item $found {
      if {[lindex $item 0] eq "wire" && [[lindex $item 1] getName] ni {Metal1 Metal2 Metal3 Metal4}} {
        fail "no anchor on $name, whose wiring reaches [[lindex $item 1] getName]"
      }
    }
    puts $kind_file "$name whole"
    puts "eco route: $name has no anchor and is routed whole"
    continue
  }
  puts $kind_file "$name stub"
  set held_net [odb::dbNet_create $block "eco_held_$index"]
  set ::held_of($held_net) $name
  foreach term [$net getITerms] {
    if {[lsearch -exact $new_terms $term] >= 0} continue
    $term disconnect
    $term connect $held_net
  }
  set windows {}
  foreach term $new_terms best $anchors {
    lassign $best distance window
    lassign $window layer wx0 wy0 wx1 wy1
    lappend windows $window
    set bterm [odb::dbBTerm_create $net "eco_anchor_$index"]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $wx0 $wy0 $wx1 $wy1
    $bpin setPlacementStatus FIRM
    puts [format "eco route: %s to %s, anchor on %s %.2f um away" [[$term getInst] getName]/[[$term getMTerm] getName] \
      $name [$layer getName] [expr {double($distance) / $dbu}]]
    incr index
  }
  hold $held_net $found $windows $lost_rects
  $held_net setSpecial
}
close $dropped
close $kind_file
puts "eco route: $held nets held, [dict size $kinds] changed, $index anchors"

# the changed nets below Metal5, so that Metal5 and the supply layers keep
# their masks
set_routing_layers -signal Metal2-Metal4
global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal4 \
  -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log -verbose 1
set violations [check_antennas -report_file $out/antennas.rpt]
puts "eco route: $violations antenna violations"
# the held wiring is not written, since DEF cannot hold some of its patches
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { $net destroySWires }
}
write_def $out/routed.def
