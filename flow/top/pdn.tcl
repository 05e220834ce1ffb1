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
# Each rail has a bump every 30 um in both directions, VSS offset from VDD
# by half a pitch. M9 (vertical) and M8 (horizontal) carry two straps of
# each net per pitch, one through every bump column or row of its net and
# one 7.5 um beside it, so that a 10 um pad always lands on its own net.
set bump_pitch  30.0
set bump_offset [dict create VDD 15.0 VSS 0.0]
set strap_width 1.6

set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]

# pdngen measures a strap's offset from the core edge to its centre line
proc strap_offset {position origin pitch} {
    set offset [expr {$position - $origin}]
    return [expr {$offset - floor($offset / $pitch) * $pitch}]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Cells and macros in the bands and channels use the slice's own M5 and M6
# pattern. M6 joins M9 through stacked vias where they cross, as the slice
# pins do, which leaves M7 to signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 0.540

foreach net {VDD VSS} {
    foreach shift {0.0 7.5} {
        set position [expr {[dict get $bump_offset $net] + $shift}]
        add_pdn_stripe -grid core -layer M8 -nets $net -width $strap_width -pitch $bump_pitch \
            -offset [strap_offset $position $core_y0 $bump_pitch]
        add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width -pitch $bump_pitch \
            -offset [strap_offset $position $core_x0 $bump_pitch]
    }
}

# V6 cuts need 45 nm and V8 cuts more than pdngen's default array gives,
# so both stacks take a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Slice supply pins are M6 straps. M8 runs parallel to them and cannot
# reach both mirrored rows, so M9 drops onto them wherever it crosses.
define_pdn_grid -name slices -macro -cells mle_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch 0.114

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
# Sign-off feeds each rail at its bumps. Every bump inside the die gives
# three points on its M9 strap, at the centre and 4 um either side, all
# under its 10 um pad.
set die [[block] getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set sources [open [file join $out_dir power_sources.toml] w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points {}
    set start [dict get $bump_offset $net]
    for {set x $start} {$x + 5.0 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        if {$x - 5.0 < 0} {
            continue
        }
        for {set y $start} {$y + 5.0 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            if {$y - 5.0 < 0} {
                continue
            }
            foreach dy {-4.0 0.0 4.0} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]]
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "bump feed points on $net: [llength $points]"
}
close $sources

report_stage 3_pdn $has_timing
save_stage 3_pdn
