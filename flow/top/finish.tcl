# ============================================================================
# finish.tcl : chiffonier_mle fill and final views
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common cts.tcl]
source [file join [file dirname [info script]] .. common finish.tcl]

load_stage_corners 6_route
constrain_after_tree
finish_design
