# ============================================================================
# place.tcl : chiffonier_mle placement
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common place.tcl]

set has_timing [load_stage 3_pdn]

# ----------------------------------------------------------------------------
# Centre channel
# ----------------------------------------------------------------------------
# Every slice pin and all the traffic between the bands run through the
# centre channel, and horizontal tracks exist nowhere else over the slices.
# Left open, the placer packed 57% of the channel with cells and global
# routing overflowed it at up to 263%. A soft blockage keeps global
# placement out, while legalization and repair may still put buffers there.
set south_top    0
set north_bottom [[[block] getDieArea] yMax]
set west_edge    [[[block] getDieArea] xMax]
set east_edge    0
foreach slice [insts_of_master mle_slice] {
    set box [$slice getBBox]
    if {[$box yMin] < [[[block] getCoreArea] yMin] + [dbu 1.0]} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set east_edge [expr {max($east_edge, [$box xMax])}]
}
set channel [odb::dbBlockage_create [block] $west_edge $south_top $east_edge $north_bottom]
$channel setSoft
puts [format "channel blockage %.2f %.2f %.2f %.2f um" \
    [um $west_edge] [um $south_top] [um $east_edge] [um $north_bottom]]

# ----------------------------------------------------------------------------
# Interface fences
# ----------------------------------------------------------------------------
# The first register of every core input and the last of every core output
# stand in a strip along the port's edge, so that a port path keeps its
# length wherever the interior logic goes. Scan and ring ports are left out.
source [file join $flow_dir common interfaces.tcl]
if {!$has_timing} {
    error "interface fences are found by timing and need the constraints"
}

# A strip is filled to half with registers, because the hold buffers that
# repair puts on the port paths join the group and took it to 60%.
set fence_edges   {wit west cmd west res east}
set fence_density 0.50
set fence_margin  2.0
set pin_gap       10.0
set row_height    0.27
set site_width    0.054

# Registers by interface. A register that serves two interfaces belongs to
# neither, and a strip spans only the pins of ports that reach a member.
set owners [dict create]
set unused {}
foreach {interface edge} $fence_edges {
    foreach port [get_ports ${interface}_*] {
        set registers [port_registers $port]
        if {[llength $registers] == 0} {
            lappend unused [get_full_name $port]
        }
        foreach register $registers {
            dict set owners $register $interface [get_full_name $port] 1
        }
    }
}
puts "ports that reach no register: [lsort -dictionary $unused]"

set members [dict create]
set fenced_ports [dict create]
dict for {register interfaces} $owners {
    if {[dict size $interfaces] > 1} {
        puts "$register serves [join [dict keys $interfaces] { and }], left to the placer"
        continue
    }
    dict for {interface ports} $interfaces {
        dict lappend members $interface $register
        foreach port [dict keys $ports] {
            dict set fenced_ports $interface $port 1
        }
    }
}

# Pin clusters along each edge
set clusters {}
foreach {interface edge} $fence_edges {
    set positions {}
    foreach name [dict keys [dict get $fenced_ports $interface]] {
        lassign [[[block] findBTerm $name] getFirstPinLocation] found x y
        lappend positions [um $y]
    }
    set positions [lsort -real $positions]
    set start 0
    for {set index 1} {$index <= [llength $positions]} {incr index} {
        set last [lindex $positions [expr {$index - 1}]]
        if {$index == [llength $positions] || [lindex $positions $index] - $last > $pin_gap} {
            lappend clusters [list $interface $edge [lindex $positions $start] $last [expr {$index - $start}]]
            set start $index
        }
    }
}

