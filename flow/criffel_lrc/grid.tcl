add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# TopMetal1 carries the current north-south in the spine and margins, with
# both nets in every 20 um so that the 22 um margins get a pair. Over the
# partitions it is cut away, and their own TopMetal1 straps run there.
# TopMetal2 pairs repeat every 60 um; the offset puts one pair in the middle
# of the channel between the partition rows, whose rails have no other way up.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set channel_low [[[$block findInst u_stripe0] getBBox] yMax]
set channel_high [[[$block findInst u_stripe2] getBBox] yMin]
set pair_width [expr {12.0 + 6.0 + 12.0}]
set channel_middle [expr {($channel_low + $channel_high) / 2.0 / $dbu - [$core yMin] / double($dbu)}]
set pair_offset [expr {fmod($channel_middle - $pair_width / 2.0, 60.0)}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid top -layer TopMetal2 -width 12.0 -spacing 6.0 -pitch 60.0 -offset $pair_offset \
  -extend_to_boundary
# A full-width stack at each rail would cover five of every ten microns of
# Metal2 and Metal4 under the straps, half the spine's vertical tracks. Two
# columns of cuts carry the rows' current and leave the rest to signals.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions
# Their supply pins are TopMetal1 straps, which the top's TopMetal2 crosses.
define_pdn_grid -name stripes -macro -cells lrc_stripe -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid stripes -layers {TopMetal1 TopMetal2}
