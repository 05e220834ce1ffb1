# ============================================================================
# bank_paths.tcl : bank paths and congestion of a placed slice
# ============================================================================
source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join $flow_dir common cts.tcl]
source [file join $flow_dir slice routing.tcl]

set has_timing [load_stage 4_place]
if {!$has_timing} {
    error "bank paths need the constraints"
}
apply_clock_gate_latency
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Worst paths by bank
# ----------------------------------------------------------------------------
# Slack at the bank's inputs (address, data, enables) and from its read
# data, with the bank's place and pin side
set worst [sta::worst_slack -max]
puts [format "bank paths: worst setup slack %.1f ps" $worst]
foreach bank [insts_of_master fakeram7_256x32] {
    set name [$bank getName]
    lassign [$bank getLocation] x y
    set inputs  [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/*" -filter "direction == input"]
    set outputs [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/*" -filter "direction == output"]
    puts [format "bank %-20s at %7.3f %7.3f %-2s" $name [um $x] [um $y] [$bank getOrient]]
    foreach direction {to from} pins [list $inputs $outputs] {
        set paths [find_timing_paths -path_delay max -group_path_count 1 \
            {*}[expr {$direction eq "to" ? [list -to $pins] : [list -through $pins]}]]
        if {[llength $paths] == 0} {
            error "no path $direction bank $name"
        }
        set path [lindex $paths 0]
        puts [format "  %-4s slack %7.1f ps  %s -> %s" $direction \
            [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M6 -clock M4-M6
set_route_adjustments M2-M6
global_route -allow_congestion -verbose -congestion_report_file [file join $out_dir bank_paths_congestion.rpt]
