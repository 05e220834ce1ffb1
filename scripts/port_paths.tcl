# ============================================================================
# port_paths.tcl : port paths by interface under extraction
# ============================================================================
source [file join [file dirname [info script]] .. flow common setup.tcl]

read_libraries
read_db [env_required IN_ODB]
set_wire_values
set ::clock_tree_built 1
read_sdc [env_required SDC]
set_propagated_clock [all_clocks]
read_spef [env_required EXTRACTED_SPEF]

set interfaces [env_required PORT_INTERFACES]
set listed     [env_or PORT_PATHS_LISTED 5]

# ----------------------------------------------------------------------------
# Nets and arcs
# ----------------------------------------------------------------------------
proc is_driver {pin} {
    set direction [get_property $pin direction]
    if {[get_property $pin is_port]} {
        return [expr {$direction eq "input"}]
    }
    return [expr {$direction eq "output"}]
}

proc net_of {pin} {
    if {[get_property $pin is_port]} {
        return [get_nets [get_full_name $pin]]
    }
    return [get_nets -of_objects $pin]
}

# Routed length in um and total C in fF under the loaded extraction
proc net_figures {net} {
    set name [get_full_name $net]
    set db_net [[block] findNet $name]
    if {$db_net eq "NULL"} {
        set db_net [[block] findNet [string map {\\ {}} $name]]
    }
    if {$db_net eq "NULL"} {
        error "net $name is not in the database"
    }
    set wire [$db_net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
    set cap [expr {1e15 * [$net capacitance [sta::cmd_corner] max]}]
    return [list $name $length $cap]
}

# Delay counts from the port after its input delay, or from the clock pin
# of the launching register, so the launch tree is left out. Net delay is
# every arc from a driver to a load.
proc path_figures {path_end} {
    set points [get_property $path_end points]
    set previous {}
    set wire_delay 0.0
    set longest {"" 0.0 0.0}
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            if {[is_driver $previous_pin] && ![is_driver $pin]} {
                set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
                set figures [net_figures [net_of $previous_pin]]
                if {[lindex $figures 1] > [lindex $longest 1]} {
                    set longest $figures
                }
            }
        }
        set previous [list $pin $arrival]
    }
    set first [get_property [lindex $points 0] arrival]
    set delay [expr {[get_property [lindex $points end] arrival] - $first}]
    return [list [get_property $path_end slack] $delay $wire_delay $longest]
}

# ----------------------------------------------------------------------------
# Paths of each interface
# ----------------------------------------------------------------------------
# Every endpoint reached from an input port gets its worst path, and every
# output port its own.
set report [open [env_required PORT_PATHS] w]
proc say {text} {
    puts $::report $text
    puts $text
}

say [format "%-10s %6s %6s %9s %7s  %-28s %8s %7s" \
    interface in/out paths "WNS (ps)" "wire %" "longest net" "um" "fF"]
set listing {}
set longest_nets {}
foreach interface $interfaces {
    set inputs  [get_ports -quiet ${interface}* -filter "direction == input"]
    set outputs [get_ports -quiet ${interface}* -filter "direction == output"]
    if {[llength $inputs] + [llength $outputs] == 0} {
        error "no port matches the interface $interface"
    }
    set ends {}
    if {[llength $inputs] > 0} {
        lappend ends {*}[find_timing_paths -path_delay max -from $inputs \
            -group_count 100000 -endpoint_count 1 -unique_paths_to_endpoint]
    }
    if {[llength $outputs] > 0} {
        lappend ends {*}[find_timing_paths -path_delay max -to $outputs \
            -group_count 100000 -endpoint_count 1 -unique_paths_to_endpoint]
    }

    set paths {}
    set delay_sum 0.0
    set wire_sum 0.0
    set longest {"" 0.0 0.0}
    set longest_path ""
    foreach path_end $ends {
        lassign [path_figures $path_end] slack delay wire_delay path_longest
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        lappend paths [list $slack $delay $wire_delay $path_longest $start $end]
        set delay_sum [expr {$delay_sum + $delay}]
        set wire_sum  [expr {$wire_sum + $wire_delay}]
        if {[lindex $path_longest 1] > [lindex $longest 1]} {
            set longest $path_longest
            set longest_path "$start -> $end"
        }
    }
    set counts "[llength $inputs]/[llength $outputs]"
    if {[llength $paths] == 0} {
        say [format "%-10s %6s %6d %9s %7s  %s" $interface $counts 0 -- -- "no constrained path"]
        continue
    }
    set paths [lsort -real -index 0 $paths]
    lassign $longest name length cap
    say [format "%-10s %6s %6d %9.1f %7.1f  %-28s %8.1f %7.2f" $interface $counts [llength $paths] \
        [lindex $paths 0 0] [expr {100.0 * $wire_sum / max($delay_sum, 1e-9)}] $name $length $cap]
    lappend listing $interface [lrange $paths 0 [expr {$listed - 1}]]
    lappend longest_nets $interface $longest $longest_path
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
say ""
say [format "%-10s %9s %9s %7s  %-28s %7s  %s" \
    interface "slack" "delay" "wire %" "longest net" "um" "path"]
foreach {interface paths} $listing {
    foreach path $paths {
        lassign $path slack delay wire_delay longest start end
        say [format "%-10s %9.1f %9.1f %7.1f  %-28s %7.1f  %s -> %s" $interface $slack $delay \
            [expr {100.0 * $wire_delay / max($delay, 1e-9)}] [lindex $longest 0] [lindex $longest 1] $start $end]
    }
}

say ""
say [format "%-10s %-28s %7s %7s  %s" interface "longest net" "um" "fF" "path"]
foreach {interface longest path} $longest_nets {
    lassign $longest name length cap
    say [format "%-10s %-28s %7.1f %7.2f  %s" $interface $name $length $cap $path]
}
close $report
