# ============================================================================
# pins.tcl : mle_slice pins on the channel edge
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]

set has_timing [load_stage 1_floorplan]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin is on the south edge, which faces the top's centre channel, and
# the pins keep 0.48 um (ten M5 tracks) apart. Pins packed into 20 um windows
# under the channels left the top's channel at 263% of its horizontal tracks
# where wires turned into them.
#
# The edge is split by where each net goes at the top. Witness, scan and
# reset pins come from the west band and take the west part of the edge.
# Command, sum and status pins belong to the sequencer and reduction tree in
# the east band and take the east part. With the groups mixed along the whole
# edge, the east slices' nets ran the length of the channel's east half and
# overflowed it by 439 tracks. Each part is sized to its share of the pins.
set die_width  [um [[[block] getDieArea] dx]]
set edge_start 1.0
set edge_end   [expr {$die_width - 1.0}]

set west_pins [concat [bterms_with_prefix wit_] [bterms_with_prefix scan_] [bterms_with_prefix rst_n]]
set east_pins [concat [bterms_with_prefix ctl_] [bterms_with_prefix sum_] [bterms_with_prefix sts_]]
set split [expr {$edge_start + ($edge_end - $edge_start) * [llength $west_pins] \
                 / ([llength $west_pins] + [llength $east_pins])}]
set others {}
foreach name [bterms_with_prefix ""] {
    if {$name ni $west_pins && $name ni $east_pins} {
        lappend others $name
    }
}
puts [format "pins: %d west of %.2f um, %d east, %d anywhere (%s)" \
    [llength $west_pins] $split [llength $east_pins] [llength $others] $others]

set_io_pin_constraint -pin_names $west_pins -region [format "bottom:%.3f-%.3f" $edge_start $split]
set_io_pin_constraint -pin_names $east_pins -region [format "bottom:%.3f-%.3f" $split $edge_end]
if {[llength $others] > 0} {
    set_io_pin_constraint -pin_names $others -region [format "bottom:%.3f-%.3f" $edge_start $edge_end]
}

place_pins \
    -hor_layers M4 \
    -ver_layers M5 \
    -min_distance 0.48

report_stage 2_pins $has_timing
save_stage 2_pins
