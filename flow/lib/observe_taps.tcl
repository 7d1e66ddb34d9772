namespace eval observe_taps {
    variable flop_pattern {*u_observe.signature*}
    variable buffer_patterns {sg13g2_buf_* sg13g2_dlygate*}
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
# cell outside the cone drives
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
            if {$cell ne "NULL" && [regexp {^sg13g2_(xor|xnor|inv)} [[$cell getMaster] getName]] &&
                [llength [[$source getNet] getITerms]] == 2} {
                lappend work {*}[data_inputs $cell]
            } else {
                dict lappend taps $macro $iterm
            }
        }
    }
    return $taps
}

# each tap onto the net at its macro pin, past any buffer in front of it
proc observe_taps::move {} {
    set moved 0
    set block [block]
    dict for {macro iterms} [taps] {
        set inst [$block findInst $macro]
        if {$inst eq "NULL"} { error "observe taps: no macro $macro" }
        set waiting {}
        foreach iterm $iterms { dict set waiting [$iterm getId] $iterm }
        foreach pin [data_inputs $inst] {
            set at_pin [$pin getNet]
            set net $at_pin
            while {$net ne "NULL"} {
                set found ""
                foreach load [$net getITerms] {
                    if {[dict exists $waiting [$load getId]]} { set found $load; break }
                }
                if {$found ne ""} {
                    dict unset waiting [$found getId]
                    if {$net ne $at_pin} {
                        $found disconnect
                        $found connect $at_pin
                        incr moved
                    }
                    break
                }
                set source [driver $net]
                if {$source eq "NULL" || ![is_buffer [$source getInst]]} break
                set net [[lindex [data_inputs [$source getInst]] 0] getNet]
            }
        }
    }
    puts "observe taps: $moved moved to the pin side of buffers"
    return $moved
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
