# ==============================================================================
# abstract.tcl : abstract LEF and one corner's timing view
# ==============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]

# One corner a session, so that the view gets its own corner's clock-to-output
set corner [env_required VIEW_CORNER]
read_corner_libraries [list $corner]
read_db [env_required IN_ODB]
set_wire_values

# The view is written without the port driver, which would otherwise be
# counted into every arc from the clock port.
set design [[block] getName]
set stage  [file rootname [file tail [env_required IN_ODB]]]
set ::env(PORT_DRIVER) ""
if {![string match {[1-4]_*} $stage]} {
    set ::clock_tree_built 1
}
read_constraints
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# Parasitics: the reference extraction that sign-off makes, where there is
# one, since the router's own SPEF reads 8 to 9% more capacitance
set spef [env_or VIEW_SPEF ""]
if {$spef eq ""} {
    set spef [file join [file dirname [env_required IN_ODB]] $stage.spef]
}
if {[file exists $spef]} {
    puts "abstract: parasitics from $spef"
    read_spef $spef
} else {
    estimate_parasitics -placement
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set tag [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -corner $corner -library_name ${design}_$tag -cell_name $design [env_required VIEW_LIB]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Keep-out: the placement blockage that reaches the die's northeast corner
proc keepout_box {} {
    set die [[block] getDieArea]
    foreach blockage [[block] getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

# Pieces of a rectangle outside a hole, both as {x0 y0 x1 y1}
proc rect_minus {rect hole} {
    lassign $rect ax0 ay0 ax1 ay1
    lassign $hole bx0 by0 bx1 by1
    if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
        return [list $rect]
    }
    set pieces {}
    if {$by0 > $ay0} { lappend pieces [list $ax0 $ay0 $ax1 $by0] }
    if {$by1 < $ay1} { lappend pieces [list $ax0 $by1 $ax1 $ay1] }
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$bx0 > $ax0} { lappend pieces [list $ax0 $y0 $bx0 $y1] }
    if {$bx1 < $ax1} { lappend pieces [list $bx1 $y0 $ax1 $y1] }
    return $pieces
}

# Supply straps of a layer within a box, clipped to it
proc straps_within {layer hole} {
    lassign $hole bx0 by0 bx1 by1
    set found {}
    foreach net [[block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                set x0 [expr {max([$wire xMin], $bx0)}]
                set y0 [expr {max([$wire yMin], $by0)}]
                set x1 [expr {min([$wire xMax], $bx1)}]
                set y1 [expr {min([$wire yMax], $by1)}]
                if {$x0 < $x1 && $y0 < $y1} {
                    lappend found [list $x0 $y0 $x1 $y1]
                }
            }
        }
    }
    return $found
}

proc lef_rect {box dbu} {
    format "     RECT  %s %s %s %s ;" {*}[lmap value $box {expr {double($value) / $dbu}}]
}

# The obstructions of the written LEF leave the keep-out open on every layer
# but M8 and M9, where they hold the straps that cross it. The chip places
# its monitor there and routes to it on M1 to M7.
proc open_keepout {lef hole supply_layers} {
    set dbu [[block] getDbUnitsPerMicron]
    set handle [open $lef]
    set lines [split [read $handle] "\n"]
    close $handle

    set out {}
    set in_obs 0
    set layer ""
    foreach line $lines {
        set leaving [expr {$in_obs && [regexp {^\s*(LAYER\s|END\s*$)} $line]}]
        if {$leaving && $layer in $supply_layers} {
            foreach strap [straps_within $layer $hole] {
                lappend out [lef_rect $strap $dbu]
            }
        }
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
            foreach piece [rect_minus $rect $hole] {
                lappend out [lef_rect $piece $dbu]
            }
            continue
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set layer ""
        }
        lappend out $line
    }

    set handle [open $lef w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
}

set lef [env_or VIEW_LEF ""]
if {$lef ne ""} {
    write_abstract_lef -bloat_occupied_layers $lef
    set keepout [keepout_box]
    if {[llength $keepout]} {
        open_keepout $lef $keepout {M8 M9}
        puts "abstract: keep-out [lmap value $keepout {um $value}] um left open below M8"
    }
}
