# No tap cells in this kit. Rows keep clear of the partitions' pin edges and
# of the process monitor's keep-out, so no Metal1 rail runs there.
# A row closer than 4 um to a partition has a rail that no via reaches past
# the partition's bloated obstructions.
cut_rows -halo_width_x 4.8 -halo_width_y 4.0

set block [ord::get_db_block]

# rows in the spine, and in the bands north and south of the partitions up
# to 600 um either side of the spine. Cells in the margins or in the channel
# end up over a millimetre from the logic that they belong to, and fill the
# channel that the census and map wires need, so those rows go.
set west_edge 0
set east_edge [[$block getDieArea] xMax]
set centre [expr {[[$block getDieArea] xMax] / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lrc_stripe"} continue
  set box [$inst getBBox]
  if {[$box xMax] < $centre} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set band_bottom [[[$block findInst u_stripe2] getBBox] yMax]
set band_top [[[$block findInst u_stripe0] getBBox] yMin]
set band_reach [expr {round(600.0 * [$block getDefUnits])}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_bottom || [$box yMax] <= $band_top} {
    set x0 [expr {max([$box xMin], $west_edge - $band_reach)}]
    set x1 [expr {min([$box xMax], $east_edge + $band_reach)}]
  } else {
    set x0 [expr {max([$box xMin], $west_edge)}]
    set x1 [expr {min([$box xMax], $east_edge)}]
  }
  if {$x0 == [$box xMin] && $x1 == [$box xMax]} continue
  set step [$row getSpacing]
  set x0 [expr {[$box xMin] + $step * int(ceil(double($x0 - [$box xMin]) / $step))}]
  set sites [expr {($x1 - $x0) / $step}]
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block ${name}_kept $site $x0 $y $orient HORIZONTAL $sites $step
  }
}

# keep-out
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set keepout [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$keepout yMin] || [$row_box yMin] >= [$keepout yMax]} continue
    if {[$row_box xMax] <= [$keepout xMin] || [$row_box xMin] >= [$keepout xMax]} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set x0 [$row_box xMin]
    set x1 [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([$keepout xMin] - $x0) / $step}]
    set east_start [expr {$x0 + $step * int(ceil(double([$keepout xMax] - $x0) / $step))}]
    set east_sites [expr {($x1 - $east_start) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
}
