source $::env(FLOW_LIB)/keep.tcl
puts "keep: [keep_unread {u_revision.*} 1] revision cells"
