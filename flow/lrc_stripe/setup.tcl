# macro rows, west to east
# The left candidates and the left working map share the north row, and the
# right ones the south row. The solver reads each side's map and candidates in
# the same loop stage, so each stage's addresses and read data stay in one row.
set ::macro_halo 10.0
set ::north_row {*u_left_bank0.* *u_left_bank1.* *u_left_map.*}
set ::south_row {*u_right_bank0.* *u_right_bank1.* *u_right_map.*}

# the one macro whose instance name matches the pattern
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
