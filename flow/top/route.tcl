# ============================================================================
# route.tcl : chiffonier_mle routing on M2 to M7
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common cts.tcl]
source [file join [file dirname [info script]] .. common route.tcl]
source [file join [file dirname [info script]] routing.tcl]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set route_hold_margin    10
set route_least_slack    -30

# repair_design is left out at the top. After global routing it found no
# slew, load or fanout miss, yet buffered 6,470 nets into or over the slices
# to sharpen their edges against crosstalk, which no limit asks for.
set route_repair_design  0

load_stage_corners 5_cts
constrain_after_tree
route_design M2-M7 M4-M7
