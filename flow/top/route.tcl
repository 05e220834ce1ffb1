# ============================================================================
# route.tcl : chiffonier_mle routing on M2 to M7
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common cts.tcl]
source [file join [file dirname [info script]] .. common route.tcl]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The centre channel is the only place with horizontal tracks between the
# bands, and with the stock 0.25 its east half stayed 5 to 6 tracks a gcell
# over the derated capacity while free tracks were left. The top takes less.
set route_adjustment     0.15

# M7 carries no cell pins and is the only vertical layer over the slices.
# Where the south row's top edge cuts a gcell, M7 alone is left, and the
# general adjustment took that gcell to 4 wires on 3 tracks.
set route_layer_adjustments {M7 0.0}
set route_hold_margin    10
set route_least_slack    -30

# repair_design is left out at the top. After global routing it found no
# slew, load or fanout miss, yet buffered 6,470 nets into or over the slices
# to sharpen their edges against crosstalk, which no limit asks for.
set route_repair_design  0

load_stage_corners 5_cts
constrain_after_tree
route_design M2-M7 M4-M7
