# ============================================================================
# floorplan.tcl : chiffonier_mle outline, slice array, bands and keep-out
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]

read_libraries
read_verilog [env_required NETLIST]
link_design chiffonier_mle
set_wire_values
set has_timing [read_constraints]

# Scan flops replace the plain ones before the outline is sized, so that
# their area counts in the utilization.
source [file join $flow_dir scan swap.tcl]

# ----------------------------------------------------------------------------
# Slice array
# ----------------------------------------------------------------------------
# Slices are placed on a 0.432 um grid in x (site and M5 track) so that
# their pins stay on the top's tracks, and on the row grid in y.
set slices [insts_of_master mle_slice]
if {[llength $slices] != 4} {
    error "expected 4 mle_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

set x_grid       0.432
set row_height   0.27
set core_margin  1.08
set max_channel  12.0
set channel_x    [snap_down $max_channel $x_grid]
set channel_y    [snap_down $max_channel $row_height]
set array_width  [expr {2 * $slice_width + $channel_x}]
set array_height [expr {2 * $slice_height + $channel_y}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is fixed at the RTL freeze (specification, floorplan): the
# array filled the height of the core, and the die is 1.4 times as wide as
# it is tall, from the frozen slice of 83.808 x 103.680 um. A derivative
# level names its own frozen slice and die (SLICE_WIDTH, SLICE_HEIGHT,
# DIE_WIDTH, DIE_HEIGHT), derived by the same rule.
set die_height    [env_or DIE_HEIGHT 221.400]
set die_width     [env_or DIE_WIDTH 310.176]
set frozen_width  [env_or SLICE_WIDTH 83.808]
set frozen_height [env_or SLICE_HEIGHT 103.680]
if {abs($slice_width - $frozen_width) > 0.001 || abs($slice_height - $frozen_height) > 0.001} {
    error [format "slice is %.3f x %.3f um, the frozen outline holds %.3f x %.3f um" \
        $slice_width $slice_height $frozen_width $frozen_height]
}
if {$array_height + 2 * $core_margin > $die_height} {
    error "the slice array does not fit the frozen outline"
}
set die_area   [expr {$die_width * $die_height}]
set band_total [expr {$die_width - $array_width}]

# ----------------------------------------------------------------------------
# Bands and keep-out
# ----------------------------------------------------------------------------
# The keep-out spans the east band from the northeast corner down. Its
# bottom must clear the centre channel by half a high-table bank, because
# the slice sums leave the channel eastward into the band below it. That
# sets the least east band, and the west band takes the rest up to 51 um.
set bank_height  [um [[[ord::get_db] findMaster fakeram7_256x32] getHeight]]
set channel_mid  [expr {$core_margin + $slice_height + $channel_y / 2.0}]
set keepout_room [expr {$die_height - $channel_mid - $channel_y / 2.0 - $bank_height / 2.0 - 2 * $core_margin}]
set east_least   [expr {0.1 * $die_area / $keepout_room}]
set west_band    [snap_down [expr {min(51.0, $band_total - $east_least)}] $x_grid]
set east_band    [expr {$band_total - $west_band}]
if {$east_band < $east_least} {
    error [format "east band %.1f um is below the %.1f um the keep-out needs" $east_band $east_least]
}

set keepout_x0 [expr {$west_band + $array_width}]
set keepout_height [snap_up [expr {0.1 * $die_area / $east_band}] $row_height]
set keepout_y0 [expr {$die_height - $keepout_height}]

puts [format "die %.3f x %.3f um, west band %.3f um, east band %.3f um, channels %.3f x %.3f um" \
    $die_width $die_height $west_band $east_band $channel_x $channel_y]
puts [format "keep-out %.3f x %.3f um = %.1f um2 (die / 10 = %.1f um2)" \
    $east_band $keepout_height [expr {$east_band * $keepout_height}] [expr {0.1 * $die_area}]]

initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# u_slice0 and u_slice1 form the north row in R0 with pins south. The south
# row is mirrored (MX), so every slice pin faces the centre channel.
set west_x  $west_band
set east_x  [expr {$west_band + $slice_width + $channel_x}]
set south_y $core_margin
set north_y [expr {$core_margin + $slice_height + $channel_y}]

set slots [list \
    [list $west_x $north_y R0] [list $east_x $north_y R0] \
    [list $west_x $south_y MX] [list $east_x $south_y MX]]
foreach slice $slices slot $slots {
    lassign $slot x y orient
    place_macro -macro_name [$slice getName] -location [list $x $y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Skid buffer
# ----------------------------------------------------------------------------
# The four FIFO macros stand in one column in the west band, R0 so that
# their pins face the witness port, two above and two below the channel
# line, which keeps the channel's own rows free for the distribution
# registers. The column sits 60% across the band, leaving the wider strip
# to the port and FIFO control.
set fifos [insts_of_master fakeregfile_64x64]
set fifo_master [[lindex $fifos 0] getMaster]
set fifo_width  [um [$fifo_master getWidth]]
set fifo_height [um [$fifo_master getHeight]]
set fifo_gap    2.16
set fifo_x      [snap_down [expr {0.6 * ($west_band - $fifo_width)}] $x_grid]
set above_y     [snap_up [expr {$channel_mid + $channel_y / 2.0}] $fifo_gap]
set below_y     [snap_down [expr {$channel_mid - $channel_y / 2.0 - $fifo_height}] $fifo_gap]

set fifo_slots [list \
    [expr {$above_y + $fifo_height + $fifo_gap}] $above_y \
    $below_y [expr {$below_y - $fifo_height - $fifo_gap}]]
foreach fifo $fifos y $fifo_slots {
    place_macro -macro_name [$fifo getName] -location [list $fifo_x $y] -orientation R0
}

# ----------------------------------------------------------------------------
# High-table banks
# ----------------------------------------------------------------------------
# The two eqH banks stand one above the other in the middle of the east
# band, pins west toward the reduction tree and multiplier, centred on the
# channel line but kept a bank gap below the keep-out.
set banks [insts_of_master fakeram7_256x32]
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_gap   2.16
set bank_x     [snap_down [expr {$keepout_x0 + 0.5 * ($east_band - $bank_width)}] $x_grid]
set stack_top  [expr {min($channel_mid + $bank_height + $bank_gap / 2.0, $keepout_y0 - $bank_gap)}]
set top_y      [snap_down [expr {$stack_top - $bank_height}] $bank_gap]
set bank_slots [list $top_y [expr {$top_y - $bank_height - $bank_gap}]]
foreach bank $banks y $bank_slots {
    place_macro -macro_name [$bank getName] -location [list $bank_x $y] -orientation R0
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The corner is reserved for the chip's process and thermal monitor. It
# takes a hard placement blockage and routing obstructions on M1 to M7, and
# only the M8 and M9 supply straps cross it.
set keepout [list $keepout_x0 $keepout_y0 $die_width $die_height]
lassign $keepout x0 y0 x1 y1
set blockage [odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    odb::dbObstruction_create [block] $tech_layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# Rows under the keep-out, and within a halo below it, are shortened by
# hand, because row cutting only looks at macros. Otherwise rails and taps
# would be drawn inside it.
set row_end [dbu [expr {$x0 - 0.54}]]
set row_top [dbu [expr {$y0 - 1.08}]]
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_top || [$box xMax] <= $row_end} {
        continue
    }
    set site [$row getSite]
    lassign [$row getOrigin] origin_x origin_y
    set sites [expr {($row_end - $origin_x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create [block] $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   0.54 \
    -halo_width_y   1.08

report_stage 1_floorplan $has_timing
save_stage 1_floorplan
