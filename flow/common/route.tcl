# ============================================================================
# route.tcl : global route, repair and detailed route
# ============================================================================

# The router's own commands that hold long nets to their layers come from a
# hook of the tools. Without it every net is routed as the router chooses.
set route_hook [env_or ROUTE_HOOK ""]
if {$route_hook ne ""} {
    source $route_hook
}

# Overflow of the router's congestion report: gcell edges over their
# derated capacity, and the tracks by which they are over. Only the
# congestion field gives the overflow, because usage is counted on fewer
# layers than capacity where a gcell is partly blocked.
proc global_overflow {report} {
    set edges 0
    set tracks 0
    if {![file exists $report]} {
        return [list 0 0]
    }
    set handle [open $report r]
    set text [read $handle]
    close $handle
    foreach {match congestion} [regexp -all -inline {congestion:(\d+)} $text] {
        incr edges
        incr tracks $congestion
    }
    return [list $edges $tracks]
}

# Nets named in the report's overflowed gcell edges
proc congested_nets {report} {
    if {![file exists $report]} {
        return {}
    }
    set handle [open $report r]
    set text [read $handle]
    close $handle
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        dict set names $name 1
    }
    return [dict keys $names]
}

# Layer range of each signal net with at least min_um of guide: the
# horizontal layer that carries most of the net's guide, with the vertical
# layers on either side of it that lie within the signal layers. The
# horizontal runs are then held to that one layer, while the vertical ones
# keep a choice of two, which the channel's capacity needs. A level may
# name the lowest horizontal layer that a long net is held to
# (route_hold_lowest).
proc long_net_layers {min_um bottom_level top_level} {
    set tech [ord::get_db_tech]
    set ranges {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set length 0
        set horizontal {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set piece [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
            set length [expr {$length + $piece}]
            set layer [$guide getLayer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                dict incr horizontal [$layer getRoutingLevel] $piece
            }
        }
        if {[um $length] < $min_um || [dict size $horizontal] == 0} {
            continue
        }
        set level [lindex [lsort -stride 2 -index 1 -integer -decreasing $horizontal] 0]
        if {[info exists ::route_hold_lowest] && $::route_hold_lowest ne ""} {
            set level [expr {max($level, [[$tech findLayer $::route_hold_lowest] getRoutingLevel])}]
        }
        set low [$tech findRoutingLayer [expr {max($level - 1, $bottom_level)}]]
        set high [$tech findRoutingLayer [expr {min($level + 1, $top_level)}]]
        dict set ranges [$net getName] "[$low getName]-[$high getName]"
    }
    return $ranges
}

# A global route that stores no overflow leaves the markers of the route
# before it in the congestion report, so they are cleared first.
proc clear_route_markers {} {
    set category [[block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

# Long nets held to their layers, where the router's own commands are
# given. The design is routed again with the holds. A held net that crosses
# an edge over capacity is released, and routing is repeated until no held
# net is left in overflow, so that the holds add no overflow of their own.
proc hold_long_nets {congestion bottom_level top_level} {
    set ranges [long_net_layers $::route_hold_length $bottom_level $top_level]
    set counts {}
    foreach layers [dict values $ranges] {
        dict incr counts $layers
    }
    puts "held nets of $::route_hold_length um of guide or more: [dict size $ranges] ($counts)"
    hold_net_layers $ranges

    for {set round 1} {$round <= $::route_hold_rounds} {incr round} {
        file delete -force $congestion
        clear_route_markers
        global_route \
            -congestion_report_file $congestion \
            -allow_congestion \
            -verbose
        set released {}
        foreach name [congested_nets $congestion] {
            if {[dict exists $ranges $name]} {
                lappend released $name
                dict unset ranges $name
            }
        }
        puts "hold round $round: [llength $released] held nets in overflow released, [dict size $ranges] held"
        if {[llength $released] == 0} {
            break
        }
        release_net_layers $released
    }
    return [dict keys $ranges]
}

proc route_design {signal_layers clock_layers} {
    set reports [file join $::out_dir reports]
    file mkdir $reports

    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_wire_rc -clock -layer M5
    set_route_adjustments $signal_layers

    # Global route
    set congestion [file join $reports 6_1_congestion.rpt]
    file delete -force $congestion
    global_route \
        -congestion_report_file $congestion \
        -allow_congestion \
        -verbose

    # Long nets held to their layers
    set held {}
    if {[info exists ::route_hold_length] && [llength [info procs hold_net_layers]] > 0} {
        lassign [lmap name [split $signal_layers -] {[[ord::get_db_tech] findLayer $name] getRoutingLevel}] \
            bottom_level top_level
        set held [hold_long_nets $congestion $bottom_level $top_level]
    }
    estimate_parasitics -global_routing
    report_stage 6_1_global 1
    report_worst_slack -min -digits 1

    # Repair on global routes
    set margin [setup_margin groute]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    global_route -start_incremental
    repair_timing -setup -setup_margin $margin
    repair_timing -hold  -hold_margin  $::route_hold_margin

    # Hold buffers drive wires of their own, so slew is repaired after them.
    if {$::route_repair_design} {
        repair_design
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing

    # Hold buffers and the new routes round them can push a path in the
    # crowded channel past its target again. Up to two more rounds repair
    # setup on the routes as they now stand.
    for {set round 1} {$round <= 2 && [worst_slack -max] < 0} {incr round} {
        puts [format "setup repair round %d from %.1f ps" $round [worst_slack -max]]
        global_route -start_incremental
        repair_timing -setup -setup_margin $margin
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
    check_placement -verbose

    report_checks -path_delay max -corner slow -digits 1
    report_checks -path_delay min -corner fast -digits 1
    report_stage 6_1_groute 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    save_stage 6_1_groute

    # Gate before detailed routing
    lassign [global_overflow $congestion] edges tracks
    set worst [worst_slack -max]
    puts [format "global route: %d gcell edges over derated capacity by %d tracks, worst setup slack %.1f ps" \
        $edges $tracks $worst]
    if {$edges > 0 || $tracks > 0} {
        error "global route left $tracks tracks of overflow on $edges gcell edges, see $congestion"
    }
    if {$worst < $::route_least_slack} {
        error [format "worst setup slack %.1f ps is below %.1f ps at global route" $worst $::route_least_slack]
    }

    # Detailed route
    set options [list \
        -output_drc [file join $reports 6_2_route_drc.rpt] \
        -droute_end_iter 64 \
        -verbose 1]
    if {[llength $held] > 0} {
        route_held_nets $held {*}$options
    } else {
        detailed_route {*}$options
    }

    estimate_parasitics -global_routing
    report_stage 6_route 1
    save_stage 6_route
}
