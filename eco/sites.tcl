# ============================================================================
# sites.tcl : free sites of a filled layout, for cells of a change
# ============================================================================

# Free sites are those that fillers hold. Exclusive regions (the interface
# strips) stay closed to the change. index_sites reads the rows once, and
# place_in_fill puts a cell into the nearest run of fillers that takes it,
# removes those fillers and fills what the cell leaves of the run.
set fillers_removed {}
set fillers_added {}

proc index_sites {} {
    set block [block]
    set ::regions {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend ::regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set ::rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set ::rows [$box yMin] [list $row [$box xMin] [$box xMax] [$row getOrient]]
    }
    set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # Cells of each row as {x_min x_max inst filler}
    set ::row_cells [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set filler [string match FILLER* [[$inst getMaster] getName]]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
            if {[dict exists $::rows $y]} {
                dict lappend ::row_cells $y [list [$box xMin] [$box xMax] $inst $filler]
            }
        }
    }
    dict for {y cells} $::row_cells {
        dict set ::row_cells $y [lsort -integer -index 0 $cells]
    }
}

proc in_region {x0 y0 x1 y1} {
    foreach box $::regions {
        lassign $box rx0 ry0 rx1 ry1
        if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
            return 1
        }
    }
    return 0
}

# Nearest run of filler sites in a row that takes a cell of the given width
proc free_span {y width x} {
    set best {}
    set best_cost -1
    set cells [dict get $::row_cells $y]
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $cells $first] x0 x1 inst filler
        if {!$filler} {
            continue
        }
        set end $x1
        set last $first
        while {$end - $x0 < $width && $last + 1 < $count} {
            lassign [lindex $cells [expr {$last + 1}]] nx0 nx1 ninst nfiller
            if {!$nfiller || $nx0 != $end} {
                break
            }
            incr last
            set end $nx1
        }
        if {$end - $x0 < $width} {
            continue
        }
        if {[in_region $x0 $y [expr {$x0 + $width}] [expr {$y + $::row_height}]]} {
            continue
        }
        set cost [expr {abs($x0 + $width / 2 - $x)}]
        if {$best_cost < 0 || $cost < $best_cost} {
            set best [list $x0 $first $last $end]
            set best_cost $cost
        }
    }
    return [list $best $best_cost]
}

proc fill_gap {y x0 x1 orient} {
    set db [ord::get_db]
    set wide [$db findMaster FILLER_ASAP7_75t_R]
    set narrow [$db findMaster FILLERxp5_ASAP7_75t_R]
    set names {}
    set x $x0
    while {$x < $x1} {
        set master [expr {$x1 - $x >= [$wide getWidth] ? $wide : $narrow}]
        set name eco_fill_[llength $::fillers_added]
        while {[[block] findInst $name] ne "NULL"} {
            set name ${name}_
        }
        set inst [odb::dbInst_create [block] $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend ::fillers_added $name
        lappend names $inst
        set x [expr {$x + [$master getWidth]}]
    }
    return $names
}

# Returns the distance from the aim in database units
proc place_in_fill {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost -1
    dict for {row_y row} $::rows {
        set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
        if {$best_cost >= 0 && $dy >= $best_cost} {
            continue
        }
        if {![dict exists $::row_cells $row_y]} {
            continue
        }
        lassign [free_span $row_y $width $x] span cost
        if {$cost < 0} {
            continue
        }
        set cost [expr {$cost + $dy}]
        if {$best_cost < 0 || $cost < $best_cost} {
            set best [list $row_y {*}$span]
            set best_cost $cost
        }
    }
    if {[llength $best] == 0} {
        error "no free sites for [$inst getName]"
    }
    lassign $best row_y x0 first last end
    set cells [dict get $::row_cells $row_y]
    foreach cell [lrange $cells $first $last] {
        set filler [lindex $cell 2]
        lappend ::fillers_removed [$filler getName]
        odb::dbInst_destroy $filler
    }
    set orient [lindex [dict get $::rows $row_y] 3]
    $inst setOrient $orient
    $inst setLocation $x0 $row_y
    $inst setPlacementStatus PLACED
    set cell_end [expr {$x0 + $width}]
    set replaced [list [list $x0 $cell_end $inst 0]]
    if {$cell_end < $end} {
        foreach filler [fill_gap $row_y $cell_end $end $orient] {
            set box [$filler getBBox]
            lappend replaced [list [$box xMin] [$box xMax] $filler 1]
        }
    }
    dict set ::row_cells $row_y [lreplace $cells $first $last {*}$replaced]
    return $best_cost
}
