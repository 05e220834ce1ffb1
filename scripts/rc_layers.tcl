# ============================================================================
# rc_layers.tcl : per-layer parts of the global-route estimate
# ============================================================================
source [file join [file dirname [info script]] .. flow common setup.tcl]

read_libraries
read_db [env_required IN_ODB]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
set nets_file [open [file join $out_dir nets.tsv] w]
puts $nets_file "net\ttype\tpins"
foreach net [[block] getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    puts $nets_file "[$net getName]\t$type\t$pins"
}
close $nets_file

# ----------------------------------------------------------------------------
# Estimates, one part at a time
# ----------------------------------------------------------------------------
# Each estimate prices one layer at 1 kohm and 1 fF a micron and every other
# layer at nothing, so that its SPEF holds the length that the estimate sees
# on that layer, net by net. A cut layer at 1 kohm a via gives the count of
# its vias in the same way. The vias at the platform's values make a part of
# their own.
set metals {}
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 0} {
        lappend metals [$layer getName]
    } elseif {[$layer getType] eq "CUT" && [$layer getName] ne "V0"} {
        lappend cuts [$layer getName]
    }
}

proc clear_rc {} {
    foreach metal $::metals {
        set_layer_rc -layer $metal -resistance 0 -capacitance 0
    }
    foreach cut $::cuts {
        set_layer_rc -via $cut -resistance 0
    }
}

clear_rc
estimate_parasitics -global_routing -spef_file [file join $out_dir part_none.spef]

foreach metal $metals {
    clear_rc
    set_layer_rc -layer $metal -resistance 1 -capacitance 1
    estimate_parasitics -global_routing -spef_file [file join $out_dir part_$metal.spef]
}

foreach cut $cuts {
    clear_rc
    set_layer_rc -via $cut -resistance 1
    estimate_parasitics -global_routing -spef_file [file join $out_dir part_$cut.spef]
}

source [file join $platform_dir setRC.tcl]
foreach metal $metals {
    set_layer_rc -layer $metal -resistance 0 -capacitance 0
}
estimate_parasitics -global_routing -spef_file [file join $out_dir part_vias.spef]
