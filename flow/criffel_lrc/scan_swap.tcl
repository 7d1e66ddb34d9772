# revision pairs kept through tie repair
set block [ord::get_db_block]
for {set bit 0} {$bit < 12} {incr bit} {
  set wired 0
  foreach side {hi lo} {
    set inst [$block findInst u_revision.bit${bit}_$side]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "FIRM"} {
      error "revision cell u_revision.bit${bit}_$side lost or moved by tie repair"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { incr wired }
    }
  }
  if {$wired != 1} { error "revision bit $bit has $wired wired outputs, not one" }
}

# scan flops
# TAP registers stay out of the chains, and so does the TAP's reset
# synchronizer, which runs on tck.
source $::env(FLOW_LIB)/scan.tcl
set scan::exclude {u_tap.* u_tap/* u_tap_reset.* u_tap_reset/*}
puts "scan: [scan::scan_swap scan_en] flops swapped"
