# ============================================================================
# pdn.tcl : chiffonier_mle power grid and bump feed points
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]

set has_timing [load_stage 2_pins]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump grid
# ----------------------------------------------------------------------------
# Each rail has a bump every 30 um in both directions, VSS half a pitch from
# VDD. The grid is placed by the channels: the VDD column lies a quarter
# pitch west of the vertical channel's centre line and the VSS column a
# quarter pitch east, so that M9 of both rails crosses that channel. In y
# the centre channel is treated alike, so the two slice rows see the same
# bump pattern, mirrored as the rows are.
set bump_pitch 30.0
set slices [insts_of_master mle_slice]
set slice_boxes [lmap slice $slices {$slice getBBox}]
set west_edge  [um [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMax}]]]
set east_edge  [um [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMin}]]]
set south_edge [um [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMax}]]]
set north_edge [um [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMin}]]]
set channel_x  [expr {($west_edge + $east_edge) / 2.0}]
set channel_y  [expr {($south_edge + $north_edge) / 2.0}]

proc bump_phase {centre shift pitch} {
    set position [expr {$centre + $shift}]
    return [expr {$position - floor($position / $pitch) * $pitch}]
}

set quarter [expr {$bump_pitch / 4.0}]
set bump_x [dict create \
    VDD [bump_phase $channel_x -$quarter $bump_pitch] \
    VSS [bump_phase $channel_x  $quarter $bump_pitch]]
set bump_y [dict create \
    VDD [bump_phase $channel_y -$quarter $bump_pitch] \
    VSS [bump_phase $channel_y  $quarter $bump_pitch]]
puts [format "bump columns from %.3f (VDD) and %.3f (VSS) um, rows from %.3f (VDD) and %.3f (VSS) um" \
    [dict get $bump_x VDD] [dict get $bump_x VSS] [dict get $bump_y VDD] [dict get $bump_y VSS]]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Cells and macros in the bands and channels use the slice's own M5 and M6
# pattern. M6 joins M9 through stacked vias where they cross, as the slice
# pins do, which leaves M7 to signals outside the slices.
set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 0.540

# Three M9 straps of a rail lie under each of its 10 um pads, 4 um apart,
# so the pad covers no other net. pdngen dropped straps 1.9 um from a
# neighbour and kept them at 2.4 um, which leaves no room for a fourth one
# between the pads. M8 has two straps of each rail per pitch, one through
# each bump row and one 7.5 um above it.
set strap_width 1.6
set m9_straps {-4.0 0.0 4.0}
set m8_straps {0.0 7.5}
foreach net {VDD VSS} {
    foreach shift $m9_straps {
        set offset [bump_phase [expr {[dict get $bump_x $net] - $core_x0}] $shift $bump_pitch]
        add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width \
            -pitch $bump_pitch -offset $offset
    }
    foreach shift $m8_straps {
        set offset [bump_phase [expr {[dict get $bump_y $net] - $core_y0}] $shift $bump_pitch]
        add_pdn_stripe -grid core -layer M8 -nets $net -width $strap_width \
            -pitch $bump_pitch -offset $offset
    }
}

# The deck wants 45 nm between V6 cuts, where the default array leaves 34,
# and M7 no wider than 0.64 um. The M6 to M9 stacks therefore take a
# 0.34 um cut pitch across M7 and at most two columns, which keeps their M7
# pads at 0.628 um under the wider M9 straps.
set stack_pitch   {0.34 0.114}
set stack_columns 2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $stack_pitch -max_columns $stack_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Slice supply pins are M6 straps, and M9 drops onto them wherever it
# crosses. Sign-off draws a slice's current at its centre line, where one
# rail has an M9 strap 0.76 um away and the other none within 6 um. That
# rail gets an M7 spine on the centre line, joined to its M6 pins, and M8
# straps over the slice carry the current across to the M9 straps.
proc nearest_m9_strap {net x} {
    set best {}
    foreach shift $::m9_straps {
        set phase [bump_phase [dict get $::bump_x $net] $shift $::bump_pitch]
        set strap [expr {$phase + round(($x - $phase) / $::bump_pitch) * $::bump_pitch}]
        if {$best eq {} || abs($strap - $x) < abs($best - $x)} {
            set best $strap
        }
    }
    return $best
}

