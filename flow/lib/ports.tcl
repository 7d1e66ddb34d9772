# Global placement draws the buffers at the ports towards their loads, some of
# them hundreds of microns into the block, which leaves long wires on the pins
# and a pin capacitance that the next level has to drive. Each buffer that
# sits alone on a port's net goes back beside its pin; legalization follows.
proc pull_port_buffers {} {
    set block [ord::get_db_block]
    set moved 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set cells [lsort -unique [lmap iterm [$net getITerms] { $iterm getInst }]]
        if {[llength $cells] != 1} continue
        set buffer [lindex $cells 0]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
        set pin [$port getBBox]
        $buffer setLocation [$pin xMax] [expr {([$pin yMin] + [$pin yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        incr moved
    }
    puts "ports: $moved port buffers moved beside their pins"
}
