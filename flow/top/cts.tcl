# ============================================================================
# cts.tcl : chiffonier_mle clock trees and repair
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common cts.tcl]
source [file join [file dirname [info script]] routing.tcl]

load_stage_corners 4_place

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The slices' clock pins are balanced by the insertion delay that their
# timing views give, so core_clk reaches the slice registers together with
# the top's own.
set cts_max_slew         50
set cts_max_skew         25
set cts_hold_margin      10

build_clock_tree M2-M7 M4-M7
