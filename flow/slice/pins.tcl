# ============================================================================
# pins.tcl : mle_slice pins on the channel edge
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]

set has_timing [load_stage 1_floorplan]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin is on the south edge, which faces the top's centre channel, and
# the placer orders them by wire length, so that each lane's witness pins
# come to lie under its own banks. Pins packed into 20 um windows under the
# channels left the top's channel at 263% of its horizontal tracks where
# wires turned into them, so the pins keep 0.48 um (ten M5 tracks) apart,
# which spreads them over most of the edge.
set die_width [um [[[block] getDieArea] dx]]
set_io_pin_constraint -pin_names [bterms_with_prefix ""] \
    -region [format "bottom:%.3f-%.3f" 1.0 [expr {$die_width - 1.0}]]

place_pins \
    -hor_layers M4 \
    -ver_layers M5 \
    -min_distance 0.48

report_stage 2_pins $has_timing
save_stage 2_pins
