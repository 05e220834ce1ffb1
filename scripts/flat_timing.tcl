# ============================================================================
# flat_timing.tcl : setup and hold of the whole hierarchy
# ============================================================================

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set mode        [required FLAT_MODE]
set parasitics  [required FLAT_PARASITICS]
set clocks      [required FLAT_CLOCKS]
set top_design  [required FLAT_TOP]
set slice_cell  [required FLAT_SLICE]
namespace eval ::tech [list source [file join [required TECH_DIR] tech.tcl]]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# No LEF is read, so the netlists link from Liberty alone and keep their
# hierarchy, which read_spef -path needs.
define_corners ss ff
foreach lib $::tech::slow_lib_files {
    read_liberty -corner ss $lib
}
foreach lib $::tech::fast_lib_files {
    read_liberty -corner ff $lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
read_verilog [required FLAT_SLICE_NETLIST]
read_verilog [required FLAT_TOP_NETLIST]
link_design $top_design

set copies [get_cells -filter "ref_name == $slice_cell"]
if {[llength $copies] == 0} {
    error "no instance of $slice_cell in $top_design"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef [required FLAT_TOP_SPEF]
foreach copy $copies {
    read_spef -path [get_full_name $copy] [required FLAT_SLICE_SPEF]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets follow the built tree only once this is set.
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc [required FLAT_SDC]
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
puts "flat: $top_design with [llength $copies] copies of $slice_cell, parasitics $parasitics, clocks $clocks"
set failed 0
foreach corner {ss ff} {
    set setup_wns [worst_slack -max -corner $corner]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold_wns  [worst_slack -min -corner $corner]
    set hold_tns  [total_negative_slack -min -corner $corner]
    puts [format "FLAT %-6s %-3s %-10s setup_wns %9.1f setup_tns %10.1f hold_wns %9.1f hold_tns %10.1f" \
        $mode $corner $parasitics $setup_wns $setup_tns $hold_wns $hold_tns]
    if {$setup_wns < 0 || $hold_wns < 0} {
        set failed 1
    }
}

# ----------------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------------
# Sign-off counts the registers of one level only. Here every flip-flop of
# the top and of each slice copy counts, memories left out. The latency is
# the late rising arrival at the clock pin, derates included.
proc late_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return $late
    }
    return ""
}

set groups [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[string match fake* [get_property $cell ref_name]]} {
            continue
        }
        set name [get_full_name $cell]
        set level [expr {[string first / $name] < 0 ? "top" : [lindex [split $name /] 0]}]
        dict lappend groups "$clock_name $level" $pin
        dict lappend groups "$clock_name all" $pin
    }
}

foreach corner {ss ff} {
    foreach group [lsort [dict keys $groups]] {
        set arrivals {}
        foreach pin [dict get $groups $group] {
            set arrival [late_arrival $pin $corner]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals] == 0} {
            continue
        }
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lassign $group clock_name level
        puts [format "FLAT_CLOCK %-6s %-3s %-8s %-8s registers %6d min %7.1f max %7.1f mean %7.1f skew %6.1f" \
            $mode $corner $clock_name $level [llength $arrivals] $low $high $mean [expr {$high - $low}]]
    }
}

foreach {corner delay} {ss max ff min} {
    report_checks -corner $corner -path_delay $delay -group_path_count 3 -digits 1
}

if {$failed} {
    exit 1
}
