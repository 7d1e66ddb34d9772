namespace eval spares {
    # what the 1.1 ECO needed first, then the usual mix
    variable module_cells {
        nor4 sg13g2_nor4_1
        nand3 sg13g2_nand3_1
        or2 sg13g2_or2_1
        ao21 sg13g2_a21o_1
        aoi221 sg13g2_a221oi_1
        and2 sg13g2_and2_1
        inv0 sg13g2_inv_1
        inv1 sg13g2_inv_1
        nand2a sg13g2_nand2_1
        nand2b sg13g2_nand2_1
        nor2a sg13g2_nor2_1
        nor2b sg13g2_nor2_1
        mux2 sg13g2_mux2_1
        xor2 sg13g2_xor2_1
        buf sg13g2_buf_2
        flop sg13g2_dfrbpq_1
    }
    variable tie_master sg13g2_tielo
    variable tie_fanout 8
    variable pitch 130.0
}

proc spares::block {} { ord::get_db_block }

proc spares::master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "spares: no master $name" }
    return $found
}

proc spares::signal_inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
    }
    return $pins
}

# rectangles of rows with the same span, merged where they abut
proc spares::row_rects {} {
    set spans {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        dict lappend spans "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
    }
    set rects {}
    dict for {span bands} $spans {
        lassign $span x0 x1
        set bands [lsort -integer -index 0 $bands]
        lassign [lindex $bands 0] y0 y1
        foreach band [lrange $bands 1 end] {
            lassign $band b0 b1
            if {$b0 == $y1} {
                set y1 $b1
            } else {
                lappend rects [list $x0 $y0 $x1 $y1]
                lassign $band y0 y1
            }
        }
        lappend rects [list $x0 $y0 $x1 $y1]
    }
    return $rects
}

proc spares::blocked {x y} {
    foreach blockage [[block] getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}

# one module at the centre of each grid cell, at most one pitch a side
proc spares::grid_points {} {
    variable pitch
    set dbu [[block] getDefUnits]
    set points {}
    foreach rect [row_rects] {
        lassign $rect x0 y0 x1 y1
        set columns [expr {max(1, int(ceil(($x1 - $x0) / ($pitch * $dbu))))}]
        set rows [expr {max(1, int(ceil(($y1 - $y0) / ($pitch * $dbu))))}]
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}]
                set y [expr {$y0 + round(($row + 0.5) * ($y1 - $y0) / $rows)}]
                if {![blocked $x $y]} { lappend points [list $x $y] }
            }
        }
    }
    return $points
}

proc spares::row_at {x y} {
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} { return $row }
    }
    return "NULL"
}

proc spares::insert {} {
    variable module_cells
    variable tie_master
    variable tie_fanout
    set block [block]
    set count 0
    foreach point [grid_points] {
        lassign $point x y
        set row [row_at $x $y]
        if {$row eq "NULL"} continue
        set y [[$row getBBox] yMin]
        set orient [$row getOrient]
        set name "spare$count"

        # cells side by side along the row, inputs tied
        # centred on the grid point, on the row's sites
        set width 0
        foreach {role master_name} $module_cells { incr width [[master $master_name] getWidth] }
        set inputs {}
        foreach {role master_name} $module_cells { lappend inputs {*}[signal_inputs [master $master_name]] }
        incr width [expr {int(ceil(double([llength $inputs]) / $tie_fanout)) * [[master $tie_master] getWidth]}]
        set step [$row getSpacing]
        set origin [[$row getBBox] xMin]
        set cursor [expr {$origin + $step * round(double($x - $width / 2 - $origin) / $step)}]
        set cursor [expr {max($origin, min($cursor, [[$row getBBox] xMax] - $width))}]
        set inputs {}
        set kept {}
        foreach {role master_name} $module_cells {
            set master [master $master_name]
            set inst [odb::dbInst_create $block $master ${name}_$role]
            $inst setOrient $orient
            $inst setLocation $cursor $y
            $inst setPlacementStatus PLACED
            if {$role ne "flop"} { lappend kept $inst }
            set cursor [expr {$cursor + [$master getWidth]}]
            foreach pin [signal_inputs $master] { lappend inputs [$inst findITerm $pin] }
        }
        set ties 0
        for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
            set tie [odb::dbInst_create $block [master $tie_master] ${name}_tie$ties]
            $tie setOrient $orient
            $tie setLocation $cursor $y
            $tie setPlacementStatus PLACED
            lappend kept $tie
            set cursor [expr {$cursor + [[master $tie_master] getWidth]}]
            set net [odb::dbNet_create $block ${name}_low$ties]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] { $iterm connect $net }
            $net setDoNotTouch 1
            incr ties
        }
        foreach inst $kept { $inst setDoNotTouch 1 }
        incr count
    }
    puts "spares: $count modules"
    return $count
}

# Legalized where they stand and then fixed, since later passes of the
# detailed placer gathered the unconnected modules into a corner.
proc spares::fix {} {
    foreach inst [[block] getInsts] {
        if {[string match spare* [$inst getName]]} { $inst setPlacementStatus FIRM }
    }
}
