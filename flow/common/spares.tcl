# ============================================================================
# spares.tcl : spare cell clusters after global placement
# ============================================================================

# Each logic cell belongs to the clock domains of the registers whose data
# cones hold it. Cells that reach no register go to the level's first clock.
namespace eval spares {
    variable register_pattern {^(SDFH|DFF|DHL|DLL|ICG)}
}

proc spares::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc spares::clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            return ""
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc spares::is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    if {[string match spare_* [$inst getName]]} {
        return 0
    }
    return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc spares::domains {clocks} {
    variable register_pattern
    set default [lindex $clocks 0]
    set domain_of [dict create]
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp $register_pattern $master]} {
            continue
        }
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {$clock eq ""} {
            set clock $default
        }
        dict set domain_of $inst $clock 1

        # Data cone, back to registers, memories and ports
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        while {[llength $nets] > 0} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            set source [driver $net]
            if {$source eq "NULL"} {
                continue
            }
            set cell [$source getInst]
            if {![is_logic $cell] || [regexp $register_pattern [[$cell getMaster] getName]]} {
                continue
            }
            if {[dict exists $domain_of $cell $clock]} {
                continue
            }
            dict set domain_of $cell $clock 1
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }

    set cells {}
    foreach inst [[block] getInsts] {
        if {![is_logic $inst]} {
            continue
        }
        set clocks_of [expr {[dict exists $domain_of $inst] ? [dict keys [dict get $domain_of $inst]] : [list $default]}]
        set box [$inst getBBox]
        lappend cells [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [um [expr {([$box yMin] + [$box yMax]) / 2}]] $clocks_of]
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

proc spares::box_um {box {grow 0.0}} {
    return [list [expr {[um [$box xMin]] - $grow}] [expr {[um [$box yMin]] - $grow}] \
                 [expr {[um [$box xMax]] + $grow}] [expr {[um [$box yMax]] + $grow}]]
}

proc spares::overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc spares::inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# ----------------------------------------------------------------------------
# Cover
# ----------------------------------------------------------------------------

# Uncovered cells of one domain within reach of a centre, counted in bins
proc spares::gain {x y reach} {
    variable bins
    variable bin
    set gain 0
    set ix0 [expr {int(floor(($x - $reach) / $bin))}]
    set ix1 [expr {int(floor(($x + $reach) / $bin))}]
    set iy0 [expr {int(floor(($y - $reach) / $bin))}]
    set iy1 [expr {int(floor(($y + $reach) / $bin))}]
    for {set ix $ix0} {$ix <= $ix1} {incr ix} {
        set dx [expr {abs(($ix + 0.5) * $bin - $x)}]
        for {set iy $iy0} {$iy <= $iy1} {incr iy} {
            if {[info exists bins($ix,$iy)] && $dx + abs(($iy + 0.5) * $bin - $y) <= $reach} {
                incr gain $bins($ix,$iy)
            }
        }
    }
    return $gain
}

proc spares::cover {x y reach} {
    variable bins
    variable bin
    set ix0 [expr {int(floor(($x - $reach) / $bin))}]
    set ix1 [expr {int(floor(($x + $reach) / $bin))}]
    set iy0 [expr {int(floor(($y - $reach) / $bin))}]
    set iy1 [expr {int(floor(($y + $reach) / $bin))}]
    for {set ix $ix0} {$ix <= $ix1} {incr ix} {
        set dx [expr {abs(($ix + 0.5) * $bin - $x)}]
        for {set iy $iy0} {$iy <= $iy1} {incr iy} {
            if {[info exists bins($ix,$iy)] && $dx + abs(($iy + 0.5) * $bin - $y) <= $reach} {
                unset bins($ix,$iy)
            }
        }
    }
}

# Greedy cover with lazy gains: a candidate whose gain, taken again, still
# leads the list is chosen. Ties keep the grid's order.
proc spares::choose {candidates reach taken_var} {
    variable bins
    upvar $taken_var taken
    set queue {}
    set index 0
    foreach candidate $candidates {
        lassign $candidate x y
        set gain [gain $x $y $reach]
        if {$gain > 0} {
            lappend queue [list $gain $index]
        }
        incr index
    }
    set queue [lsort -integer -decreasing -index 0 $queue]

    set chosen {}
    while {[array size bins] > 0 && [llength $queue] > 0} {
        lassign [lindex $queue 0] stale index
        set queue [lrange $queue 1 end]
        if {[dict exists $taken $index]} {
            continue
        }
        lassign [lindex $candidates $index] x y
        set gain [gain $x $y $reach]
        if {$gain == 0} {
            continue
        }
        if {[llength $queue] > 0 && $gain < [lindex $queue 0 0]} {
            lappend queue [list $gain $index]
            set queue [lsort -integer -decreasing -index 0 $queue]
            continue
        }
        lappend chosen $index
        cover $x $y $reach

        # Candidates whose cluster would overlap this one
        set other 0
        foreach candidate $candidates {
            lassign $candidate other_x other_y
            if {abs($other_y - $y) < 0.01 && abs($other_x - $x) < $::spare_cluster_width + 0.3} {
                dict set taken $other 1
            }
            incr other
        }
    }
    return $chosen
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

proc spares::create_cluster {name x y row tie_nets_var} {
    upvar $tie_nets_var tie_nets
    lassign $row row_y row_x0 row_x1 orient
    set site [um [[[lindex [[block] getRows] 0] getSite] getWidth]]
    set left [expr {$row_x0 + round(($x - $::spare_cluster_width / 2 - $row_x0) / $site) * $site}]

    set insts {}
    foreach {kind master_name tie} $::spare_cells {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set inst [odb::dbInst_create [block] $master ${name}_$kind]
        $inst setOrient $orient
        $inst setLocation [dbu $left] [dbu $row_y]
        $inst setPlacementStatus PLACED
        set left [expr {$left + [um [$master getWidth]]}]
        dict set insts $kind $inst
    }

    # Ties
    foreach {kind master_name tie} $::spare_cells {
        if {$tie ne ""} {
            continue
        }
        # Net and cell names must differ for the netlist.
        set net [odb::dbNet_create [block] ${name}_low_[string index $kind end]]
        foreach iterm [[dict get $insts $kind] getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        dict set tie_nets $kind $net
        lappend tie_nets all $net
    }
    return $insts
}

proc insert_spares {} {
    uplevel #0 [list source [env_required SPARE_FILE]]
    set design [[block] getName]
    set reach  [dict get $::spare_reach $design]
    set margin [dict get $::spare_cover_margin $design]
    set cover_reach [expr {$reach - $margin}]
    set spares::bin $::spare_bin

    set ::spare_cluster_width 0.0
    foreach {kind master_name tie} $::spare_cells {
        set master [[ord::get_db] findMaster $master_name]
        set ::spare_cluster_width [expr {$::spare_cluster_width + [um [$master getWidth]]}]
    }

    # Clock domains by their ports, the core clock first
    set clocks {}
    foreach name {core_clk ring_clk} {
        if {[[block] findBTerm $name] ne "NULL"} {
            lappend clocks $name
        }
    }
    set cells [spares::domains $clocks]

    # Cells that later stages add stand where their nets end: buffers at the
    # ports, ties at the loads of each constant and tree and hold buffers at
    # the macros' pins. Those places count as cells.
    set domains_of [dict create]
    foreach cell $cells {
        dict set domains_of [lindex $cell 0] [lindex $cell 3]
    }
    set anchors 0
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set port_domains {}
        foreach iterm [$net getITerms] {
            if {[dict exists $domains_of [$iterm getInst]]} {
                lappend port_domains {*}[dict get $domains_of [$iterm getInst]]
            }
        }
        if {[llength $port_domains] == 0} {
            set port_domains [list [lindex $clocks 0]]
        }
        set box [$bterm getBBox]
        lappend cells [list $bterm [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [um [expr {([$box yMin] + [$box yMax]) / 2}]] [lsort -unique $port_domains]]
        incr anchors
    }
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                set box [$iterm getBBox]
                lappend cells [list $iterm [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [um [expr {([$box yMin] + [$box yMax]) / 2}]] [list [lindex $clocks 0]]]
                incr anchors
            }
        } elseif {[string match TIE* [$master getName]] && ![string match spare_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        set box [$load getBBox]
                        set load_domains [expr {[dict exists $domains_of [$load getInst]] ? [dict get $domains_of [$load getInst]] : [list [lindex $clocks 0]]}]
                        lappend cells [list $load [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                            [um [expr {([$box yMin] + [$box yMax]) / 2}]] $load_domains]
                        incr anchors
                    }
                }
            }
        }
    }
    puts "spares: $anchors ports, macro pins and constant loads counted as cells"

    # Areas closed to clusters, and where cells are measured but not covered
    set closed {}
    set excepted {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend closed [spares::box_um [$inst getBBox] $::spare_macro_clearance]
        }
    }
    foreach blockage [[block] getBlockages] {
        if {[$blockage isSoft]} {
            lappend closed [spares::box_um [$blockage getBBox] $::spare_channel_clearance]
            lappend excepted [spares::box_um [$blockage getBBox]]
        } else {
            lappend closed [spares::box_um [$blockage getBBox]]
        }
    }
    foreach region [[block] getRegions] {
        foreach boundary [$region getBoundaries] {
            lappend closed [spares::box_um $boundary]
        }
    }
    lassign [spares::box_um [[block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
    if {$design eq "mle_slice"} {
        set banks_y $core_y1
        foreach inst [insts_of_master fakeram7_256x32] {
            set banks_y [expr {min($banks_y, [um [[$inst getBBox] yMin]])}]
        }
        lappend closed [list $core_x0 [expr {$banks_y - $::spare_gap_clearance}] $core_x1 $core_y1]
        lappend excepted [list $core_x0 $banks_y $core_x1 $core_y1]
    }

    # Row segments by their bottom edge
    set rows [dict create]
    foreach row [[block] getRows] {
        set box [$row getBBox]
        dict lappend rows [format %.3f [um [$box yMin]]] [list [um [$box yMin]] [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
    }
    set row_height [um [[[lindex [[block] getRows] 0] getSite] getHeight]]

    # Candidate centres
    set candidates {}
    set half [expr {$::spare_cluster_width / 2}]
    set rows_step [expr {max(1, round($::spare_pitch_y / $row_height))}]
    set row_keys [lsort -real [dict keys $rows]]
    for {set r 0} {$r < [llength $row_keys]} {incr r $rows_step} {
        foreach row [lsort -real -index 1 [dict get $rows [lindex $row_keys $r]]] {
            lassign $row row_y row_x0 row_x1
            set y [expr {$row_y + $row_height / 2}]
            for {set x [expr {$row_x0 + $half + 0.5}]} {$x + $half + 0.5 <= $row_x1} {set x [expr {$x + $::spare_pitch_x}]} {
                set box [list [expr {$x - $half}] $row_y [expr {$x + $half}] [expr {$row_y + $row_height}]]
                set open 1
                foreach area $closed {
                    if {[spares::overlaps $box $area]} {
                        set open 0
                        break
                    }
                }
                if {$open} {
                    lappend candidates [list $x $y $row]
                }
            }
        }
    }
    puts [format "spares: %d candidate centres, reach %.1f um, cover %.1f um" [llength $candidates] $reach $cover_reach]

    # Global placement leaves some cells over the macros and slices.
    # Legalization moves them out, so each is counted at the nearest edge.
    set macros {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [spares::box_um [$inst getBBox]]
        }
    }
    foreach blockage [[block] getBlockages] {
        if {![$blockage isSoft]} {
            lappend macros [spares::box_um [$blockage getBBox]]
        }
    }
    set moved 0
    set placed_cells {}
    foreach cell $cells {
        lassign $cell inst x y clocks_of
        foreach box $macros {
            if {![spares::inside $x $y $box]} {
                continue
            }
            lassign $box x0 y0 x1 y1
            set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            foreach exit [lsort -real -index 0 $exits] {
                lassign $exit step exit_x exit_y
                if {$exit_x < $core_x0 + 0.5 || $exit_x > $core_x1 - 0.5 || $exit_y < $core_y0 + 0.5 || $exit_y > $core_y1 - 0.5} {
                    continue
                }
                set blocked 0
                foreach other $macros {
                    if {$other ne $box && [spares::inside $exit_x $exit_y $other]} {
                        set blocked 1
                    }
                }
                if {!$blocked} {
                    lassign [list $exit_x $exit_y] x y
                    break
                }
            }
            incr moved
            break
        }
        lappend placed_cells [list $inst $x $y $clocks_of]
    }
    set cells $placed_cells
    puts "spares: $moved cells over macros are counted at the nearest macro edge"

    # Cover each domain
    set taken [dict create]
    set plan {}
    foreach clock $clocks {
        array unset spares::bins
        set counted 0
        set exceptions 0
        foreach cell $cells {
            lassign $cell inst x y clocks_of
            if {$clock ni $clocks_of} {
                continue
            }
            set in_exception 0
            foreach area $excepted {
                if {[spares::inside $x $y $area]} {
                    set in_exception 1
                    break
                }
            }
            if {$in_exception} {
                incr exceptions
                continue
            }
            set key "[expr {int(floor($x / $::spare_bin))}],[expr {int(floor($y / $::spare_bin))}]"
            if {[info exists spares::bins($key)]} {
                incr spares::bins($key)
            } else {
                set spares::bins($key) 1
            }
            incr counted
        }
        set chosen [spares::choose $candidates $cover_reach taken]
        set left 0
        foreach key [array names spares::bins] {
            incr left $spares::bins($key)
        }
        puts [format "spares: %-9s %6d cells covered by %3d clusters, %d left over, %d in gaps or channels" \
            $clock $counted [llength $chosen] $left $exceptions]
        if {$left > 0} {
            foreach key [lrange [lsort -dictionary [array names spares::bins]] 0 19] {
                lassign [split $key ,] ix iy
                puts [format "spares: out of reach, %d cells at %.0f %.0f um" $spares::bins($key) \
                    [expr {($ix + 0.5) * $::spare_bin}] [expr {($iy + 0.5) * $::spare_bin}]]
            }
            error "spares: $left cells of $clock are out of reach of every open candidate"
        }
        foreach index $chosen {
            lappend plan [list $clock {*}[lindex $candidates $index]]
        }
    }

    # Clusters, named in order of place within each domain
    set plan [lsort -real -index 1 [lsort -real -index 2 $plan]]
    set count [dict create]
    foreach item $plan {
        lassign $item clock x y row
        set domain [lindex [split $clock _] 0]
        dict incr count $domain
        set name [format "spare_%s_%02d" $domain [expr {[dict get $count $domain] - 1}]]
        set tie_nets [dict create]
        set insts [spares::create_cluster $name $x $y $row tie_nets]

        foreach {kind master_name tie} $::spare_cells {
            set inst [dict get $insts $kind]
            if {$tie eq ""} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$kind eq "flop" && $pin eq "CLK"} {
                    $iterm connect [[[block] findBTerm $clock] getNet]
                } elseif {$kind eq "flop" && $pin in {SE SI}} {
                    continue
                } else {
                    $iterm connect [dict get $tie_nets $tie]
                }
            }
        }

        # The flop stays free, because the tree, the stitch and hold repair
        # connect its pins.
        foreach {kind master_name tie} $::spare_cells {
            if {$kind ne "flop"} {
                [dict get $insts $kind] setDoNotTouch 1
            }
        }
        foreach net [dict get $tie_nets all] {
            $net setDoNotTouch 1
        }
    }
    global_connect

    set area 0.0
    foreach {kind master_name tie} $::spare_cells {
        set master [[ord::get_db] findMaster $master_name]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    dict for {domain clusters} $count {
        puts [format "spares: %-5s %3d clusters, %4d cells, %.1f um2" $domain $clusters \
            [expr {$clusters * [llength $::spare_cells] / 3}] [expr {$clusters * $area}]]
    }
}
