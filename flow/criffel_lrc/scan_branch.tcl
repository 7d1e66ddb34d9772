# clock branches for lockups
# The shared scan script calls every ungated register before the tree
# "root", whatever its clock, so cfg_clk registers would sit among core_clk
# ones with no lockup between them. Here a branch also names its clock port.
# Where a tree has one level (cfg_clk, 69 registers, can be built so), its
# leaves hang on one net and count as one branch: they have no room for a
# lockup at every hop between them, and no skew that would need one.
if {[info commands ::scan::shared_branch] eq ""} {
  rename ::scan::branch ::scan::shared_branch
}

proc ::scan::clock_port {inst pin} {
  set net [pin_net $inst $pin]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set net [input_net [$driver getInst]]
  }
  return none
}

proc ::scan::branch {inst pin} {
  variable gate_masters
  set shared [shared_branch $inst $pin]
  set cell [[block] findInst $shared]
  if {$cell ne "NULL" && [[$cell getMaster] getName] ni $gate_masters} {
    set above [input_net $cell]
    if {$above ne "NULL" && [llength [$above getBTerms]]} { set shared root }
  }
  return "[clock_port $inst $pin]:$shared"
}
