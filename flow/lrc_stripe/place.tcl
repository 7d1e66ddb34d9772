# port buffers at their pins
source $::env(FLOW_LIB)/ports.tcl
pull_port_buffers

# scan chains by placement, the observe flops free again
source $::env(FLOW_LIB)/keep.tcl
keep_unread {*u_observe.signature*} 0
source $::env(FLOW_LIB)/scan.tcl
scan::scan_stitch 8 {scan_in[%d]} {scan_out[%d]}
global_connect

# spare modules, out of the chains
source $::env(FLOW_LIB)/spares.tcl
spares::insert
global_connect
detailed_placement
spares::fix
