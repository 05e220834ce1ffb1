# ============================================================================
# cts.tcl : clock tree and repair at both corners
# ============================================================================

# Mean clock latency of the registers against that of each memory clock pin,
# at the slow corner
proc report_macro_clocks {} {
    set registers {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend registers [clock_arrival $pin]
        }
    }
    if {[llength $registers] == 0} {
        return
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "%-44s %8.1f ps (%d registers)" "register clock latency, mean" $mean [llength $registers]]
    foreach pin [memory_clock_pins] {
        set arrival [clock_arrival $pin]
        puts [format "%-44s %8.1f ps (%+.1f)" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
}

proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return 0.0
}

proc memory_clock_pins {} {
    set pins {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq "mle_slice"} {
            continue
        }
        set name [string map {[ \\[ ] \\]} [$inst getName]]
        foreach clock {clk wclk rclk} {
            lappend pins {*}[get_pins -quiet $name/$clock]
        }
    }
    return $pins
}

# Port delays count from the mean register arrival once the tree exists.
# The memories need no hold margin of their own here, because their Liberty
# already asks 50 ps of hold on every input at every corner.
proc constrain_after_tree {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# Global routing adjustments of the level, from its routing.tcl
proc set_route_adjustments {signal_layers} {
    set_global_routing_layer_adjustment $signal_layers $::route_adjustment
    if {[info exists ::route_layer_adjustments]} {
        foreach {layer adjustment} $::route_layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    }
}

proc build_clock_tree {signal_layers clock_layers} {
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # Clock wires are estimated on M5, where the tree is routed, in place
    # of the platform's single value, which has more than twice the
    # resistance.
    set_wire_rc -clock -layer M5

    # Tree
    clock_tree_synthesis \
        -buf_list   $::tech::tree_buffers \
        -root_buf   BUFx16f_ASAP7_75t_L \
        -max_slew   $::cts_max_slew \
        -max_skew   $::cts_max_skew
    set_propagated_clock [all_clocks]

    constrain_after_tree

    estimate_parasitics -placement
    report_macro_clocks
    report_clock_skew -digits 1
    report_stage 5_0_tree 1
    report_worst_slack -min -digits 1
    save_stage 5_0_tree

    # Repair
    repair_timing -setup -setup_margin [setup_margin cts]

    # Hold is repaired on global routes, as the routing stage times it, so
    # that the padding it needs is made here and shows in this stage's setup
    # slack. On placement wires the memory inputs met the hold margin, and
    # the routing stage's repair padded them, taking up to 100 ps of setup.
    set_route_adjustments $signal_layers
    global_route -allow_congestion
    estimate_parasitics -global_routing
    repair_timing -hold  -hold_margin  $::cts_hold_margin
    detailed_placement
    check_placement -verbose

    estimate_parasitics -placement
    report_clock_skew -digits 1
    report_checks -path_delay max -corner slow -digits 1 -format full_clock_expanded
    report_checks -path_delay min -corner fast -digits 1 -format full_clock_expanded
    report_stage 5_cts 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    save_stage 5_cts
}