# Pins of a net as {low high} from the slice's bottom edge, lowest first
proc pin_spans {slice net} {
    set master [$slice getMaster]
    set height [um [$master getHeight]]
    set spans {}
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            set low  [um [$box yMin]]
            set high [um [$box yMax]]
            if {[$slice getOrient] eq "MX"} {
                lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
            }
            lappend spans [list $low $high]
        }
    }
    return [lsort -real -index 0 $spans]
}

set slice_width [um [[[lindex $slices 0] getMaster] getWidth]]
set spine_width 0.544

# pdngen drops the lower vias of a stack when another net comes near its
# full 1.6 um footprint, not only its 0.63 um M7 pad, so the spine keeps
# clear of the whole M9 strap of the other rail.
set spine_clearance [expr {$strap_width / 2.0 + $spine_width / 2.0 + 0.1}]

foreach slice $slices {
    set name   [$slice getName]
    set left   [um [[$slice getBBox] xMin]]
    set centre [expr {$left + $slice_width / 2.0}]

    set near_net VDD
    set far_net  VSS
    if {abs([nearest_m9_strap VDD $centre] - $centre) > abs([nearest_m9_strap VSS $centre] - $centre)} {
        lassign {VSS VDD} near_net far_net
    }
    set near_strap [nearest_m9_strap $near_net $centre]
    set spine_x $centre
    if {abs($spine_x - $near_strap) < $spine_clearance} {
        set side [expr {$centre >= $near_strap ? 1 : -1}]
        set spine_x [expr {$near_strap + $side * $spine_clearance}]
    }

    # The M8 straps lie midway between pin pairs, clear of the stack pads.
    # Mirrored slices have their pairs elsewhere, hence a grid per slice.
    set vdd_pins [pin_spans $slice VDD]
    lassign [lindex $vdd_pins 0] vdd_low vdd_high
    lassign [lindex [pin_spans $slice VSS] 0] vss_low vss_high
    set pin_pitch [expr {[lindex $vdd_pins 1 0] - $vdd_low}]
    set pair_low  [expr {min($vdd_low, $vss_low)}]
    set pair_high [expr {max($vdd_high, $vss_high)}]
    set band [expr {($pair_high + $pair_low + $pin_pitch) / 2.0}]
    puts [format "%s: %s spine at %.3f um, M8 from %.3f um above the slice" $name $far_net $spine_x $band]

    define_pdn_grid -name $name -macro -instances "^${name}\$" -voltage_domains CORE
    add_pdn_stripe -grid $name -layer M7 -nets $far_net -width $spine_width \
        -pitch $slice_width -offset [expr {$spine_x - $left}] -number_of_straps 1
    add_pdn_stripe -grid $name -layer M8 -width $strap_width \
        -spacing [expr {$pin_pitch - $strap_width}] -pitch [expr {2 * $pin_pitch}] \
        -offset $band -starts_with POWER
    add_pdn_connect -grid $name -layers {M6 M9} -cut_pitch $stack_pitch -max_columns $stack_columns
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch $stack_pitch -max_columns $stack_columns
    add_pdn_connect -grid $name -layers {M7 M8} -cut_pitch $stack_pitch -max_columns $stack_columns
    add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Four M5 straps of each net cross every bank and FIFO macro, as in the
# slice, on top of the band's own pattern.
set macro_width [um [[[ord::get_db] findMaster fakeram7_256x32] getWidth]]
define_pdn_grid -name memories -macro -cells {fakeram7_256x32 fakeregfile_64x64} \
    -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 \
    -pitch [expr {$macro_width / 4.0}] -offset 0.400
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# Sign-off feeds each rail at its bumps. Every bump whose pad lies inside
# the die gives nine points, on the three M9 straps under the pad, at its
# centre row and 4 um above and below it.
set die [[block] getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set sources [open [file join $out_dir power_sources.toml] w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points {}
    set bumps 0
    for {set x [dict get $bump_x $net]} {$x + 5.0 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        if {$x - 5.0 < 0} {
            continue
        }
        for {set y [dict get $bump_y $net]} {$y + 5.0 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            if {$y - 5.0 < 0} {
                continue
            }
            incr bumps
            foreach dx {-4.0 0.0 4.0} {
                foreach dy {-4.0 0.0 4.0} {
                    lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $dx}] [expr {$y + $dy}]]
                }
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "bumps on $net: $bumps, feed points: [llength $points]"
}
close $sources

report_stage 3_pdn $has_timing
save_stage 3_pdn
