# ============================================================================
# place.tcl : mle_slice placement
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common place.tcl]

set has_timing [load_stage 3_pdn]

# M1 carries only cell pins and rails, and the clock keeps off the two
# lowest routing layers to limit its resistance.
place_cells M2-M6 M4-M6 $has_timing
