# ============================================================================
# metal_change.tcl : metal-only change on a routed level with spares
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] cts.tcl]
source [file join $flow_dir [env_required FLOW_LEVEL] routing.tcl]

set started [clock seconds]
read_corner_libraries {slow fast}
read_db [env_required BASE_ODB]
set_wire_values
constrain_after_tree

set block [block]
set tech [ord::get_db_tech]
set reports [file join $out_dir reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

# The change keeps to the routing layers of the base, which its database
# holds. Every layer above them (M8 and M9 at both levels, M7 in a slice)
# and every cell, fill and taps included, belongs to the base layers.
set signal_layers "[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
set clock_layers  "[[$tech findRoutingLayer [$block getMinLayerForClock]] getName]-[[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]"
set top_level [expr {max([$block getMaxRoutingLayer], [$block getMaxLayerForClock])}]
puts "metal: signal layers $signal_layers, clock layers $clock_layers, base layers above [[$tech findRoutingLayer $top_level] getName]"

# Routing level of a layer; a cut layer counts with the layer above it
proc layer_level {layer} {
    if {[$layer getType] eq "CUT"} {
        set layer [$layer getUpperLayer]
        if {$layer eq "NULL"} {
            return 99
        }
    }
    return [$layer getRoutingLevel]
}

proc via_level {via} {
    return [layer_level [$via getTopLayer]]
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[block] getInsts] {
        lassign [$inst getLocation] x y
        dict set places [$inst getName] \
            [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

# Checksum of each net's wire, and every shape of the base layers, wires
# and special wires alike
proc wire_state {top_level} {
    set sums [dict create]
    set frozen {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [[block] getNets] {
        set name [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set text {}
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set item [list [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    set level [via_level $via]
                } else {
                    set layer [$shape getTechLayer]
                    set item [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    set level [layer_level $layer]
                }
                lappend text $item
                if {$level > $top_level} {
                    lappend frozen [list $name wire {*}$item]
                }
            }
            dict set sums $name [zlib crc32 $text]
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set level [via_level $via]
                    set layer_name [$via getName]
                } else {
                    set level [layer_level [$box getTechLayer]]
                    set layer_name [[$box getTechLayer] getName]
                }
                if {$level > $top_level} {
                    lappend frozen [list $name special $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return [list $sums [lsort $frozen]]
}

set base_cells [cell_places]
lassign [wire_state $top_level] base_sums base_frozen
puts "metal: base of [dict size $base_cells] cells, [dict size $base_sums] wired nets, [llength $base_frozen] shapes above the routing layers"

# ----------------------------------------------------------------------------
# Change file
# ----------------------------------------------------------------------------

# One statement a line, words apart by blanks, # to the end of a line:
#   take SPARE                clear its dont_touch and free its inputs of the tie
#   connect INST PIN NET      move the pin onto NET, which is made if it is new
#   layers LOW HIGH           route the touched nets on LOW to HIGH alone
set change_file [env_required CHANGE_FILE]
set statements {}
set handle [open $change_file r]
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {[llength $words] == 0} {
        continue
    }
    set expected [dict create take 2 connect 4 layers 3]
    set verb [lindex $words 0]
    if {![dict exists $expected $verb] || [llength $words] != [dict get $expected $verb]} {
        error "$change_file:$line_number: cannot read '$line'"
    }
    lappend statements [list $line_number {*}$words]
}
close $handle
puts "metal: [llength $statements] statements in $change_file"

# The stage destroys the whole wire of every touched net, so the layers that
# the new routes may use decide which masks change.
set change_layers $signal_layers
foreach statement $statements {
    lassign $statement line_number verb low high
    if {$verb ne "layers"} {
        continue
    }
    foreach layer [list $low $high] {
        if {[$tech findLayer $layer] eq "NULL" || [[$tech findLayer $layer] getType] ne "ROUTING"} {
            error "$change_file:$line_number: $layer is no routing layer"
        }
    }
    set change_layers $low-$high
}
puts "metal: touched nets routed on $change_layers"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set_routing_layers -signal $change_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_route_adjustments $change_layers
puts "metal: global route adjustment $route_adjustment"

global_route -start_incremental

proc is_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set touched [dict create]
set taken {}
set created {}
foreach statement $statements {
    set arguments [lassign $statement line_number verb name]
    if {$verb eq "layers"} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$change_file:$line_number: no cell $name"
    }
    switch $verb {
        take {
            if {![string match spare_* $name]} {
                error "$change_file:$line_number: $name is no spare"
            }
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || ![is_tie_net $net]} {
                    continue
                }
                # Tie nets stay under dont_touch for the spares still on them
                $net setDoNotTouch 0
                $iterm disconnect
                $net setDoNotTouch 1
                dict set touched [$net getName] 1
            }
            lappend taken $name
            puts "metal: took $name ([[$inst getMaster] getName])"
        }
        connect {
            lassign $arguments pin net_name
            if {[string match spare_* $name] && $name ni $taken} {
                error "$change_file:$line_number: spare $name is not taken"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "$change_file:$line_number: $name has no pin $pin"
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                if {[$old isDoNotTouch]} {
                    error "$change_file:$line_number: $name/$pin is on dont_touch net [$old getName]"
                }
                $iterm disconnect
                dict set touched [$old getName] 1
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                lappend created $net_name
            }
            $iterm connect $net
            dict set touched $net_name 1
            puts "metal: $name/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to $net_name"
        }
    }
}

# Every touched net that has loads keeps exactly one driver
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$loads > 0 && $drivers != 1} {
        error "metal: net $name has $drivers drivers for $loads loads after the change"
    }
}

# The touched nets lose their wires and are laid anew. Every other net
# keeps its wires, which detailed routing loads and moves only to make way.
set unwired 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "metal: [dict size $touched] touched nets ([llength $created] new), $unwired of them had wires: [lsort [dict keys $touched]]"

set congestion [file join $reports metal_congestion.rpt]
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
    set handle [open $congestion r]
    set overflow [llength [regexp -all -inline {congestion:\d+} [read $handle]]]
    close $handle
}
puts "metal: global route after [expr {[clock seconds] - $started}] s, $overflow gcell edges over capacity"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Antennas are cured by metal bridges alone, because a repeater would add a
# cell to the base layers.
set drc_report [file join $reports metal_route_drc.rpt]
detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 64 \
    -bridge_antennas \
    -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report r]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $handle]]]
    close $handle
}
puts "metal: detailed route after [expr {[clock seconds] - $started}] s, $violations violations"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The base is filled and no cell moved, so this finds no gap. A filler it
# did place would fail the check of the base layers below.
set fillers {}
foreach flavor {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set failures {}
set cells [cell_places]
set changed_cells {}
dict for {name place} $base_cells {
    if {![dict exists $cells $name]} {
        lappend changed_cells "$name removed"
    } elseif {[dict get $cells $name] ne $place} {
        lappend changed_cells "$name $place -> [dict get $cells $name]"
    }
}
dict for {name place} $cells {
    if {![dict exists $base_cells $name]} {
        lappend changed_cells "$name added $place"
    }
}
foreach line [lrange $changed_cells 0 19] {
    puts "metal: cell changed: $line"
}
if {[llength $changed_cells] > 0} {
    lappend failures "[llength $changed_cells] cells changed"
}

lassign [wire_state $top_level] sums frozen
if {$frozen ne $base_frozen} {
    set gone {}
    set new {}
    set before [dict create]
    set after [dict create]
    foreach shape $base_frozen {
        dict set before $shape 1
    }
    foreach shape $frozen {
        dict set after $shape 1
        if {![dict exists $before $shape]} {
            lappend new $shape
        }
    }
    foreach shape $base_frozen {
        if {![dict exists $after $shape]} {
            lappend gone $shape
        }
    }
    foreach shape [lrange $gone 0 9] {
        puts "metal: base shape gone: $shape"
    }
    foreach shape [lrange $new 0 9] {
        puts "metal: shape added above the routing layers: $shape"
    }
    lappend failures "[llength $gone] shapes gone and [llength $new] added above [[$tech findRoutingLayer $top_level] getName]"
}
if {$violations > 0} {
    lappend failures "$violations routing violations, see $drc_report"
}

set rerouted {}
dict for {name sum} $sums {
    if {![dict exists $base_sums $name] || [dict get $base_sums $name] != $sum} {
        lappend rerouted $name
    }
}
dict for {name sum} $base_sums {
    if {![dict exists $sums $name]} {
        lappend rerouted $name
    }
}
set rerouted [lsort -unique $rerouted]
set handle [open [file join $reports metal_rerouted_nets.txt] w]
puts $handle [join $rerouted \n]
close $handle
set neighbours 0
foreach name $rerouted {
    if {![dict exists $touched $name]} {
        incr neighbours
    }
}
puts "metal: [llength $rerouted] nets rerouted, [dict size $touched] touched by the change and $neighbours moved aside"
puts "metal: cells unchanged: [expr {[llength $changed_cells] == 0}], shapes above the routing layers unchanged: [expr {$frozen eq $base_frozen}]"

if {[llength $failures] > 0} {
    error "metal: [join $failures {; }]"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Database before extraction, which drops the router's patches
save_stage 6_final
write_verilog -remove_cells $fillers [file join $out_dir 6_final.v]
write_sdc [file join $out_dir 6_final.sdc]

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $out_dir 6_final.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $out_dir 6_final.spef]
}

report_checks -path_delay max -corner slow -group_path_count 5 -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 6_final 1
puts "metal: stage done in [expr {[clock seconds] - $started}] s"
