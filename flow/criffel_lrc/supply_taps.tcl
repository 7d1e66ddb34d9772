# supply taps
# Each net enters at three points on the north edge and three on the south,
# each a TopMetal2 pin on the net's outermost strap there. The pins that the
# grid builder puts at every strap end are removed first, or sign-off's drop
# analysis would feed the grid from both side edges.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set tap_width [expr {round(30.0 * $dbu)}]
set tap_positions [list 0.04 0.50 0.96]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set lowest {}
  set highest {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $topmetal2} continue
      if {$lowest eq "" || [$shape yMin] < [$lowest yMin]} { set lowest $shape }
      if {$highest eq "" || [$shape yMax] > [$highest yMax]} { set highest $shape }
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach share $tap_positions {
    # on the 10 nm grid, so both pin edges land on the 5 nm drawing grid
    set grid [expr {round(0.01 * $dbu)}]
    set x [expr {$grid * round(([$die xMin] + $share * ([$die xMax] - [$die xMin])) / double($grid))}]
    set x0 [expr {$x - $tap_width / 2}]
    set x1 [expr {$x0 + $tap_width}]
    foreach strap [list $lowest $highest] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $topmetal2 $x0 [$strap yMin] $x1 [$strap yMax]
      $pin setPlacementStatus FIRM
    }
  }
}
