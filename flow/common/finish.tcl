# ============================================================================
# finish.tcl : fill, final database, netlist and parasitics
# ============================================================================

proc finish_design {} {
    set reports [file join $::out_dir reports]
    file mkdir $reports

    # Fill
    # Each row takes fillers of its own threshold implant. Decap cells are
    # left out, because after routing they can break the spacing to wires
    # that are already there.
    set fillers {}
    foreach flavor {R L SL} {
        lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
    set taps [llength [get_cells -quiet TAP*]]
    puts "tap cells kept: $taps"

    # Database before extraction, which drops the router's patches
    save_stage 6_final
    write_verilog -remove_cells $fillers \
        [file join $::out_dir 6_final.v]
    write_sdc [file join $::out_dir 6_final.sdc]

    # Parasitics
    extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
    write_spef [file join $::out_dir 6_final.spef]
    foreach corner {slow fast} {
        read_spef -corner $corner [file join $::out_dir 6_final.spef]
    }

    # Final timing
    report_checks -path_delay max -corner slow -group_path_count 5 -digits 1
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
    report_clock_skew -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_stage 6_final 1
}
