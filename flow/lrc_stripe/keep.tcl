source $::env(FLOW_LIB)/keep.tcl
puts "keep: [keep_unread {*u_observe.signature*} 1] observe flops"
