# ============================================================================
# rc_paths.tcl : worst setup paths, extracted against estimated
# ============================================================================
source [file join [file dirname [info script]] .. flow common setup.tcl]

read_libraries
read_db [env_required IN_ODB]
set_wire_values
set rc_table [env_or RC_TABLE ""]
if {$rc_table ne ""} {
    source $rc_table
}
set ::clock_tree_built 1
read_sdc [env_required SDC]
set_propagated_clock [all_clocks]

set path_count [env_or PATH_COUNT 1000]
set estimate_spef [file join $out_dir estimated.spef]
estimate_parasitics -global_routing -spef_file $estimate_spef

# ----------------------------------------------------------------------------
# Paths under extraction
# ----------------------------------------------------------------------------
# A path counts from the clock edge, so the launch tree is part of it. A
# path from a port starts after its input delay, which no wire changes.
proc path_delay {path_end} {
    set points [get_property $path_end points]
    set first [lindex $points 0]
    set delay [get_property $path_end arrival]
    if {[get_property [get_property $first pin] is_port]} {
        set delay [expr {$delay - [get_property $first arrival]}]
    }
    return $delay
}

read_spef [env_required EXTRACTED_SPEF]

set ends [find_timing_paths -path_delay max -group_count $path_count -endpoint_count 1 -sort_by_slack]
set ranked {}
foreach path_end $ends {
    lappend ranked [list [get_property $path_end slack] $path_end]
}
set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]]

set paths {}
foreach entry $ranked {
    lassign $entry slack path_end
    set pins [lmap point [get_property $path_end points] { get_property $point pin }]
    lappend paths [list $pins $slack [path_delay $path_end]]
}

# ----------------------------------------------------------------------------
# Same paths under the estimate
# ----------------------------------------------------------------------------
read_spef $estimate_spef

set table [open [file join $out_dir paths.tsv] w]
puts $table "startpoint\tendpoint\textracted_ps\testimated_ps\textracted_slack_ps\testimated_slack_ps"
foreach path $paths {
    lassign $path pins slack delay
    set through {}
    foreach pin [lrange $pins 1 end-1] {
        lappend through -through $pin
    }
    set found [find_timing_paths -path_delay max -from [lindex $pins 0] {*}$through -to [lindex $pins end]]
    set start [get_full_name [lindex $pins 0]]
    set end [get_full_name [lindex $pins end]]
    if {[llength $found] == 0} {
        puts $table "$start\t$end\t$delay\t\t$slack\t"
        continue
    }
    set again [lindex $found 0]
    puts $table "$start\t$end\t$delay\t[path_delay $again]\t$slack\t[get_property $again slack]"
}
close $table
puts "paths: [llength $paths] written to [file join $out_dir paths.tsv]"
