# ============================================================================
# place.tcl : global placement, scan stitch and legalization
# ============================================================================

# Cells gather at 55%, just above the slice's start utilization, or ten
# points above their share of the free area where that is higher. A lower
# target spreads the top's few cells over both bands and the channels,
# which cost 180 ps of setup in a trial at the top.
proc placement_density {} {
    set core [[block] getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    lassign [area_by_class] cells macros
    set fill [expr {$cells / ($core_area - $macros)}]
    return [format "%.2f" [expr {min(0.95, max(0.55, $fill + 0.10))}]]
}

# The buffer that stands alone on a port net is kept from later repairs,
# which took the one behind core_rst_n out at the tree stage. Clock ports
# are left to the tree.
proc keep_port_buffers {} {
    set clock_nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_nets [get_full_name $source]
        }
    }
    set kept 0
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_nets} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "port buffers kept: $kept of [llength [[block] getBTerms]] ports"
}

proc place_cells {signal_layers clock_layers has_timing} {
    set_routing_layers -signal $signal_layers -clock $clock_layers

    if {$has_timing} {
        apply_clock_gate_latency
    }

    set density [placement_density]
    puts "placement density $density"

    # Global placement
    if {$has_timing} {
        global_placement -density $density -timing_driven -routability_driven
        estimate_parasitics -placement
    } else {
        global_placement -density $density -routability_driven
    }
    report_stage 4_1_global $has_timing
    save_stage 4_1_global

    # Spare clusters, stitched and clocked with the rest
    if {[env_or SPARE_FILE ""] ne ""} {
        source [file join $::flow_dir common spares.tcl]
        insert_spares
    }

    # Scan stitch by location
    set stitch [file join $::flow_dir scan stitch.tcl]
    if {[file exists $stitch]} {
        source $stitch
    } else {
        puts "scan stitch: $stitch not found, chains are left open"
    }

    # Port and scan enable buffering
    # Every port that switches must meet a buffer, and repair_design alone
    # left four of the slice's without one. Left to choose, the command takes
    # the smallest buffer, which here is a hold cell.
    buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
    if {$has_timing} {
        keep_port_buffers
    }
    estimate_parasitics -placement
    if {[info exists ::place_slew_margin]} {
        repair_design -slew_margin $::place_slew_margin
    } else {
        repair_design
    }

    # Legalization
    detailed_placement
    optimize_mirroring

    # Setup repair
    # The stitch hangs scan loads on functional outputs, and the slew repair
    # that follows slowed a cross-die path at the top by 137 ps. Repair after
    # legalization takes that back before the tree is built.
    if {$has_timing} {
        estimate_parasitics -placement
        repair_timing -setup -setup_margin [setup_margin place]
        detailed_placement
    }
    check_placement -verbose
    estimate_parasitics -placement
    report_stage 4_place $has_timing
    save_stage 4_place
}
