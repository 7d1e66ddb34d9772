set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc microns {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set centre_x [expr {$die_width / 2.0}]

# partitions, found by master
set stripes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lrc_stripe"} { dict set stripes [$inst getName] $inst }
}
if {[dict size $stripes] != 4} {
  error "expected four lrc_stripe instances, found [dict keys $stripes]"
}
set master [[dict get $stripes u_stripe0] getMaster]
set stripe_width [microns [$master getWidth]]
set stripe_height [microns [$master getHeight]]

# partitions 30 um from the west and east edges, rows at most 40 um apart on
# metal3 tracks; the height left over is shared by a band south and a band north
set margin 30.0
set track 0.42
set site 0.48
set channel [expr {$track * floor(40.0 / $track + 1e-6)}]
set band [expr {($die_height - 2 * $stripe_height - $channel) / 2}]
if {$band < $margin} { error "partitions do not fit: bands of $band um" }
set south_y [expr {$track * floor($band / $track)}]
set north_y [expr {$south_y + $stripe_height + $channel}]
set west_x [expr {$site * ceil($margin / $site)}]
set east_x [expr {$die_width - $west_x - $stripe_width}]

# stripes 0 and 1 on the south row, 2 and 3 on the north
set placement {
  u_stripe0 {west south MY}
  u_stripe1 {east south R0}
  u_stripe2 {west north MY}
  u_stripe3 {east north R0}
}
dict for {name where} $placement {
  lassign $where side row orient
  set x [expr {$side eq "west" ? $west_x : $east_x}]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [dict get $stripes $name] setPlacementStatus FIRM
}

# process monitor keep-out
set monitor_size 160.0
set monitor_x0 [expr {$centre_x + 50.0 - $monitor_size / 2}]
set monitor_y0 400.0
set monitor_x1 [expr {$monitor_x0 + $monitor_size}]
set monitor_y1 [expr {$monitor_y0 + $monitor_size}]
odb::dbBlockage_create $block [dbu $monitor_x0] [dbu $monitor_y0] [dbu $monitor_x1] [dbu $monitor_y1]
foreach layer_name {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [dbu $monitor_x0] [dbu $monitor_y0] [dbu $monitor_x1] [dbu $monitor_y1]
}
puts "keep-out: $monitor_x0 $monitor_y0 $monitor_x1 $monitor_y1"

# The spine's vertical wiring and the partitions' pins beside the keep-out
# share the corridors on either side of it. The narrow east corridor is kept
# free of cells and the west one is thinned out, to leave their tracks free.
set corridor 30.0
set spine_x0 [expr {$west_x + $stripe_width}]
set spine_x1 $east_x
set corridor_y0 [dbu [expr {$monitor_y0 - $corridor}]]
set corridor_y1 [dbu [expr {$monitor_y1 + $corridor}]]
set thinned [odb::dbBlockage_create $block [dbu $spine_x0] $corridor_y0 [dbu $monitor_x0] $corridor_y1]
$thinned setMaxDensity 40
odb::dbBlockage_create $block [dbu $monitor_x1] $corridor_y0 [dbu $spine_x1] $corridor_y1

# pins
set channel_y0 [expr {$south_y + $stripe_height + 2 * $track}]
set channel_y1 [expr {$north_y - 2 * $track}]
proc region {side from to} { format "%s:%.2f-%.2f" $side $from $to }

set census_pins [get_ports {cin_valid cin_ready cin_data[*] cin_row[*] cin_col[*]}]
set map_pins [get_ports {mo_valid mo_ready mo_data[*] mo_stripe[*] mo_row[*] mo_col[*]}]
set register_pins [get_ports {reg_req reg_ack reg_we reg_addr[*] reg_wdata[*] reg_rdata[*]}]
set root_pins [get_ports {core_clk cfg_clk core_rst_n cfg_rst_n test_mode scan_en}]
set tap_pins [get_ports {tck tms tdi tdo trst_n}]
set scan_pins [get_ports {scan_in[*] scan_out[*]}]

set_io_pin_constraint -pin_names $census_pins -region [region left $channel_y0 $channel_y1]
set_io_pin_constraint -pin_names $map_pins -region [region right $channel_y0 $channel_y1]

# the south end of the spine, west to east: register port, clock and reset roots, TAP, scan
set spine_width [expr {$spine_x1 - $spine_x0}]
set south_groups [list \
  $register_pins 0.00 0.40 \
  $root_pins     0.40 0.52 \
  $tap_pins      0.52 0.60 \
  $scan_pins     0.60 1.00]
foreach {pins from to} $south_groups {
  set x0 [expr {$spine_x0 + 10.0 + $from * ($spine_width - 20.0)}]
  set x1 [expr {$spine_x0 + 10.0 + $to * ($spine_width - 20.0)}]
  set_io_pin_constraint -pin_names $pins -region [region bottom $x0 $x1]
}

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} \
  -min_distance 1 -min_distance_in_tracks -corner_avoidance 0

# revision pairs
# Each bit of the release number takes one cell of a tiehi and tielo pair.
# The pairs stand side by side near the register file and the TAP, fixed
# and kept from tie repair, so that a new revision rewires only metal.
set pair_x [expr {$site * round(($spine_x0 + 0.45 * $spine_width) / $site)}]
set pair_y [expr {7.56 + 8 * 3.78}]
set pair_orient ""
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [dbu $pair_y]} { set pair_orient [$row getOrient] }
}
if {$pair_orient eq ""} { error "no row at $pair_y for the revision pairs" }
set pairs 0
for {set bit 0} {$bit < 12} {incr bit} {
  foreach side {hi lo} {
    set inst [$block findInst u_revision.bit${bit}_$side]
    if {$inst eq "NULL"} { error "no revision cell u_revision.bit${bit}_$side" }
    $inst setOrient $pair_orient
    $inst setLocation [dbu $pair_x] [dbu $pair_y]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set pair_x [expr {$pair_x + [microns [[$inst getMaster] getWidth]]}]
  }
  incr pairs
}
puts "revision: $pairs pairs"
