namespace eval observe_taps {
    variable flop_pattern {*u_observe.signature*}
    variable buffer_patterns {sg13g2_buf_* sg13g2_dlygate*}
    # a tap whose gate stands farther than this from its pin is fed by a
    # buffer at the pin, so that the pin's net keeps a short stub
    variable buffer_um 40
    variable tap_buffer sg13g2_buf_2
}

proc observe_taps::block {} { ord::get_db_block }

proc observe_taps::is_buffer {inst} {
    variable buffer_patterns
    set name [[$inst getMaster] getName]
    foreach pattern $buffer_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc observe_taps::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc observe_taps::data_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        if {[$iterm getNet] ne "NULL"} { lappend found $iterm }
    }
    return $found
}

# tree inputs by macro: the input pins of each observe flop's cone that a
# cell outside the cone drives; the cone runs through the tree's gates and
# through buffers that drive nothing else
proc observe_taps::taps {} {
    variable flop_pattern
    set taps {}
    foreach flop [[block] getInsts] {
        set name [$flop getName]
        if {![string match $flop_pattern $name]} continue
        # buffers on the flops' outputs take their names
        if {![string match {sg13g2_*df*} [[$flop getMaster] getName]]} continue
        set macro "[string range $name 0 [expr {[string first u_observe. $name] - 1}]]u_macro"
        set data [$flop findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} { error "observe taps: $name has no data net" }
        set work [list $data]
        while {[llength $work]} {
            set iterm [lindex $work end]
            set work [lrange $work 0 end-1]
            set source [driver [$iterm getNet]]
            set cell [expr {$source eq "NULL" ? "NULL" : [$source getInst]}]
            # the tree's own gates, and buffers that repair put inside it,
            # each with this one load
            if {$cell ne "NULL" && ([regexp {^sg13g2_(xor|xnor|inv)} [[$cell getMaster] getName]] ||
                                    [is_buffer $cell]) &&
                [llength [[$source getNet] getITerms]] == 2} {
                lappend work {*}[data_inputs $cell]
            } else {
                dict lappend taps $macro $iterm
            }
        }
    }
    return $taps
}

# the nets that drive a net through buffers and inverters, each with the
# number of inversions between them, nearest first
proc observe_taps::sources {net} {
    set found [list [list $net 0]]
    set parity 0
    for {set step 0} {$step < 64} {incr step} {
        set source [driver $net]
        if {$source eq "NULL"} break
        set cell [$source getInst]
        if {[is_buffer $cell]} {
        } elseif {[regexp {^sg13g2_inv_} [[$cell getMaster] getName]]} {
            set parity [expr {1 - $parity}]
        } else {
            break
        }
        set net [[lindex [data_inputs $cell] 0] getNet]
        if {$net eq "NULL"} break
        lappend found [list $net $parity]
    }
    return $found
}

# a tree gate with one input inverted: an XOR becomes an XNOR and the other
# way round, and an inverter or buffer of the tree hands the inversion on to
# its one load
proc observe_taps::invert_gate {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(inv|buf)_} $master]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach load [[$iterm getNet] getITerms] {
                if {$load ne $iterm} { return [invert_gate [$load getInst]] }
            }
        }
        error "observe taps: [$inst getName] drives no gate of its tree"
    }
    if {![regexp {^sg13g2_(xor|xnor)2_(\d+)$} $master -> kind size]} {
        error "observe taps: [$inst getName] ($master) can't take an inverted input"
    }
    set other [expr {$kind eq "xor" ? "sg13g2_xnor2_$size" : "sg13g2_xor2_$size"}]
    set lib_master [[ord::get_db] findMaster $other]
    if {$lib_master eq "NULL"} { error "observe taps: no cell $other" }
    set block [block]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] ||
            [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} { set pin OUT }
        dict set nets $pin $net
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $lib_master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} { set pin OUT }
        if {[dict exists $nets $pin]} { $iterm connect [dict get $nets $pin] }
    }
    # supplies
    global_connect
    return $inst
}

