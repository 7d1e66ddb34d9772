# interfaces from north to south along the west edge
set pin_groups {
    census   {cs_valid cs_ready cs_data[*] cs_row[*] cs_col[*]}
    seam     {smw_valid smw_op smw_addr[*] smw_e1[*] smw_rvalid smw_rdata[*]
              sme_valid sme_op sme_addr[*] sme_cd[*] sme_rvalid sme_rdata[*]}
    commands {sm_row_ready sm_cmd_valid sm_cmd[*] sm_bounds[*] sm_done sm_summary[*] idle}
    mbist    {bist_en bist_men bist_wen bist_ren bist_addr[*] bist_data bist_clear bist_fail[*]}
    config   {core_clk rst_n stripe_id[*] cfg_passes[*] cfg_margin[*] cfg_tolerance}
    map      {ms_valid ms_ready ms_data[*] ms_row[*] ms_col[*]}
    scan     {test_mode scan_en scan_in[*] scan_out[*]}
}

proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach port [get_ports $pattern] {
            lappend found [get_full_name $port]
        }
        if {![llength $found]} { error "pins.tcl: no port matches $pattern" }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

set placed {}
set pin_count 0
dict for {group patterns} $pin_groups {
    dict set placed $group [port_bits $patterns]
    incr pin_count [llength [dict get $placed $group]]
}
if {$pin_count != [llength [get_ports *]]} {
    error "pins.tcl: $pin_count of [llength [get_ports *]] ports are in a group"
}

# pin band
# The pins sit in the logic band between the halos of the two west macros. The
# pitch is the widest multiple of the metal3 track that fits, with a gap of ten
# tracks between interfaces.
source [file join [file dirname [info script]] setup.tcl]

set die [[ord::get_db_block] getDieArea]
set south_west [[find_macro [lindex $::south_row 0]] getMaster]
set north_west [[find_macro [lindex $::north_row 0]] getMaster]
set band_low [expr {2 * $::macro_halo + [microns [$south_west getHeight]]}]
set band_high [expr {[microns [$die yMax]] - 2 * $::macro_halo - [microns [$north_west getHeight]]}]

set track 0.42
set gap [expr {10 * $track}]
set gaps [expr {([dict size $placed] - 1) * $gap}]
foreach tracks {4 3 2} {
    set pitch [expr {$tracks * $track}]
    set length [expr {$pin_count * $pitch + $gaps}]
    if {$length <= $band_high - $band_low} break
}
if {$length > $band_high - $band_low} {
    error "pins.tcl: $pin_count pins need [format %.1f $length] um, the band has [format %.1f [expr {$band_high - $band_low}]]"
}

# pins
set y [expr {$track * ceil((($band_low + $band_high + $length) / 2.0) / $track)}]
dict for {group names} $placed {
    foreach name $names {
        place_pin -pin_name $name -layer Metal3 -location [list 0.0 $y] -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
    set y [expr {$y - $gap + $pitch}]
}
puts "pins: $pin_count on the west edge, [format %.2f $pitch] um apart, from [format %.1f $band_low] to [format %.1f $band_high] um"
