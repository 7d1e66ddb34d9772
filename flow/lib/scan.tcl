namespace eval scan {
    variable scan_masters {
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
        sg13g2_dfrbp_1  sg13g2_sdfrbp_1
        sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    }
    variable lockup_master sg13g2_dllrq_1
    variable tie_master sg13g2_tiehi
    variable port_buffer sg13g2_buf_2
    variable gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
    variable clock_fanout 8
    variable leaf_buffer sg13g2_buf_2
    variable leaves_added 0
    variable exclude {}
    variable last_exclude {*sync_stage1*}
    variable end_clock core_clk
}

proc scan::block {} { ord::get_db_block }

proc scan::master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "scan: no master $name" }
    return $found
}

proc scan::excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc scan::port_net {name} {
    set port [[block] findBTerm $name]
    if {$port eq "NULL"} { error "scan: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $port connect $net
    }
    return $net
}

proc scan::new_net {name} {
    set net [odb::dbNet_create [block] $name]
    if {$net eq "NULL"} { error "scan: net $name exists" }
    return $net
}

proc scan::pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

proc scan::output_net {inst pin} {
    set net [pin_net $inst $pin]
    if {$net eq "NULL"} {
        set net [new_net "[string map {[ _ ] _ . _ $ _} [$inst getName]]_$pin"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

proc scan::center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan::place_near {inst other} {
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc scan::flops {} {
    variable scan_masters
    variable exclude
    set scan_cells [lmap {plain scanned} $scan_masters { set scanned }]
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $scan_cells && ![excluded [$inst getName] $exclude]} {
            lappend found $inst
        }
    }
    return $found
}

# swap
# This must run before the power grid is built, since the flow's own scan
# replacement crashes on this kit once the grid exists.

proc scan::scan_swap {enable_port} {
    variable scan_masters
    variable exclude
    set enable [port_net $enable_port]
    set swapped 0
    foreach inst [[block] getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $scan_masters $plain]} continue
        set name [$inst getName]
        if {[excluded $name $exclude]} continue

        # the scan twin has two more pins, so the cell is made anew under its name
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        $inst rename "${name}__plain"
        set twin [odb::dbInst_create [block] [master [dict get $scan_masters $plain]] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
        }
        odb::dbInst_destroy $inst
        if {$status ne "NONE"} {
            $twin setLocation {*}$location
            $twin setOrient $orient
            $twin setPlacementStatus $status
        }

        # the flop shifts its own value until the chains are stitched
        [$twin findITerm SCE] connect $enable
        [$twin findITerm SCD] connect [output_net $twin Q]
        incr swapped
    }
    return $swapped
}

# branches

# A branch is the fan-out of one clock gate or, for ungated registers, of one
# first-level cell: the cell below the first net of the tree that fans out.
# Before the tree is built, ungated registers hang on the root net and share
# the branch "root".
proc scan::branch {inst pin} {
    variable gate_masters
    set path {}
    set net [pin_net $inst $pin]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] in $gate_masters} {
            return [$cell getName]
        }
        set path [linsert $path 0 [list $cell $net]]
        set net [input_net $cell]
    }
    if {![llength $path]} { return root }

    # walk down the trunk to the first net with more than one load
    set loads [load_count $net]
    foreach step $path {
        lassign $step cell net
        if {$loads > 1} { return [$cell getName] }
        set loads [load_count $net]
    }
    return [$inst getName]
}

