source [file join [file dirname [info script]] setup.tcl]

# Both rows start one halo from the west edge and keep two halos between
# neighbours. The north row is placed R0 and the south row MX, so the pins on
# each macro's lower edge face the logic band.
set die_top [microns [[[ord::get_db_block] getDieArea] yMax]]

foreach {row orientation} [list $::north_row R0 $::south_row MX] {
    set x $::macro_halo
    foreach pattern $row {
        set inst [find_macro $pattern]
        set name [$inst getName]
        set width [microns [[$inst getMaster] getWidth]]
        set height [microns [[$inst getMaster] getHeight]]
        if {$orientation eq "R0"} {
            set y [expr {$die_top - $::macro_halo - $height}]
        } else {
            set y $::macro_halo
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts "macro $name at [format {%.2f %.2f} $x $y] $orientation"
        set x [expr {$x + $width + 2 * $::macro_halo}]
    }
}
