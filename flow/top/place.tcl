# ============================================================================
# place.tcl : chiffonier_mle placement
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common place.tcl]

set has_timing [load_stage 3_pdn]

# Signals route up to M7. M8 and M9 are left to the supply.
place_cells M2-M7 M4-M7 $has_timing
