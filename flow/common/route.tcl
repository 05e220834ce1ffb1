# ============================================================================
# route.tcl : global route, repair and detailed route
# ============================================================================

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
    detailed_route \
        -output_drc [file join $reports 6_2_route_drc.rpt] \
        -droute_end_iter 64 \
        -verbose 1

    estimate_parasitics -global_routing
    report_stage 6_route 1
    save_stage 6_route
}
