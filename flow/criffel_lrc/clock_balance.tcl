# core_clk into each partition trimmed on the routed wires
# The balance at the tree works on estimates, so the boundary spread at each
# partition's edges is measured again on extracted wires. The delay stages
# at each partition's clock pin are resized for it, a buffer is added where
# a partition is still early, and the changes are routed as an ECO.
set ::clock_tree_built 1
set ::sdc_mode flow
source $::env(TOP_FLOW_SDC)
set extraction_rules $::env(RCX_RULES)
set spef_folder $::env(RESULTS_DIR)/balance
source $::env(FLOW_LIB)/corner_spef.tcl
corner_spef::extract $extraction_rules $spef_folder
source [file join [file dirname [info script]] clock_report.tcl]

source [file join [file dirname [info script]] partition_clock.tcl]

set block [ord::get_db_block]
set partitions [get_cells -filter "ref_name == lrc_stripe" *]
foreach inst $partitions {
  dict set boundary [get_full_name $inst] [boundary_registers $inst]
}

# the delay stages at each clock pin resized for the routed spread
# Their wires stay as they are, so each size of each stage is judged on the
# extracted parasitics at hand, and only a changed stage is placed and
# routed again. Buffers and the kit's delay cells together give steps of
# 0.02 to 0.1 ns, both ways.
set delay_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
foreach inst $partitions {
  set name [get_full_name $inst]
  dict set top $name [boundary_top [boundary_sides $inst] {slow fast}]
}
proc worst_spread {inst top} {
  tcl::mathfunc::max {*}[lmap corner {slow fast} { boundary_spread $inst $corner $top }]
}

proc trim_stages {inst top sizes} {
  set name [get_full_name $inst]
  set changed {}
  foreach stage [get_cells -quiet [list ${name}_clock_delay* ${name}_clock_balance*]] {
    set size [get_property $stage ref_name]
    set best [list $size [worst_spread $inst $top]]
    unset_dont_touch $stage
    foreach trial $sizes {
      replace_cell $stage $trial
      set spread [worst_spread $inst $top]
      if {$spread < [lindex $best 1] - 0.002} { set best [list $trial $spread] }
    }
    replace_cell $stage [lindex $best 0]
    set_dont_touch $stage
    puts [format "clock balance: %s stage %s %s to %s, spread %.3f ns" $name [get_full_name $stage] $size {*}$best]
    if {[lindex $best 0] ne $size} { lappend changed [get_full_name $stage] }
  }
  return $changed
}

proc route_changed {names rules folder} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  corner_spef::extract $rules $folder
}

# the top's side of each edge on the routed wires
# Routing moves the top's boundary registers apart by up to 0.07 ns against
# the tree's estimate, and no partition stage can mend a spread that the
# top's registers on one side of an edge make alone. Where they spread over
# 0.17 ns at the slow corner, the leaf groups more than that ahead of the
# side's latest get one sg13g2_buf_2 each, which delays them by about
# 0.13 ns, and the buffers are routed as an ECO. A group over 0.17 ns ahead
# stays behind its own side's latest; a register that also stands on
# another side can pass that side's latest, and the second round takes up
# what that leaves over 0.17 ns.
set top_target 0.17
proc early_top_groups {partitions target} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst $partitions {
    dict for {side registers} [boundary_sides $inst] {
      set times [port_clock_latencies $registers slow]
      set late [tcl::mathfunc::max {*}[dict values $times]]
      set low [tcl::mathfunc::min {*}[dict values $times]]
      puts [format "clock balance: %s top %s %.3f to %.3f ns slow, range %.3f ns" [get_full_name $inst] $side \
        $low $late [expr {$late - $low}]]
      dict for {name time} $times {
        if {$time >= $late - $target} continue
        set net [[$block findITerm $name/CLK] getNet]
        dict set groups [$net getName] $name 1
      }
    }
  }
  return $groups
}

set top_added 0
for {set round 1} {$round <= 2} {incr round} {
  set groups [early_top_groups $partitions $top_target]
  if {![dict size $groups]} break
  foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
  global_route -start_incremental
  dict for {net names} $groups {
    set leaf [$block findNet $net]
    if {[$leaf getWire] ne "NULL"} { odb::dbWire_destroy [$leaf getWire] }
    set pins [get_pins [lmap name [dict keys $names] { string cat $name /CLK }]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
      -buffer_name top_edge_delay -net_name top_edge_delay]
    set_dont_touch $buffer
    incr top_added
  }
  detailed_placement
  foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
  global_route -end_incremental
  detailed_route {*}$::all_args
  corner_spef::extract $extraction_rules $spef_folder
  puts [format "clock balance: round %d, %d early leaf groups of the top's edges delayed" $round [dict size $groups]]
}
if {$top_added} {
  early_top_groups $partitions $top_target
  foreach inst $partitions {
    set name [get_full_name $inst]
    dict set top $name [boundary_top [boundary_sides $inst] {slow fast}]
  }
}

set resized {}
foreach inst $partitions {
  lappend resized {*}[trim_stages $inst [dict get $top [get_full_name $inst]] $delay_sizes]
}
if {[llength $resized]} { route_changed $resized $extraction_rules $spef_folder }

# then one buffer a partition and round where a partition is still early by
# over half a buffer's step
set gap_target 0.0
set step 0.15
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set chosen {}
  foreach inst $partitions {
    set name [get_full_name $inst]
    set gap [boundary_gap $inst slow [dict get $boundary $name]]
    puts [format "clock balance: round %d %s gap %.3f ns slow" $round $name $gap]
    if {$gap > $gap_target + 0.5 * $step} { dict set chosen $name $gap }
  }
  if {![dict size $chosen]} break

  foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
  global_route -start_incremental
  dict for {name gap} $chosen {
    set pin [$block findITerm $name/core_clk]
    set wire [[$pin getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lassign [$pin getAvgXY] found x y
    set dbu [$block getDefUnits]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/core_clk] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_clock_balance -net_name ${name}_clock_balance]
    set_dont_touch $buffer
    incr added
  }
  detailed_placement
  foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
  global_route -end_incremental
  detailed_route {*}$::all_args
  corner_spef::extract $extraction_rules $spef_folder

  set moved {}
  dict for {name gap} $chosen {
    lappend moved [expr {$gap - [boundary_gap [get_cells $name] slow [dict get $boundary $name]]}]
  }
  set step [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]
  puts [format "clock balance: one buffer moves a partition %.3f ns" $step]
}

# stages added here take their size from the routed spread too
if {$added} {
  set trimmed {}
  foreach inst $partitions {
    lappend trimmed {*}[trim_stages $inst [dict get $top [get_full_name $inst]] $delay_sizes]
  }
  if {[llength $trimmed]} { route_changed $trimmed $extraction_rules $spef_folder }
}

foreach inst $partitions {
  set name [get_full_name $inst]
  puts [format "clock balance: %s gap %.3f ns slow, %.3f ns fast, spread %.3f ns slow, %.3f ns fast" $name \
    [boundary_gap $inst slow [dict get $boundary $name]] [boundary_gap $inst fast [dict get $boundary $name]] \
    [boundary_spread $inst slow [dict get $top $name]] [boundary_spread $inst fast [dict get $top $name]]]
}
puts "clock balance: $top_added buffers at the top's early boundary groups, [llength $resized] delay buffers resized, $added buffers added at partition clock pins"

source [file join [file dirname [info script]] eco_timing.tcl]
check_antennas
