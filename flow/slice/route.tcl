# ============================================================================
# route.tcl : mle_slice routing on M2 to M6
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
set route_repair_design  1

# Long nets are held to their guides' layers as at the top. Without the
# holds the slice's port paths into the bank clock gates read up to 9%
# fast against extraction on one build.
set route_hold_length    30
set route_hold_rounds    20

load_stage_corners 5_cts
constrain_after_tree
route_design M2-M6 M4-M6
