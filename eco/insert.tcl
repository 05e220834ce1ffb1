# ============================================================================
# insert.tcl : cells of the stale-challenge change into the routed top
# ============================================================================
source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] sites.tcl]

read_corner_libraries {slow fast}
read_db [env_required BASE_ODB]
set_wire_values
read_constraints
source [env_required PATCH_TCL]

set block [block]
set chain_file_in  [env_required BASE_CHAINS]
set chain_file_out [file join $out_dir scan_chains.txt]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [center [$iterm getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc distance_to {net x y} {
    set best -1
    foreach point [net_points $net] {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Nets that carry a signal or its complement behind buffers and inverters,
# as {net inverted leaf}. A leaf drives no further buffer or inverter.
proc signal_tree {root} {
    set found {}
    set queue [list [list $root 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inverted
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master] && [$inst getName] ni $::eco_cell_names} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    set leaf 0
                    lappend queue [list $out [expr {$inverted ^ [string match INV* $master]}]]
                }
            }
        }
        lappend found [list $net $inverted $leaf]
    }
    return $found
}

# The point of a signal's buffer tree nearest to (x, y), in the signal's
# polarity, taking leaves first. New loads then stay off the trunk nets,
# which the paths of other registers share.
proc nearest_point {root x y} {
    set best NULL
    set best_cost -1
    foreach item [signal_tree $root] {
        lassign $item net inverted leaf
        if {$inverted} {
            continue
        }
        set cost [expr {[distance_to $net $x $y] + ($leaf ? 0 : [dbu 20])}]
        if {$best_cost < 0 || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

# Clock nets that feed register clock pins of a clock port, from the port
# through its buffers and inverters. The walk stops at a clock gate, so a
# register behind one is never chosen.
proc clock_leaves {port} {
    set leaves {}
    set queue [list [[[block] findBTerm $port] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# ----------------------------------------------------------------------------
# Cells and nets of the patch
# ----------------------------------------------------------------------------

set db [ord::get_db]
set eco_cell_names {}
set new_nets [dict create]
set created {}

proc new_net {name} {
    global new_nets
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create [block] eco_$name]
        if {$net eq "NULL"} {
            error "eco: net eco_$name exists already"
        }
        dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
}

foreach cell $eco_cells {
    lassign $cell name master pins
    if {[lsearch -exact $eco_added_registers $name] >= 0} {
        # Registers go in as scan flops, as the swap made every flop of 1.1
        regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor
        set master SDFHx${drive}_ASAP7_75t_$flavor
        # Brackets in a register's name are escaped, as the netlist reader
        # stores the registers of 1.1, so that no writer takes them for a bus
        set inst_name [string map {[ \\[ ] \\]} $name]
    } else {
        set inst_name eco_$name
    }
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $lib_master $inst_name]
    if {$inst eq "NULL"} {
        error "eco: instance $inst_name exists already"
    }
    lappend eco_cell_names $inst_name
    lappend created [list $inst $pins]
}
puts "eco: [llength $created] cells created"

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# Each cell aims at the mean of the cells it joins in the base layout. Cells
# that join only other new cells take the mean of those, so that a cone
# gathers between its registers.
proc reference_point {kind target pin} {
    if {$kind eq "cell"} {
        set inst [[block] findInst $target]
        if {$inst eq "NULL"} {
            error "eco: no instance $target in the base layout"
        }
        return [center $inst]
    }
    if {$kind eq "port"} {
        set bterm [[block] findBTerm $target]
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

set fixed_points [dict create]
set net_members [dict create]
foreach item $created {
    lassign $item inst pins
    set points {}
    foreach entry $pins {
        lassign $entry pin kind target target_pin
        if {$pin eq "CLK"} {
            continue
        }
        if {$kind eq "new"} {
            dict lappend net_members $target $inst
        } else {
            lappend points [reference_point $kind $target $target_pin]
        }
    }
    dict set fixed_points $inst $points
}
foreach entry $eco_rewired {
    lassign $entry name pin kind target target_pin
    if {$kind eq "new"} {
        dict lappend net_members $target [$block findInst $name]
    }
}

set place [dict create]
foreach item $created {
    set inst [lindex $item 0]
    set points [dict get $fixed_points $inst]
    if {[llength $points] == 0} {
        dict set place $inst {}
    } else {
        set sx 0
        set sy 0
        foreach point $points {
            lassign $point x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        dict set place $inst [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach item $created {
        lassign $item inst pins
        set points [dict get $fixed_points $inst]
        foreach entry $pins {
            lassign $entry pin kind target
            if {$kind ne "new"} {
                continue
            }
            foreach member [dict get $net_members $target] {
                if {$member eq $inst} {
                    continue
                }
                if {[dict exists $place $member]} {
                    set point [dict get $place $member]
                } else {
                    set point [center $member]
                }
                if {[llength $point] == 2} {
                    lappend points $point
                }
            }
        }
        if {[llength $points] == 0} {
            continue
        }
        set sx 0
        set sy 0
        foreach point $points {
            lassign $point x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        dict set place $inst [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
}

# Largest cells first, each in the nearest free span by distance from its aim
index_sites
set order {}
foreach item $created {
    set inst [lindex $item 0]
    lappend order [list $inst [[$inst getMaster] getWidth]]
}
set order [lsort -integer -decreasing -index 1 $order]
set moved_total 0
foreach item $order {
    set inst [lindex $item 0]
    set aim [dict get $place $inst]
    if {[llength $aim] != 2} {
        error "eco: no place to aim at for [$inst getName]"
    }
    incr moved_total [place_in_fill $inst {*}$aim]
}
puts [format "eco: %d cells placed in free sites, mean distance from aim %.2f um, %d fillers removed, %d added" \
    [llength $order] [um [expr {$moved_total / [llength $order]}]] [llength $fillers_removed] [llength $fillers_added]]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# A cut point of the base layout joins at the point of its signal's tree
# nearest to the new cell. The core reset thus reaches the new registers
# from a leaf of its distribution beside them, off the trunk that the
# paths to the result port use.
set joined [dict create]
set cut_points [dict create]
proc join_pin {inst pin kind target target_pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    lassign [center $inst] x y
    switch $kind {
        new {
            set net [new_net $target]
        }
        cell {
            set source [[block] findInst $target]
            set root [[$source findITerm $target_pin] getNet]
            if {$root eq "NULL"} {
                error "eco: $target/$target_pin drives no net"
            }
            set net [nearest_point $root $x $y]
        }
        port {
            set net [nearest_point [[[block] findBTerm $target] getNet] $x $y]
        }
    }
    if {$net eq "NULL"} {
        error "eco: no point of $target for [$inst getName]/$pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    if {$kind ne "new"} {
        dict set ::joined [$net getName] 1
        dict lappend ::cut_points "$target $target_pin" [$net getName]
    }
    return $net
}

set clock_leaf_nets [dict create]
foreach port {core_clk ring_clk} {
    dict set clock_leaf_nets $port [clock_leaves $port]
}

# A leaf takes at most this many new registers, so that its slew and the
# tree's skew move little.
set leaf_new_sinks 3
set leaf_taken [dict create]
set clock_sinks {}
foreach item $created {
    lassign $item inst pins
    foreach entry $pins {
        lassign $entry pin kind target target_pin
        if {$pin eq "CLK"} {
            # Nearest leaf net of the register's clock
            lassign [center $inst] x y
            set best NULL
            set best_distance -1
            foreach net [dict get $clock_leaf_nets $target] {
                if {[dict exists $leaf_taken $net] && [dict get $leaf_taken $net] >= $leaf_new_sinks} {
                    continue
                }
                set distance [distance_to $net $x $y]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
            [$inst findITerm CLK] connect $best
            dict incr leaf_taken $best
            dict set joined [$best getName] 1
            lappend clock_sinks [list [$inst getName] [$best getName] [format %.1f [um $best_distance]]]
            continue
        }
        join_pin $inst $pin $kind $target $target_pin
    }
}
foreach sink $clock_sinks {
    puts "eco: clock of [lindex $sink 0] from leaf net [lindex $sink 1], [lindex $sink 2] um from its nearest pin"
}
dict for {point nets} $cut_points {
    set nets [lsort -unique $nets]
    puts "eco: cut point $point joined at [join $nets {, }]"
}

# Registers of the base whose next state changed take the new cone, and
# gates that then drive nothing are removed.
set cells_removed {}
foreach entry $eco_rewired {
    lassign $entry name pin kind target target_pin
    set inst [$block findInst $name]
    set old [[$inst findITerm $pin] getNet]
    set net [join_pin $inst $pin $kind $target $target_pin]
    puts "eco: $name/$pin moved from [$old getName] to [$net getName]"
    set sweep [list $old]
    while {[llength $sweep] > 0} {
        set sweep [lassign $sweep net]
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } else {
                lappend drivers [$iterm getInst]
            }
        }
        if {$loads > 0} {
            continue
        }
        foreach driver $drivers {
            set master [[$driver getMaster] getName]
            if {[regexp {^(SDFH|DFF|ICG)} $master] || [[$driver getMaster] isBlock]} {
                continue
            }
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL"} {
                    lappend sweep $input
                    dict set joined [$input getName] 1
                }
            }
            lappend cells_removed "[$driver getName] $master"
            odb::dbInst_destroy $driver
        }
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}
puts "eco: [llength $cells_removed] base cells removed: $cells_removed"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each new register joins the chain of its clock at the nearest link: it
# takes over the scan input of the nearest chained flop and feeds it.
set chain_lines {}
set chain_of [dict create]
set handle [open $chain_file_in r]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign $line chain clock position name
    dict lappend chain_of $chain [list $clock $name]
}
close $handle

set scan_en_root [[$block findBTerm scan_en] getNet]
foreach item $created {
    set inst [lindex $item 0]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [center $inst] x y
    set scan_en_net [nearest_point $scan_en_root $x $y]
    [$inst findITerm SE] connect $scan_en_net
    dict set joined [$scan_en_net getName] 1
    set clock [expr {[string match u_ring_node.* [$inst getName]] ? "ring_clk" : "core_clk"}]
    set best {}
    set best_distance -1
    dict for {chain members} $chain_of {
        set index 0
        foreach member $members {
            lassign $member member_clock name
            if {$member_clock eq $clock} {
                set next [$block findInst $name]
                if {$next eq "NULL"} {
                    error "eco: chained flop $name is not in the layout"
                }
                lassign [center $next] nx ny
                set distance [expr {abs($nx - $x) + abs($ny - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best [list $chain $index $next]
                    set best_distance $distance
                }
            }
            incr index
        }
    }
    lassign $best chain index next
    set si [$next findITerm SI]
    set link [$si getNet]
    dict set joined [$link getName] 1
    $si disconnect
    [$inst findITerm SI] connect $link
    set out [[$inst findITerm QN] getNet]
    $si connect $out
    set members [dict get $chain_of $chain]
    dict set chain_of $chain [linsert $members $index [list $clock [$inst getName]]]
    puts [format "eco: [$inst getName] into chain %d ahead of [$next getName], %.1f um" $chain [um $best_distance]]
}

set handle [open $chain_file_out w]
puts $handle "# chain clock position instance"
dict for {chain members} [lsort -stride 2 -integer -index 0 $chain_of] {
    set position 0
    foreach member $members {
        lassign $member clock name
        puts $handle "$chain $clock $position $name"
        incr position
    }
}
close $handle
dict for {chain members} $chain_of {
    puts "eco: chain $chain holds [llength $members] flops"
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set handle [open [file join $out_dir eco_changes.txt] w]
puts $handle "# cells and nets that the change adds, removes or joins"
foreach name $eco_cell_names {
    puts $handle "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach entry $cells_removed {
    puts $handle "removed $entry"
}
foreach name $fillers_removed {
    puts $handle "filler_removed $name"
}
foreach name $fillers_added {
    puts $handle "filler_added $name"
}
dict for {name net} $new_nets {
    puts $handle "net_added [$net getName]"
}
foreach name [dict keys $joined] {
    puts $handle "net_joined $name"
}
foreach sink $clock_sinks {
    puts $handle "clock_sink [lindex $sink 0] [lindex $sink 1]"
}
close $handle

check_placement -verbose
save_stage 1_insert