proc scan::input_net {cell} {
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc scan::load_count {net} {
    if {$net eq "NULL"} { return 0 }
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# placement order

# Hilbert index of a point on a grid of 2^order cells a side, so that chains
# cut from the order stay compact and cross the tree's large splits rarely.
proc scan::hilbert {x y order} {
    set n [expr {1 << $order}]
    set index 0
    for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc scan::placement_order {insts} {
    set core [[block] getCoreArea]
    set order 10
    set cells [expr {1 << $order}]
    set size [expr {max([$core dx], [$core dy]) / double($cells) + 1}]
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set col [expr {int(($x - [$core xMin]) / $size)}]
        set row [expr {int(($y - [$core yMin]) / $size)}]
        lappend keyed [list [hilbert $col $row $order] [$inst getName] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }
}

# lockups

# The latch is placed beside site, which has a short way to its clock net.
# entry is the pin that took the data to the next flop and now takes the
# latch's output, so only scan data may pass it.
proc scan::add_lockup {name data entry site clock_net} {
    variable lockup_master
    variable tie_master
    set latch [odb::dbInst_create [block] [master $lockup_master] $name]
    set tie [odb::dbInst_create [block] [master $tie_master] "${name}_tie"]
    place_near $latch $site
    place_near $tie $site

    set shifted [new_net "${name}_q"]
    set high [new_net "${name}_high"]
    [$latch findITerm D] connect $data
    [$latch findITerm Q] connect $shifted
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm RESET_B] connect $high
    [$tie findITerm L_HI] connect $high
    $entry disconnect
    $entry connect $shifted
    return $latch
}

# stitching

proc scan::port_location {port_name} {
    set box [[[block] findBTerm $port_name] getBBox]
    list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan::port_buffer {name port_name} {
    variable port_buffer
    set buffer [odb::dbInst_create [block] [master $port_buffer] $name]
    $buffer setLocation {*}[port_location $port_name]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc scan::drive_port {chain port_name net} {
    set port_net [port_net $port_name]

    # take away the constant that synthesis left on the port, with any buffers
    set driver [$port_net getFirstOutput]
    while {$driver ne "NULL"} {
        set cell [$driver getInst]
        set upstream [input_net $cell]
        odb::dbInst_destroy $cell
        if {$upstream eq "NULL" || [load_count $upstream] > 0} break
        set driver [$upstream getFirstOutput]
        odb::dbNet_destroy $upstream
    }

    set buffer [port_buffer "scan_out_buffer_$chain" $port_name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net

    # repair removes buffers that it did not place itself
    $buffer setDoNotTouch 1
}

proc scan::read_port {chain port_name} {
    set buffer [port_buffer "scan_in_buffer_$chain" $port_name]
    set net [new_net "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect [port_net $port_name]
    [$buffer findITerm X] connect $net
    $buffer setDoNotTouch 1
    return $net
}

# The clock port that a register's clock pin comes from, through buffers,
# inverters and clock gates; NULL where the walk ends on no port.
proc scan::clock_root {inst} {
    variable gate_masters
    set net [pin_net $inst CLK]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] in $gate_masters} {
            set net [pin_net $cell CLK]
        } else {
            set net [input_net $cell]
        }
    }
    return NULL
}

proc scan::good_last {flop} {
    variable last_exclude
    variable tie_master
    variable end_clock
    if {[excluded [$flop getName] $last_exclude]} { return 0 }
    if {[clock_root $flop] ne $end_clock} { return 0 }
    set reset [pin_net $flop RESET_B]
    if {$reset eq "NULL"} { return 0 }
    set driver [$reset getFirstOutput]
    expr {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_master}
}

proc scan::scan_stitch {chain_count in_format out_format} {
    set all [placement_order [flops]]
    set total [llength $all]
    if {$total < $chain_count} { error "scan: $total flops for $chain_count chains" }
    set lockups 0
    set chunks {}
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set end [expr {($chain + 1) * $total / $chain_count}]
        lappend chunks [lrange $all $start [expr {$end - 1}]]
        set start $end
    }

    # A stretch of placement can hold no flop that may end a chain. Such a
    # chain swaps its flop nearest the boundary for the nearest good one of
    # the closest chain that has one, so that lengths do not change.
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lindex $chunks $chain]
        set good [lmap inst $members { good_last $inst }]
        if {[lsearch $good 1] >= 0} continue
        set index -1
        for {set step 1} {$step < $chain_count && $index < 0} {incr step} {
            foreach other [list [expr {$chain + $step}] [expr {$chain - $step}]] {
                if {$other < 0 || $other >= $chain_count} continue
                set neighbour [lindex $chunks $other]
                set found [lsearch -all [lmap inst $neighbour { good_last $inst }] 1]
                if {[llength $found] == 0} continue
                set index [expr {$other > $chain ? [lindex $found 0] : [lindex $found end]}]
                break
            }
        }
        if {$index < 0} { error "scan: chain $chain has no flop to end on" }
        set mine [expr {$other > $chain ? [llength $members] - 1 : 0}]
        set swapped [lindex $members $mine]
        lset members $mine [lindex $neighbour $index]
        lset neighbour $index $swapped
        lset chunks $chain $members
        lset chunks $other $neighbour
        puts "scan: chain $chain takes [[lindex $members $mine] getName] from chain $other to end on"
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lindex $chunks $chain]

        # keep each branch together inside the chain, in placement order
        # A synchronizer's first stage must feed no lockup latch, so it does
        # not close a branch's run where another flop can.
        variable last_exclude
        set groups {}
        foreach inst $members {
            dict lappend groups [branch $inst CLK] $inst
        }
        dict for {key group} $groups {
            set at [llength $group]
            while {$at > 1 && [excluded [[lindex $group $at-1] getName] $last_exclude]} { incr at -1 }
            if {$at > 0 && $at < [llength $group]} {
                dict set groups $key [concat [lrange $group $at end] [lrange $group 0 $at-1]]
            }
        }
        set members [concat {*}[dict values $groups]]

        # The last flop must be reset, so the scan output is known after a
        # reset, must not be a synchronizer's first stage, and must be
        # clocked from core_clk, the clock that times the scan outputs.
        set last [expr {[llength $members] - 1}]
        for {set i $last} {$i >= 0} {incr i -1} {
            if {[good_last [lindex $members $i]]} break
        }
        if {$i < 0} { error "scan: chain $chain has no flop to end on" }
        set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]

        set scan_data [[lindex $members 0] findITerm SCD]
        $scan_data disconnect
        $scan_data connect [read_port $chain [format $in_format $chain]]
        for {set hop 1} {$hop < [llength $members]} {incr hop} {
            set source [lindex $members $hop-1]
            set scan_data [[lindex $members $hop] findITerm SCD]
            $scan_data disconnect
            $scan_data connect [output_net $source Q]
            if {[branch $source CLK] ne [branch [lindex $members $hop] CLK]} {
                add_lockup "scan_lockup_${chain}_$hop" [output_net $source Q] $scan_data $source [pin_net $source CLK]
                incr lockups
            }
        }
        drive_port $chain [format $out_format $chain] [output_net [lindex $members end] Q]
        puts "scan: chain $chain has [llength $members] flops, [dict size $groups] branches"
    }
    puts "scan: $total flops in $chain_count chains, $lockups lockup latches"
    return $lockups
}