# Each tap onto the net at its macro pin. Repair puts buffers and inverter
# pairs in front of a pin or beside it, so a tap can sit on a copy of the
# pin's net; where the two nets share a source through buffers and inverters
# alone, the tap moves to the pin's net, and where the inversions between
# them are odd, its gate takes the inversion.
proc observe_taps::move {} {
    set moved 0
    set inverted 0
    set block [block]
    set flips {}
    dict for {macro iterms} [taps] {
        set inst [$block findInst $macro]
        if {$inst eq "NULL"} { error "observe taps: no macro $macro" }
        # every source of each pin's net, with the pin net and its inversions
        set by_source {}
        set pin_nets {}
        foreach pin [data_inputs $inst] {
            set at_pin [$pin getNet]
            dict set pin_nets [$at_pin getId] 1
            foreach entry [sources $at_pin] {
                lassign $entry net parity
                dict lappend by_source [$net getId] [list $at_pin $parity]
            }
        }
        # pin nets that a tap already reaches
        set used {}
        set waiting {}
        foreach iterm $iterms {
            if {[dict exists $pin_nets [[$iterm getNet] getId]]} {
                dict set used [[$iterm getNet] getId] 1
            } else {
                lappend waiting $iterm
            }
        }
        foreach iterm $waiting {
            set target ""
            foreach entry [sources [$iterm getNet]] {
                lassign $entry net tap_parity
                if {![dict exists $by_source [$net getId]]} continue
                foreach candidate [dict get $by_source [$net getId]] {
                    lassign $candidate at_pin pin_parity
                    if {[dict exists $used [$at_pin getId]]} continue
                    set target $at_pin
                    set odd [expr {($tap_parity + $pin_parity) % 2}]
                    break
                }
                if {$target ne ""} break
            }
            if {$target eq ""} continue
            dict set used [$target getId] 1
            $iterm disconnect
            $iterm connect $target
            incr moved
            if {$odd} {
                set name [[$iterm getInst] getName]
                dict set flips $name [expr {[dict exists $flips $name] ? 1 - [dict get $flips $name] : 1}]
            }
        }
    }
    # gates whose inputs were moved past an odd number of inversions
    dict for {name odd} $flips {
        if {!$odd} continue
        invert_gate [$block findInst $name]
        incr inverted
    }
    set buffered [buffer_far]
    puts "observe taps: $moved moved onto their macro pins' nets, $inverted gates inverted, $buffered buffered at their pins"
    return [expr {$moved + $buffered}]
}

# A tree gate that the placer put far from a pin it taps would hang a long
# stub on the pin's net. A buffer beside the pin takes the tap instead, and
# drives the tree's wire. Detailed placement legalises it afterwards.
proc observe_taps::buffer_far {} {
    variable buffer_um
    variable tap_buffer
    set block [block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $tap_buffer]
    if {$master eq "NULL"} { error "observe taps: no cell $tap_buffer" }
    set height [$master getHeight]
    set width [$master getWidth]
    set count 0
    dict for {macro iterms} [taps] {
        set inst [$block findInst $macro]
        set box [$inst getBBox]
        foreach iterm $iterms {
            set pin "NULL"
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] eq $inst} { set pin $load; break }
            }
            if {$pin eq "NULL"} continue
            set rect [$pin getBBox]
            set px [expr {([$rect xMin] + [$rect xMax]) / 2}]
            set py [expr {([$rect yMin] + [$rect yMax]) / 2}]
            lassign [[$iterm getInst] getLocation] gx gy
            if {abs($gx - $px) + abs($gy - $py) <= $buffer_um * $dbu} continue
            set n 0
            while {[$block findInst "observe_tap_buf_$n"] ne "NULL" ||
                   [$block findNet "observe_tap_net_$n"] ne "NULL"} { incr n }
            set buffer [odb::dbInst_create $block $master "observe_tap_buf_$n"]
            set net [odb::dbNet_create $block "observe_tap_net_$n"]
            set pin_net [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            [$buffer findITerm A] connect $pin_net
            [$buffer findITerm X] connect $net
            # just outside the macro's edge nearest the pin
            set x [expr {$px - $width / 2}]
            if {$py - [$box yMin] < [$box yMax] - $py} {
                set y [expr {[$box yMin] - $height}]
            } else {
                set y [$box yMax]
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr count
        }
    }
    if {$count} { global_connect }
    return $count
}

# every tap on the net of a pin of its own macro
proc observe_taps::check {} {
    set block [block]
    set count 0
    set misses 0
    dict for {macro iterms} [taps] {
        foreach iterm $iterms {
            incr count
            set ok 0
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getInst] getName] eq $macro} { set ok 1 }
            }
            if {!$ok} {
                incr misses
                puts "observe taps: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName] reaches no pin of $macro"
            }
        }
    }
    puts "observe taps: $count taps, $misses off their macro's pins"
    return $misses
}
