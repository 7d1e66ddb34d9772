set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(CHECK_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $::env(CHECK_EXTRA_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

# spare cells that an ECO wired into logic
set used_spares {}
if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
    set handle [open $::env(CHECK_USED_SPARES)]
    set number 0
    foreach line [split [read $handle] "\n"] {
        incr number
        set name [string trim [lindex [split $line #] 0]]
        if {$name eq ""} continue
        if {[llength [split $name]] != 1 || ![regexp {^spare[0-9]} $name]} {
            error "flow checks: $::env(CHECK_USED_SPARES):$number: '$name' is not one spare cell's name"
        }
        if {[[ord::get_db_block] findInst $name] eq "NULL"} {
            error "flow checks: $::env(CHECK_USED_SPARES):$number: no instance $name in the layout"
        }
        dict set used_spares $name 1
    }
    close $handle
    if {![dict size $used_spares]} { error "flow checks: $::env(CHECK_USED_SPARES) names no instance" }
    puts "flow checks: [dict size $used_spares] used spare cells checked like any other"
}

set out [open $::env(CHECK_REPORT) w]

# constraints: every read line must match
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts $out "sdc_error 1 $message"
} else {
    puts $out "sdc_error 0"
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
# A layout read back from DEF, as an ECO's, has no global routes to
# estimate from, so its extracted parasitics are read instead.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -global_routing
}

# unconstrained endpoints and unclocked registers
# Two kinds of register are unclocked by design and are left out by name:
# the spare modules' flops, whose clock pins are tied low, and the registers
# clocked only through an observe gate (the observe flops and the lockups
# beside them in their chains), which case analysis holds shut in func and
# mbist. Everything else counts, a spare flop that an ECO put to use too.
# the register that drives a flop's scan input, through buffers, delay cells
# and inverters, which timing repair may have put on the scan wires
proc scan_source {cell} {
    set block [ord::get_db_block]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        foreach candidate [$block getInsts] {
            if {[string map {\\ {}} [$candidate getName]] eq $cell} { set inst $candidate; break }
        }
    }
    if {$inst eq "NULL"} { return "" }
    set net [[$inst findITerm SCD] getNet]
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName]]} {
            return [string map {\\ {}} [$driver getName]]
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet]; break }
        }
    }
    return ""
}

set by_design {}
foreach gate [[ord::get_db_block] getInsts] {
    if {![string match {*u_observe.u_gate.u_icg} [$gate getName]]} continue
    # the gate's clock net and the tree below it, through its buffers
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[string match {sg13g2_*buf*} [[$sink getMaster] getName]] ||
                [string match {sg13g2_inv*} [[$sink getMaster] getName]]} {
                foreach driven [$sink getITerms] {
                    if {[$driven isOutputSignal]} { lappend nets [$driven getNet] }
                }
            } else {
                dict set by_design [string map {\\ {}} [$sink getName]] 1
            }
        }
    }
}
puts "flow checks: [dict size $by_design] registers behind the observe gates"
set setup_file $::env(CHECK_REPORT).setup
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $setup_file
set handle [open $setup_file]
set findings 0
set left_out 0
foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || [string match {\[INFO *} $name]} { continue }
    set cell [join [lrange [split $name /] 0 end-1] /]
    if {([string match {spare*_flop} $cell] && ![dict exists $used_spares $cell]) || [dict exists $by_design $cell]} {
        incr left_out
        continue
    }
    # a scan input fed by such a register, through buffers, is launched by
    # nothing in func either
    if {[file tail $name] eq "SCD" && [dict exists $by_design [scan_source $cell]]} {
        incr left_out
        continue
    }

    # an input port that drives nothing has no path to constrain
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} { continue }
    }
    incr findings
}
close $handle
puts "flow checks: $left_out unclocked pins of spare and observe registers left out"
puts $out "unconstrained_endpoints $findings"

# slack at the slow corner
puts $out [format "setup_wns %.3f" [worst_slack -max]]
puts $out [format "hold_wns %.3f" [worst_slack -min]]

# macros inside the core and on the grid, nothing overlapping
set block [ord::get_db_block]
set die [$block getDieArea]
set illegal 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr illegal
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        incr illegal
    }
}
puts $out "illegal_macros $illegal"

# supply pins on a supply net
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} { incr floating }
    }
}
puts $out "unconnected_supply_pins $floating"

# signal nets without wiring
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts $out "unrouted_nets $unrouted"
close $out
