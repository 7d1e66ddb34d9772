# scan flops
# The observe flops are kept from dead-logic removal until they are stitched,
# but a kept cell cannot be swapped.
source $::env(FLOW_LIB)/keep.tcl
keep_unread {*u_observe.signature*} 0
source $::env(FLOW_LIB)/scan.tcl
puts "scan: [scan::scan_swap scan_en] flops swapped"
keep_unread {*u_observe.signature*} 1
