# ============================================================================
# pins.tcl : chiffonier_mle ports by interface and edge
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]

set has_timing [load_stage 1_floorplan]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The keep-out is the placement blockage that reaches the northeast corner.
# Result ports stay below it on the east edge.
set die [[block] getDieArea]
set keepout_bottom [um [$die yMax]]
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout_bottom [um [$box yMin]]
    }
}

# The south ports stay in the west band, with the ring node and sequencer,
# since the slices leave only the core margin below them.
set west_band [um [$die xMax]]
foreach slice [insts_of_master mle_slice] {
    set west_band [expr {min($west_band, [um [[$slice getBBox] xMin]])}]
}

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# Witness, command and core clock ports come from the memory fabric and
# transcript unit on the west. The result goes east to the sumcheck engine,
# and the ring and scan ports leave south.
set west_pins  [concat [bterms_with_prefix wit_] [bterms_with_prefix cmd_] [bterms_with_prefix core_]]
set east_pins  [bterms_with_prefix res_]
set south_pins [concat [bterms_with_prefix ring_] [bterms_with_prefix scan_]]

set_io_pin_constraint -pin_names $west_pins  -region left:*
set_io_pin_constraint -pin_names $east_pins  -region [format "right:%.3f-%.3f" 0.0 [expr {$keepout_bottom - 2.0}]]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.3f-%.3f" 0.0 [expr {$west_band - 2.0}]]

set placed [llength [concat $west_pins $east_pins $south_pins]]
set total  [llength [[block] getBTerms]]
if {$placed != $total} {
    error "[expr {$total - $placed}] ports belong to no interface"
}

place_pins \
    -hor_layers M4 \
    -ver_layers M5 \
    -min_distance 2 \
    -min_distance_in_tracks

report_stage 2_pins $has_timing
save_stage 2_pins
