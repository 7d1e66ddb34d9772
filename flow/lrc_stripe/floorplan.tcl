# scan flops
source $::env(FLOW_LIB)/scan.tcl
puts "scan: [scan::scan_swap scan_en] flops swapped"
