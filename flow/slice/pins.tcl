# ============================================================================
# pins.tcl : mle_slice pins on the channel edge
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]

set has_timing [load_stage 1_floorplan]

# ----------------------------------------------------------------------------
# Channels of the bank row
# ----------------------------------------------------------------------------
# The three channels between bank pairs are found from the placed banks, in
# x order. The first serves lane 0, the last lane 1 and the middle one the
# controls and outputs that both lanes share.
set edges {}
foreach bank [insts_of_master fakeram7_256x32] {
    set box [$bank getBBox]
    lappend edges [list [um [$box xMin]] [um [$box xMax]]]
}
set edges [lsort -real -index 0 $edges]

set channels {}
for {set i 1} {$i < [llength $edges]} {incr i} {
    set left  [lindex $edges [expr {$i - 1}] 1]
    set right [lindex $edges $i 0]
    if {$right - $left > 1.0} {
        lappend channels [expr {($left + $right) / 2.0}]
    }
}
if {[llength $channels] != 3} {
    error "expected 3 channels between bank pairs, found [llength $channels]"
}
lassign $channels lane0_x shared_x lane1_x

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------
# Every pin is on the south edge, which faces the top's centre channel. The
# witness half of each lane is centred under that lane's channel.
set die_width [um [[[block] getDieArea] dx]]
set span 10.0

proc south_region {centre span} {
    set low  [expr {max(0.0, $centre - $span)}]
    set high [expr {min($::die_width, $centre + $span)}]
    return [format "bottom:%.3f-%.3f" $low $high]
}

set lane0_pins {}
set lane1_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend lane0_pins "wit_data\[$bit\]"
    lappend lane1_pins "wit_data\[[expr {$bit + 32}]\]"
}
set shared_pins {}
foreach name [bterms_with_prefix ""] {
    if {[lsearch -exact $lane0_pins $name] < 0 && [lsearch -exact $lane1_pins $name] < 0} {
        lappend shared_pins $name
    }
}

set_io_pin_constraint -pin_names $lane0_pins  -region [south_region $lane0_x $span]
set_io_pin_constraint -pin_names $lane1_pins  -region [south_region $lane1_x $span]
set_io_pin_constraint -pin_names $shared_pins -region [south_region $shared_x $span]

place_pins \
    -hor_layers M4 \
    -ver_layers M5 \
    -min_distance 2 \
    -min_distance_in_tracks

report_stage 2_pins $has_timing
save_stage 2_pins
