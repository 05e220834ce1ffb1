# ============================================================================
# floorplan.tcl : mle_slice outline, bank row and taps
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]

read_libraries
read_verilog [env_required NETLIST]
link_design mle_slice
set_wire_values
set has_timing [read_constraints]

# Scan flops replace the plain ones before the outline is sized, so that
# their area counts in the utilization.
source [file join $flow_dir scan swap.tcl]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is fixed at the RTL freeze (specification, floorplan): the
# core that held the frozen netlist's cells and banks at 54% utilization,
# 1:1.25 wide to tall, its width a multiple of eight sites and its height a
# multiple of 2.16 um (eight rows, 45 M4 tracks), so that a bank row whose
# top lies within a row of the core edge sits on the row grid with its M4
# pins on track. A change of synthesis or repair now shows as a change of
# utilization, never of the outline. A derivative level names its own
# frozen core (CORE_WIDTH, CORE_HEIGHT).
set site_width   0.054
set row_height   0.27
set bank_grid    2.16
set core_margin  1.08
set core_width   [env_or CORE_WIDTH 81.648]
set core_height  [env_or CORE_HEIGHT 101.520]
set die_width    [expr {$core_width + 2 * $core_margin}]
set die_height   [expr {$core_height + 2 * $core_margin}]

lassign [area_by_class] cell_area macro_area
puts [format "cells %.1f um2, banks %.1f um2, core %.3f x %.3f um (%.1f%% used), die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
set banks [insts_of_master fakeram7_256x32]
if {[llength $banks] != 8} {
    error "expected 8 fakeram7_256x32 banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set core_top    [expr {$core_margin + $core_height}]
set arrangement [env_or BANK_ARRANGEMENT row]

if {$arrangement eq "row"} {
    # Banks stand along the north edge in back-to-back pairs, the first four by
    # name (lane 0) to the west. Each bank's pins are on its west edge, so the
    # west bank of a pair is R0 and the east one MY, and every pin edge faces a
    # channel. The free width is shared so that inner channels, which serve two
    # pin edges, are twice as wide as the two end channels, which serve one.
    set share     [expr {($core_width - 8 * $bank_width) / 8.0}]
    set bank_y    [snap_down [expr {$core_top - $bank_height}] $bank_grid]
    set pair_step [expr {2 * $bank_width + 2 * $share}]

    for {set pair 0} {$pair < 4} {incr pair} {
        set x [snap_down [expr {$core_margin + $share + $pair * $pair_step}] $site_width]
        set west [lindex $banks [expr {2 * $pair}]]
        set east [lindex $banks [expr {2 * $pair + 1}]]
        place_macro -macro_name [$west getName] -location [list $x $bank_y] -orientation R0
        place_macro -macro_name [$east getName] -location [list [expr {$x + $bank_width}] $bank_y] -orientation MY
    }

    puts [format "bank row at y %.3f um, end channel %.2f um, inner channel %.2f um" \
        $bank_y $share [expr {2 * $share}]]
} elseif {$arrangement eq "sides"} {
    # Each lane's four banks form a block of two columns and two tiers at
    # its side of the core, lane 0 west. Only the inner column's pins can
    # face the lane. The outer column's pins face either the slice edge
    # (BANK_OUTER_PINS=edge) or the inner column's back across a channel
    # (inner). Bank 4l + 2s + q is lane l, ping-pong side s and parity q;
    # the inner column takes q0 of side A and q1 of side B, so that every
    # side has one inner and one outer bank. The tiers stand at the north
    # edge, which leaves the south strip to the pin escape and port
    # registers.
    set outer_pins  [env_or BANK_OUTER_PINS edge]
    set channel     [snap_up [env_or BANK_CHANNEL 2.0] $site_width]
    set north_y     [snap_down [expr {$core_top - $bank_height}] $bank_grid]
    set south_y     [snap_down [expr {$north_y - $bank_height}] $bank_grid]
    set core_right  [expr {$core_margin + $core_width}]
    set block_width [expr {2 * $bank_width + $channel}]

    if {$outer_pins eq "edge"} {
        # Outer R0 at the west edge channel, inner MY against its back
        set west_outer [list [snap_up [expr {$core_margin + $channel}] $site_width] R0]
        set west_inner [list [expr {[lindex $west_outer 0] + $bank_width}] MY]
        set east_outer [list [snap_down [expr {$core_right - $channel - $bank_width}] $site_width] MY]
        set east_inner [list [expr {[lindex $east_outer 0] - $bank_width}] R0]
    } elseif {$outer_pins eq "inner"} {
        # Outer at the core edge, its pins across a channel from the
        # inner bank's back
        set west_outer [list $core_margin MY]
        set west_inner [list [snap_up [expr {$core_margin + $bank_width + $channel}] $site_width] MY]
        set east_outer [list [snap_down [expr {$core_right - $bank_width}] $site_width] R0]
        set east_inner [list [snap_down [expr {[lindex $east_outer 0] - $channel - $bank_width}] $site_width] R0]
    } else {
        error "BANK_OUTER_PINS must be edge or inner, not $outer_pins"
    }

    set columns [dict create 0 [list $west_inner $west_outer] 1 [list $east_inner $east_outer]]
    foreach lane {0 1} {
        lassign [dict get $columns $lane] inner outer
        set slots [list \
            0 [list {*}$inner $north_y] 1 [list {*}$outer $north_y] \
            2 [list {*}$outer $south_y] 3 [list {*}$inner $south_y]]
        foreach {index slot} $slots {
            lassign $slot x orient y
            set bank [lindex $banks [expr {4 * $lane + $index}]]
            place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient
        }
    }

    puts [format "bank blocks %.2f um wide, tiers at y %.3f and %.3f um, outer pins toward the %s, channel %.3f um, lane gap %.2f um" \
        $block_width $north_y $south_y $outer_pins $channel \
        [expr {[lindex $east_inner 0] - [lindex $west_inner 0] - $bank_width}]]
} else {
    error "BANK_ARRANGEMENT must be row or sides, not $arrangement"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows stop half a micron short of a pin edge, which leaves the inner
# channels rows for the buffers that each bank input needs for hold.
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   0.54 \
    -halo_width_y   1.08

report_stage 1_floorplan $has_timing
save_stage 1_floorplan
