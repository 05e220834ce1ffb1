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

proc place_cells {signal_layers clock_layers has_timing} {
    set_routing_layers -signal $signal_layers -clock $clock_layers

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

    # Scan stitch by location
    set stitch [file join $::flow_dir scan stitch.tcl]
    if {[file exists $stitch]} {
        source $stitch
    } else {
        puts "scan stitch: $stitch not found, chains are left open"
    }

    # Port and scan enable buffering
    estimate_parasitics -placement
    repair_design

    # Legalization
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    estimate_parasitics -placement
    report_stage 4_place $has_timing
    save_stage 4_place
}