# Where clusters of two interfaces meet on an edge, the one with fewer pins
# takes a strip right behind the other's, so that its registers stay
# beside their own pins.
set core_low  [um [[[block] getCoreArea] yMin]]
set core_high [um [[[block] getCoreArea] yMax]]
set spans [dict create]
foreach cluster $clusters {
    lassign $cluster interface edge low high count
    set behind ""
    foreach other $clusters {
        lassign $other other_interface other_edge other_low other_high other_count
        if {$other_interface ne $interface && $other_edge eq $edge && $other_count > $count
            && $other_low < $high + 2 * $fence_margin && $low < $other_high + 2 * $fence_margin} {
            puts [format "%s pins at %.2f-%.2f um stand behind %s pins at %.2f-%.2f um" \
                $interface $low $high $other_interface $other_low $other_high]
            set behind $other_interface
        }
    }
    set bottom [expr {max($core_low, $core_low + [snap_down [expr {$low - $fence_margin - $core_low}] $row_height])}]
    set top    [expr {min($core_high, $core_low + [snap_up [expr {$high + $fence_margin - $core_low}] $row_height])}]
    dict lappend spans $interface [list $bottom $top $behind]
}

# Depth
# The register area at the fence density over the length of all strips of
# an interface sets the depth, in whole columns of its widest register.
# Every row starts and ends with a tap cell at the core edge.
set tap_width [um [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]]
set depths [dict create]
foreach {interface edge} $fence_edges {
    set area 0.0
    set widest 0.0
    foreach register [dict get $members $interface] {
        set master [[[block] findInst $register] getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        set widest [expr {max($widest, [um [$master getWidth]])}]
    }
    set length 0.0
    foreach span [dict get $spans $interface] {
        set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
    }
    set columns [expr {int(ceil($area / ($fence_density * $length * $widest) - 1e-9))}]
    set depth [snap_up [expr {$tap_width + $columns * $widest}] $site_width]
    dict set depths $interface $depth
    puts [format "fence_%s: %d registers, %.1f um2, strips %.2f um long, %.3f um deep (%d columns), %.0f%% full" \
        $interface [llength [dict get $members $interface]] $area $length $depth $columns \
        [expr {100.0 * $area / ($length * ($depth - $tap_width))}]]
}

# Strips
proc meets {box bounds} {
    return [expr {[$box xMin] < [$bounds xMax] && [$bounds xMin] < [$box xMax]
                  && [$box yMin] < [$bounds yMax] && [$bounds yMin] < [$box yMax]}]
}

set core [[block] getCoreArea]
foreach {interface edge} $fence_edges {
    set region [odb::dbRegion_create [block] fence_$interface]
    $region setRegionType EXCLUSIVE
    foreach span [dict get $spans $interface] {
        lassign $span bottom top behind
        set offset [expr {$behind eq "" ? 0.0 : [dict get $depths $behind]}]
        set depth [dict get $depths $interface]
        if {$edge eq "west"} {
            set left  [expr {[um [$core xMin]] + $offset}]
            set right [expr {$left + $depth}]
        } else {
            set right [expr {[um [$core xMax]] - $offset}]
            set left  [expr {$right - $depth}]
        }
        set box [odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]]
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] isBlock] && [meets $box [$inst getBBox]]} {
                error "fence_$interface strip at $bottom-$top um meets [$inst getName]"
            }
        }
        foreach blockage [[block] getBlockages] {
            if {![$blockage isSoft] && [meets $box [$blockage getBBox]]} {
                error "fence_$interface strip at $bottom-$top um meets the keep-out"
            }
        }
        puts [format "fence_%s strip %.3f %.3f %.3f %.3f um" $interface $left $bottom $right $top]
    }
    set group [odb::dbGroup_create $region fence_$interface]
    foreach register [dict get $members $interface] {
        $group addInst [[block] findInst $register]
    }
}

# Long nets in the centre channel extract up to 30% more capacitance than
# the estimate, and the top repairs no slew after global routing, so the
# slew repair at placement keeps a fifth of each limit in hand. A 196 um
# net along the channel reached 358 ps against 320 ps without it.
set place_slew_margin 20

# Signals route up to M7. M8 and M9 are left to the supply.
place_cells M2-M7 M4-M7 $has_timing