# after the tree

# The chain from a scan input: a list of {flop lockup} pairs, lockup NULL
# where the hop into the flop has none. Repair may have put buffers, inverter
# pairs and delay cells on the scan wires, so the walk passes through them.
proc scan::next_scan_input {net} {
    variable lockup_master
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set following {}
        foreach item $frontier {
            foreach iterm [$item getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                if {$pin eq "SCD"} { return [list flop $inst] }
                if {$pin eq "D" && $cell eq $lockup_master} { return [list lockup $inst] }
                if {[regexp {^sg13g2_(buf_|dlygate|inv_)} $cell]} {
                    set out [pin_net $inst [expr {[string match sg13g2_inv_* $cell] ? "Y" : "X"}]]
                    if {$out ne "NULL"} { lappend following $out }
                }
            }
        }
        set frontier $following
    }
    return {}
}

# The pin where the wire into a scan input stops being shared with other
# loads: walking back from the scan input through repeaters whose output has
# no other load. A lockup inserted there delays the scan data alone.
proc scan::exclusive_entry {scan_pin} {
    set pin $scan_pin
    while {1} {
        set net [$pin getNet]
        if {$net eq "NULL" || [load_count $net] != 1} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf_|dlygate|inv_)} [[$cell getMaster] getName]]} break
        set pin [$cell findITerm A]
    }
    return $pin
}

proc scan::trace {in_name} {
    set chain {}
    set net [port_net $in_name]
    set lockup NULL
    while {[llength [set next [next_scan_input $net]]]} {
        lassign $next kind inst
        if {$kind eq "lockup"} {
            set lockup $inst
        } else {
            lappend chain [list $inst $lockup]
            set lockup NULL
        }
        set net [pin_net $inst Q]
        if {$net eq "NULL" || [llength $chain] > 1000000} break
    }
    return $chain
}

# clock nets of a branch, nearest to a place first, as {net distance}
proc scan::branch_clock_nets {site branch_name} {
    variable lockup_master
    lassign [center $site] x y
    set found {}
    foreach candidate [[block] getNets] {
        if {[$candidate isSpecial]} continue
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL"} continue
        set sink NULL
        foreach iterm [$candidate getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK" || ($pin eq "GATE_N" && [[[$iterm getInst] getMaster] getName] eq $lockup_master)} {
                set sink $iterm
                break
            }
        }
        if {$sink eq "NULL"} continue
        if {[branch [$sink getInst] [[$sink getMTerm] getName]] ne $branch_name} continue
        lassign [center [$driver getInst]] dx dy
        lappend found [list $candidate [expr {abs($dx - $x) + abs($dy - $y)}]]
    }
    lsort -real -index 1 $found
}

# the clock net of the branch with room for one more load, nearest to a place
proc scan::clock_net_with_room {site branch_name} {
    variable clock_fanout
    set nets [branch_clock_nets $site $branch_name]
    foreach entry $nets {
        set candidate [lindex $entry 0]
        if {[load_count $candidate] < $clock_fanout} { return $candidate }
    }
    if {![llength $nets]} { error "scan: no clock net in branch $branch_name" }
    return [leaf_with_room $site $branch_name [lmap entry $nets { lindex $entry 0 }]]
}

