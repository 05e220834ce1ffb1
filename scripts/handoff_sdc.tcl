# ============================================================================
# handoff_sdc.tcl : constraints of one mode with every value resolved
# ============================================================================
source [file join [file dirname [info script]] .. flow common setup.tcl]

# ----------------------------------------------------------------------------
# Layout and reference extraction
# ----------------------------------------------------------------------------
# The cell lists are left out, because OpenROAD refuses set_dont_use before
# a design is linked.
proc apply_cell_lists {} {}

# The budgets count from the register nearest the mean clock arrival at
# both corners.
set corners {slow fast}
read_corner_libraries $corners
read_def [env_required DEF]
foreach corner $corners {
    read_spef -corner $corner [env_required SPEF]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets follow the mean register clock arrival only once the
# tree counts as built.
set ::clock_tree_built 1
read_sdc [env_required MODE_SDC]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Scan enable at the clock gates
# ----------------------------------------------------------------------------
# With its test enable held at 1, the kit's clock gate passes no rising edge
# in OpenSTA, so the memories behind the gates go untimed in shift mode,
# while sign-off times them. With GATES_FREE set, scan_en is held at 1 on
# the scan flops' enables instead of at its port, and the gates' test
# enables, which scan_en alone drives, are left out of the checks.
if {[env_or GATES_FREE ""] ne ""} {
    unset_case_analysis [get_ports scan_en]
    set flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    set_case_analysis 1 [get_pins -of_objects $flops -filter "name == SE"]
    set_false_path -to [get_pins -of_objects $gates -filter "name == SE"]
    puts [format "scan_en held at %d scan flops, %d clock gate test enables left out" \
        [llength $flops] [llength $gates]]
}

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------
# The written budgets count from one register clock pin for each clock, so
# its distance from the mean goes into the log.
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin     $::clock_arrival::chosen($key)
    set clock   [lindex [split $key ,] 0]
    foreach corner $corners {
        set mean    [mean_clock_arrival $clock $corner]
        set rising  [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        set arrival [sta::time_sta_ui [dict get $rising $clock $corner]]
        puts [format "reference %-8s %-4s mean %8.3f ps, pin %8.3f ps, %+.3f ps  %s" \
            $clock $corner $mean $arrival [expr {$arrival - $mean}] [get_full_name $pin]]
    }
}

write_sdc -no_timestamp [env_required SDC_OUT]
