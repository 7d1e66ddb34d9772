# scan flops
# TAP registers stay out of the chains, and so does the TAP's reset
# synchronizer, which runs on tck.
source $::env(FLOW_LIB)/scan.tcl
set scan::exclude {u_tap.* u_tap/* u_tap_reset.* u_tap_reset/*}
puts "scan: [scan::scan_swap scan_en] flops swapped"
