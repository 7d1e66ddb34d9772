# cells that nothing reads until scan stitching or a later revision
# The flow removes logic without loads as it reads the netlist. The observe
# flops are read only once the chains are stitched, and one tie cell of each
# revision pair never is, so both are kept from that removal.
proc keep_unread {patterns state} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $inst setDoNotTouch $state
                incr count
                break
            }
        }
    }
    return $count
}
