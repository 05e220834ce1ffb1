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
# Scan enable at the clock gates
# ----------------------------------------------------------------------------
# With its test enable held at 1, the kit's clock gate passes no rising edge
# in OpenSTA, so the memories behind the gates go untimed in shift mode,
# while sign-off times them. With GATES_FREE set, scan_en is held at 1 on
# the scan flops' enables instead of at its port, and the gates' test
# enables, which scan_en alone drives, are left out of the checks. This is
# done before the constraints are read, and their own hold of the port is
# left out, so that the reference register is chosen with the registers
# behind the gates timed as well.
set mode_sdc [env_required MODE_SDC]
if {[env_or GATES_FREE ""] ne ""} {
    set flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    set_case_analysis 1 [get_pins -of_objects $flops -filter "name == SE"]
    set_false_path -to [get_pins -of_objects $gates -filter "name == SE"]
    puts [format "scan_en held at %d scan flops, %d clock gate test enables left out" \
        [llength $flops] [llength $gates]]

    set handle [open $mode_sdc]
    set lines [split [read $handle] "\n"]
    close $handle
    set port_hold [lsearch -all -regexp $lines {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]\s*$}]
    if {[llength $port_hold] != 1} {
        error "$mode_sdc holds scan_en at its port [llength $port_hold] times, expected once"
    }
    # The copy sources its neighbours from the folder of the original.
    set folder [file dirname [file normalize $mode_sdc]]
    set lines [lreplace $lines $port_hold $port_hold]
    set lines [lmap line $lines {string map [list {[file dirname [info script]]} [list $folder]] $line}]
    set mode_sdc [file join $out_dir [file rootname [file tail $mode_sdc]]_gates_free.sdc]
    set handle [open $mode_sdc w]
    puts $handle [join $lines "\n"]
    close $handle
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets follow the mean register clock arrival only once the
# tree counts as built.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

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
