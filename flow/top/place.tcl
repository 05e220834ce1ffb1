# ============================================================================
# place.tcl : chiffonier_mle placement
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common place.tcl]

set has_timing [load_stage 3_pdn]

# ----------------------------------------------------------------------------
# Centre channel
# ----------------------------------------------------------------------------
# Every slice pin and all the traffic between the bands run through the
# centre channel, and horizontal tracks exist nowhere else over the slices.
# Left open, the placer packed 57% of the channel with cells and global
# routing overflowed it at up to 263%. A soft blockage keeps global
# placement out, while legalization and repair may still put buffers there.
set south_top    0
set north_bottom [[[block] getDieArea] yMax]
set west_edge    [[[block] getDieArea] xMax]
set east_edge    0
foreach slice [insts_of_master mle_slice] {
    set box [$slice getBBox]
    if {[$box yMin] < [[[block] getCoreArea] yMin] + [dbu 1.0]} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set east_edge [expr {max($east_edge, [$box xMax])}]
}
set channel [odb::dbBlockage_create [block] $west_edge $south_top $east_edge $north_bottom]
$channel setSoft
puts [format "channel blockage %.2f %.2f %.2f %.2f um" \
    [um $west_edge] [um $south_top] [um $east_edge] [um $north_bottom]]

# Signals route up to M7. M8 and M9 are left to the supply.
place_cells M2-M7 M4-M7 $has_timing
