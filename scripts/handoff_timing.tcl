# ============================================================================
# handoff_timing.tcl : one mode and corner from the hand-off views
# ============================================================================

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# Views
foreach lib [required VIEW_LIBS] {
    read_liberty $lib
}
read_verilog [required VIEW_NETLIST]
link_design [required VIEW_DESIGN]

# The SPEF is read before the constraints, as sign-off does.
read_spef [required VIEW_SPEF]
read_sdc [required VIEW_SDC]

# Slack
report_checks -path_delay max -format end -digits 3
report_checks -path_delay min -format end -digits 3
puts [format "VIEW_TIMING setup_wns %.3f hold_wns %.3f" [worst_slack -max] [worst_slack -min]]
