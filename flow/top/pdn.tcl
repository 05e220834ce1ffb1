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
# pins do, which leaves M7 to signals.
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
# Slice supply pins are M6 straps. M8 runs parallel to them and cannot
# reach both mirrored rows, so M9 drops onto them wherever it crosses.
define_pdn_grid -name slices -macro -cells mle_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch $stack_pitch -max_columns $stack_columns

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
