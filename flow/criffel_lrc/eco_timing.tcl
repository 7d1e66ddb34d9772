# setup and hold on the routed wires
# Estimates before routing read the spine's long paths, some short hold
# paths and the long wires to the east and west ports better than the
# extracted wires do, so what is still short of the margins or over a slew
# or load limit is repaired here on extracted wires, read as sign-off reads
# them, and routed as an ECO. Unchanged cells stay where they are.
set setup_goal 0.30
set hold_goal 0.02
set block [ord::get_db_block]

# scan inputs against the flat reference
# Flat timing counts the port budgets from the mean clock arrival of both
# levels' registers. The gated top's registers come later than the
# partitions', so the scan inputs, whose first flops sit behind gates, met
# hold here by 0.02 ns and missed it flat by 0.011 ns. Their minimum delay
# is read 0.1 ns earlier for the ECO only.
set_input_delay {*}$core_outside -min -0.1 [get_ports {scan_in[*]}]

proc corner_worst {side} {
  tcl::mathfunc::min {*}[lmap corner [sta::corners] { worst_slack $side -corner [$corner name] }]
}

# slew and capacitance misses at any corner
proc limit_misses {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  regexp -all {VIOLATED} $text
}

for {set round 1} {$round <= 2} {incr round} {
  set setup [worst_slack -max -corner slow]
  set hold [corner_worst -min]
  set misses [limit_misses]
  puts [format "eco: round %d setup %.3f ns slow, hold %.3f ns, %d slew and load misses" $round $setup $hold $misses]
  if {$setup >= $setup_goal && $hold >= $hold_goal && $misses == 0} break

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  if {$misses} { repair_design -slew_margin 10 -cap_margin 10 -verbose }
  repair_timing -setup_margin $setup_goal -hold_margin $hold_goal -verbose

  # only new, resized or moved cells are legalized and rewired
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
  global_connect
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts [format "eco: round %d changed %d cells, rewires %d nets" $round [llength $changed] [dict size $nets]]
  global_route -end_incremental
  detailed_route {*}$::all_args
  corner_spef::extract $extraction_rules $spef_folder
}

foreach corner [sta::corners] {
  puts [format "eco: %s setup %.3f ns, hold %.3f ns" [$corner name] \
    [worst_slack -max -corner [$corner name]] [worst_slack -min -corner [$corner name]]]
}
puts [format "eco: %d slew and load misses" [limit_misses]]
