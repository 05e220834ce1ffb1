# ============================================================================
# cts.tcl : mle_slice clock tree and repair
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common cts.tcl]
source [file join [file dirname [info script]] routing.tcl]

load_stage_corners 4_place

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Skew is bounded so that port registers stay within 30 ps of the mean
# arrival. The hold margin leaves room for the few picoseconds that flat
# timing at the top reads worse than the slice alone.
set cts_max_slew         50
set cts_max_skew         25
set cts_hold_margin      10

build_clock_tree M2-M6 M4-M6