# room on a full branch

# Every leaf of the branch drives the fanout limit. A new leaf buffer goes
# on the nearest net above a leaf that has room and still lies inside the
# branch. Where none has, the leaf nearest the source is split: its lockup
# latches, and flops up to two loads, move behind a new leaf buffer on it.
# Either way the new leaf has room for the latch that asked.
proc scan::leaf_with_room {site branch_name leaves} {
    variable clock_fanout
    variable gate_masters
    set branch_cell [lindex [split $branch_name :] end]
    foreach leaf $leaves {
        set net $leaf
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {![regexp {^sg13g2_buf_} [[$cell getMaster] getName]] || [$cell getName] eq $branch_cell} break
            set above [input_net $cell]
            if {$above eq "NULL" || [llength [$above getBTerms]] || [branch $cell A] ne $branch_name} break
            if {[load_count $above] < $clock_fanout} {
                return [new_leaf $above $site [leaf_master $leaf] {}]
            }
            set net $above
        }
    }

    set leaf [lindex $leaves 0]
    set moved {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "GATE_N"} { lappend moved $iterm }
    }
    set flops {}
    lassign [center $site] x y
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && \
                [[[$iterm getInst] getMaster] getName] ni $gate_masters} {
            lassign [center [$iterm getInst]] fx fy
            lappend flops [list $iterm [expr {abs($fx - $x) + abs($fy - $y)}]]
        }
    }
    foreach entry [lsort -real -index 1 $flops] {
        if {[llength $moved] >= 2} break
        lappend moved [lindex $entry 0]
    }
    if {[llength $moved] < 2} { error "scan: leaf [$leaf getName] of branch $branch_name cannot be split" }
    return [new_leaf $leaf $site [leaf_master $leaf] $moved]
}

proc scan::leaf_master {leaf} {
    variable leaf_buffer
    set master [[[$leaf getFirstOutput] getInst] getMaster]
    expr {[regexp {^sg13g2_buf_} [$master getName]] ? [$master getName] : $leaf_buffer}
}

# a buffer on net beside site that drives the given loads, and its output net
proc scan::new_leaf {net site master loads} {
    variable leaves_added
    set name "scan_leaf_$leaves_added"
    set buffer [odb::dbInst_create [block] [master $master] $name]
    place_near $buffer $site
    set leaf [new_net "${name}_clock"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $leaf
    }
    $buffer setDoNotTouch 1
    incr leaves_added
    puts "scan: leaf buffer $name on [$net getName] with [llength $loads] loads moved"
    return $leaf
}

proc scan::scan_mend {chain_count in_format} {
    variable last_exclude
    set added 0
    set moved 0
    set joined 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set links [trace [format $in_format $chain]]
        for {set hop 1} {$hop < [llength $links]} {incr hop} {
            set source [lindex $links $hop-1 0]
            lassign [lindex $links $hop] target lockup
            set wanted [branch $source CLK]
            if {$wanted eq [branch $target CLK]} continue
            if {$lockup ne "NULL" && [branch $lockup GATE_N] eq $wanted} continue

            # A synchronizer's first stage must feed no lockup latch. The
            # tree can put the next flop of its chain, on the same clock, on
            # another branch; that flop then moves to a clock net of the
            # first stage's branch, and the hop after it is mended in turn.
            if {$lockup eq "NULL" && [excluded [$source getName] $last_exclude]} {
                if {[clock_root $source] ne [clock_root $target]} {
                    error "scan: [$target getName] follows the synchronizer stage [$source getName] from another clock"
                }
                set clock [clock_net_with_room $source $wanted]
                set pin [$target findITerm CLK]
                $pin disconnect
                $pin connect $clock
                incr joined
                continue
            }

            # the latch goes beside the driver of its clock net, so the clock edge stays sharp
            set clock [clock_net_with_room $source $wanted]
            set site [[$clock getFirstOutput] getInst]
            if {$lockup eq "NULL"} {
                set entry [exclusive_entry [$target findITerm SCD]]
                add_lockup "scan_lockup_${chain}_m$hop" [$entry getNet] $entry $site $clock
                incr added
            } else {
                set gate [$lockup findITerm GATE_N]
                $gate disconnect
                $gate connect $clock
                place_near $lockup $site
                incr moved
            }
        }
    }
    variable leaves_added
    puts "scan: after the tree, $added lockup latches added and $moved moved to their source's branch, $joined flops moved to a synchronizer stage's branch, $leaves_added leaf buffers added"
    return [expr {$added + $moved + $joined}]
}
