# ============================================================================
# stage_slack.tcl : setup slack of every endpoint at one stage
# ============================================================================
source [file join [file dirname [info script]] .. flow common setup.tcl]

set design_input [env_required STAGE_INPUT]
set parasitics   [env_required STAGE_PARASITICS]
set clocks       [env_required STAGE_CLOCKS]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Timing needs no cell lists, and OpenROAD refuses set_dont_use before a
# design is linked, so the lists are left out here.
proc apply_cell_lists {} {}

read_libraries
switch -- [file extension $design_input] {
    .odb    { read_db $design_input }
    .def    { read_def $design_input }
    .v      {
        read_verilog $design_input
        link_design [env_required STAGE_TOP]
    }
    default { error "$design_input: expected .odb, .def or .v" }
}
set_wire_values

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets follow the mean register arrival once a tree exists.
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc [env_required SDC]
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
} else {
    apply_clock_gate_latency
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
switch -- $parasitics {
    none           {}
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default        { read_spef $parasitics }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
set table [open [env_required STAGE_SLACK] w]
puts $table "endpoint\tslack_ps"
set count 0
# The router's timer lists endpoints as vertices and OpenROAD's as pins.
foreach endpoint [sta::endpoints] {
    if {[catch {$endpoint pin} pin]} {
        set pin $endpoint
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || abs($slack) > 1e20} {
        continue
    }
    puts $table [format "%s\t%.2f" [get_full_name $pin] $slack]
    incr count
}
close $table

puts [format "stage slack: %d endpoints, worst %.1f ps, parasitics %s, clocks %s" \
    $count [worst_slack -max] $parasitics $clocks]
