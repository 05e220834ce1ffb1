# ============================================================================
# fences.tcl : interface registers inside their edge strips
# ============================================================================
source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join $flow_dir common interfaces.tcl]

read_libraries
read_db [env_required IN_ODB]
set_wire_values
read_sdc [env_required SDC]

proc inside {bounds region} {
    foreach box [$region getBoundaries] {
        if {[$bounds xMin] >= [$box xMin] && [$bounds xMax] <= [$box xMax]
            && [$bounds yMin] >= [$box yMin] && [$bounds yMax] <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Ports of each register
# ----------------------------------------------------------------------------
set groups {}
foreach group [[block] getGroups] {
    if {[string match fence_* [$group getName]]} {
        lappend groups $group
    }
}
if {[llength $groups] == 0} {
    puts "no interface fence in [env_required IN_ODB]"
    puts "fences FAIL"
    exit 1
}

set pins_of [dict create]
foreach group $groups {
    set interface [string range [$group getName] [string length fence_] end]
    foreach port [get_ports ${interface}_*] {
        lassign [[[block] findBTerm [get_full_name $port]] getFirstPinLocation] found x y
        foreach register [port_registers $port] {
            dict lappend pins_of [string map {\\ {}} $register] [list [get_full_name $port] $x $y]
        }
    }
}

# ----------------------------------------------------------------------------
# Members, place and distance
# ----------------------------------------------------------------------------
# Cells that repair adds next to a member join its group, and only the
# registers are held to their pins.
set failed 0
puts [format "%-10s %9s %6s %7s %8s %9s  %-44s %s" fence registers others full outside "worst um" register port]
foreach group $groups {
    set region [$group getRegion]
    set registers 0
    set others 0
    set outside 0
    set worst {0.0 "" ""}
    set area 0.0
    foreach box [$region getBoundaries] {
        set area [expr {$area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
    set used 0.0
    foreach inst [$group getInsts] {
        set bounds [$inst getBBox]
        set used [expr {$used + [um [expr {[$bounds xMax] - [$bounds xMin]}]] * [um [expr {[$bounds yMax] - [$bounds yMin]}]]}]
        if {![inside $bounds $region]} {
            incr outside
            puts "[$inst getName] lies outside [$group getName]"
        }
        set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
        if {![get_property $cell is_sequential]} {
            incr others
            continue
        }
        incr registers
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $pins_of $name]} {
            incr outside
            puts "[$inst getName] is reached by no port of [$group getName]"
            continue
        }
        set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
        set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
        set nearest {}
        foreach pin [dict get $pins_of $name] {
            lassign $pin port pin_x pin_y
            set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $name $port]
            }
        }
        if {[lindex $nearest 0] > [lindex $worst 0]} {
            set worst $nearest
        }
    }
    puts [format "%-10s %9d %6d %6.0f%% %8d %9.1f  %-44s %s" [$group getName] $registers $others \
        [expr {100.0 * $used / $area}] $outside {*}$worst]
    if {$registers == 0 || $outside > 0} {
        set failed 1
    }
}

if {$failed} {
    puts "fences FAIL"
    exit 1
}
puts "fences PASS"
