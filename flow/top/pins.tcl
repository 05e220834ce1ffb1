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

# The south edge is free in three spans: under the west band, under the
# column gap between the slices and under the east band.
set west_band [um [$die xMax]]
set gap_west  [um [$die xMin]]
set gap_east  [um [$die xMax]]
set east_band [um [$die xMin]]
foreach slice [insts_of_master mle_slice] {
    set box [$slice getBBox]
    set west_band [expr {min($west_band, [um [$box xMin]])}]
    set east_band [expr {max($east_band, [um [$box xMax]])}]
}
foreach slice [insts_of_master mle_slice] {
    set box [$slice getBBox]
    if {[um [$box xMin]] > $west_band} {
        set gap_east [expr {min($gap_east, [um [$box xMin]])}]
    } else {
        set gap_west [expr {max($gap_west, [um [$box xMax]])}]
    }
}
set spans [dict create \
    west [list 0.0 [expr {$west_band - 2.0}]] \
    gap  [list [expr {$gap_west + 2.0}] [expr {$gap_east - 2.0}]] \
    east [list [expr {$east_band + 2.0}] [expr {[um [$die xMax]] - 2.0}]]]

# Nearest free span to a point on the edge
proc span_at {x} {
    set best {}
    set best_distance {}
    dict for {name span} $::spans {
        lassign $span low high
        set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0.0)}]
        if {$best eq {} || $distance < $best_distance} {
            lassign [list $name $distance] best best_distance
        }
    }
    return $best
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

# ----------------------------------------------------------------------------
# Scan ports by chain
# ----------------------------------------------------------------------------
# A scan port stands in the free span of the south edge nearest to what its
# chain serves, because scan nets drawn from the west band along the centre
# channel were laid off their guides and missed the estimate. Slice chains
# take the span below their slice's scan pins. The top's core flops are cut
# into three chains from west to east by the ports' order, so chains 16 to
# 18 take the west, gap and east spans. The ring chain, scan_en, scan_mode
# and the ring ports stay in the west band with the ring node.
set chain_span [dict create 16 west 17 gap 18 east 19 west]
foreach slice [insts_of_master mle_slice] {
    regexp {(\d+)$} [$slice getName] -> index
    foreach chain {0 1 2 3} {
        lassign [[$slice findITerm scan_in\[$chain\]] getAvgXY] found x y
        dict set chain_span [expr {4 * $index + $chain}] [span_at [um $x]]
    }
}

set span_pins [dict create west [concat [bterms_with_prefix ring_] [bterms_with_prefix scan_en] \
                                     [bterms_with_prefix scan_mode]]]
dict for {chain span} $chain_span {
    dict lappend span_pins $span scan_in\[$chain\] scan_out\[$chain\]
}
dict for {span names} $span_pins {
    lassign [dict get $spans $span] low high
    puts [format "%s span %.3f-%.3f um: %d ports" $span $low $high [llength $names]]
    set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $low $high]
}

set placed [llength [concat $west_pins $east_pins $south_pins]]
set total  [llength [[block] getBTerms]]
set spanned [llength [concat {*}[dict values $span_pins]]]
if {$placed != $total || $spanned != [llength $south_pins]} {
    error "[expr {$total - $placed}] ports belong to no interface, [expr {[llength $south_pins] - $spanned}] south ports to no span"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# A speed grade drops into the chip floorplan of the released top, so it
# takes every signal pin as that top's final DEF (PIN_FRAME) has it.
set pin_frame [env_or PIN_FRAME ""]
if {$pin_frame eq ""} {
    place_pins \
        -hor_layers M4 \
        -ver_layers M5 \
        -min_distance 2 \
        -min_distance_in_tracks
} else {
    set frame [open $pin_frame]
    set section ""
    set framed 0
    while {[gets $frame line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            continue
        }
        if {[regexp {^(END )?PINS} $line -> end]} {
            set section [expr {$end eq "" ? "pins" : ""}]
            continue
        }
        if {$section ne "pins"} {
            continue
        }
        if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
            set pin [expr {[string match "*SPECIAL*" $line] ? "" : $name}]
        } elseif {$pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
            set shape [list $layer $x0 $y0 $x1 $y1]
        } elseif {$pin ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> x y]} {
            lassign $shape layer x0 y0 x1 y1
            place_pin -pin_name $pin -layer $layer \
                -location [list [expr {($x + ($x0 + $x1) / 2.0) / $units}] [expr {($y + ($y0 + $y1) / 2.0) / $units}]] \
                -pin_size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
            incr framed
            set pin ""
        }
    }
    close $frame
    set signals 0
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    puts "pins from $pin_frame: $framed of $signals signal ports"
    if {$framed != $signals} {
        error "the pin frame places $framed of $signals signal ports"
    }
}

report_stage 2_pins $has_timing
save_stage 2_pins
