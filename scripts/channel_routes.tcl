# ============================================================================
# channel_routes.tcl : guides against routed wires in the centre channel
# ============================================================================
source [file join [file dirname [info script]] .. flow common setup.tcl]

read_libraries
read_db [env_required IN_ODB]
set_wire_values

set dbu [[block] getDbUnitsPerMicron]
set metals {M2 M3 M4 M5 M6 M7}
set kinds {guide guide_channel routed routed_channel}

# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------
# Lengths in the channel are counted between the slice rows and within the
# x span of the slice array, the bands left out.
set slice_boxes [lmap slice [insts_of_master mle_slice] {$slice getBBox}]
set channel_y0 [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMax}]]
set channel_y1 [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMin}]]
set channel_x0 [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set channel_x1 [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
puts [format "channel %.3f %.3f %.3f %.3f um" [um $channel_x0] [um $channel_y0] [um $channel_x1] [um $channel_y1]]

proc in_channel {x y} {
    expr {$x >= $::channel_x0 && $x <= $::channel_x1 && $y >= $::channel_y0 && $y <= $::channel_y1}
}

# Part of a centre line {x0 y0 x1 y1} inside the channel, in dbu
proc channel_length {x0 y0 x1 y1} {
    if {$y0 == $y1} {
        if {$y0 < $::channel_y0 || $y0 > $::channel_y1} {
            return 0
        }
        return [expr {max(0, min($x1, $::channel_x1) - max($x0, $::channel_x0))}]
    }
    if {$x0 < $::channel_x0 || $x0 > $::channel_x1} {
        return 0
    }
    return [expr {max(0, min($y1, $::channel_y1) - max($y0, $::channel_y0))}]
}

# A guide is drawn from the centre of its first gcell to that of its last,
# and a wire from end to end less its extensions, so that both read as the
# estimate and extraction read them. A square box has no length.
proc centre_line {box} {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x1 - $x0 >= $y1 - $y0} {
        set half [expr {($y1 - $y0) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        return [list [expr {$x0 + $half}] $y [expr {$x1 - $half}] $y]
    }
    set half [expr {($x1 - $x0) / 2}]
    set x [expr {($x0 + $x1) / 2}]
    return [list $x [expr {$y0 + $half}] $x [expr {$y1 - $half}]]
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
set table [open [file join $out_dir channel_nets.tsv] w]
set header {net pins}
foreach kind $kinds {
    foreach metal $metals {
        lappend header ${kind}_$metal
    }
}
lappend header vias vias_channel
puts $table [join $header \t]

# Totals of nets with LONG_UM of guide or more (20 um unless given), by
# where the guide runs
set long_um [env_or LONG_UM 20.0]
foreach group {channel other} {
    foreach item {nets guide routed kept vias} {
        set total($group,$item) 0
    }
}

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" && [llength [$net getGuides]] == 0} {
        continue
    }
    foreach kind $kinds {
        foreach metal $metals {
            set length($kind,$metal) 0
        }
    }
    set vias 0
    set vias_channel 0

    foreach guide [$net getGuides] {
        set metal [[$guide getLayer] getName]
        if {$metal ni $metals} {
            continue
        }
        set line [centre_line [$guide getBox]]
        lassign $line x0 y0 x1 y1
        set length(guide,$metal) [expr {$length(guide,$metal) + $x1 - $x0 + $y1 - $y0}]
        set length(guide_channel,$metal) [expr {$length(guide_channel,$metal) + [channel_length {*}$line]}]
    }

    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                incr vias
                if {[in_channel {*}[$shape getViaXY]]} {
                    incr vias_channel
                }
                continue
            }
            set metal [[$shape getTechLayer] getName]
            if {$metal ni $metals} {
                continue
            }
            set line [centre_line [$shape getBox]]
            lassign $line x0 y0 x1 y1
            set length(routed,$metal) [expr {$length(routed,$metal) + $x1 - $x0 + $y1 - $y0}]
            set length(routed_channel,$metal) [expr {$length(routed_channel,$metal) + [channel_length {*}$line]}]
        }
    }

    set row [list [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
    foreach kind $kinds {
        foreach metal $metals {
            lappend row [format %.2f [um $length($kind,$metal)]]
        }
    }
    lappend row $vias $vias_channel
    puts $table [join $row \t]

    # A net counts to the channel when half its guide or more runs there.
    set guide 0
    set guide_channel 0
    set routed 0
    set kept 0
    foreach metal $metals {
        set guide [expr {$guide + $length(guide,$metal)}]
        set guide_channel [expr {$guide_channel + $length(guide_channel,$metal)}]
        set routed [expr {$routed + $length(routed,$metal)}]
        set kept [expr {$kept + min($length(guide,$metal), $length(routed,$metal))}]
    }
    if {$wire eq "NULL" || [um $guide] < $long_um} {
        continue
    }
    set group [expr {2 * $guide_channel >= $guide ? "channel" : "other"}]
    incr total($group,nets)
    set total($group,guide)  [expr {$total($group,guide) + $guide}]
    set total($group,routed) [expr {$total($group,routed) + $routed}]
    set total($group,kept)   [expr {$total($group,kept) + $kept}]
    incr total($group,vias) $vias
}
close $table

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# The share kept is the routed length that lies on the layer of its guide.
puts [format "%-8s %6s %10s %10s %6s %10s" group nets guide_um routed_um kept vias/100um]
foreach group {channel other} {
    if {$total($group,nets) == 0} {
        continue
    }
    puts [format "%-8s %6d %10.0f %10.0f %5.1f%% %10.1f" $group $total($group,nets) \
        [um $total($group,guide)] [um $total($group,routed)] \
        [expr {100.0 * $total($group,kept) / $total($group,guide)}] \
        [expr {100.0 * $total($group,vias) / [um $total($group,routed)]}]]
}

# ----------------------------------------------------------------------------
# Nets of the worst paths
# ----------------------------------------------------------------------------
# The correlation's paths whose estimate misses extraction most are found
# again under extraction, and their nets are listed in path order.
set paths_file [env_or PATHS_TSV ""]
if {$paths_file eq ""} {
    exit
}
set handle [open $paths_file r]
gets $handle
set missed {}
while {[gets $handle line] >= 0} {
    lassign [split $line \t] start end extracted estimated
    if {$estimated eq "" || $extracted <= 0} {
        continue
    }
    set deviation [expr {100.0 * ($estimated - $extracted) / $extracted}]
    lappend missed [list [expr {abs($deviation)}] $deviation $start $end]
}
close $handle
set missed [lsort -real -decreasing -index 0 $missed]
set missed [lrange $missed 0 [expr {[env_or PATH_COUNT 30] - 1}]]

proc pin_or_port {name} {
    set port [get_ports -quiet $name]
    if {[llength $port] > 0} {
        return $port
    }
    return [get_pins $name]
}

read_sdc [env_required SDC]
set_propagated_clock [all_clocks]
read_spef [env_required EXTRACTED_SPEF]

set table [open [file join $out_dir channel_paths.tsv] w]
puts $table "path\tdeviation\tstartpoint\tendpoint\tnet"
set index 0
foreach entry $missed {
    lassign $entry size deviation start end
    incr index
    set found [find_timing_paths -path_delay max -from [pin_or_port $start] -to [pin_or_port $end]]
    if {[llength $found] == 0} {
        continue
    }
    set seen {}
    foreach point [get_property [lindex $found 0] points] {
        set net [get_full_name [get_nets -of_objects [get_property $point pin]]]
        if {$net ni $seen} {
            lappend seen $net
            puts $table [format "%d\t%.2f\t%s\t%s\t%s" $index $deviation $start $end $net]
        }
    }
}
close $table
puts "paths: [llength $missed], nets in [file join $out_dir channel_paths.tsv]"
