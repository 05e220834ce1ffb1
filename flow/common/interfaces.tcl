# ============================================================================
# interfaces.tcl : registers at a port by the timing graph
# ============================================================================

# Registers that an input port reaches first, or that drive an output port
# last. Macro, slice and clock gate pins are reported and left out.
proc port_registers {port} {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -path_delay max -from $port \
            -group_count 100000 -endpoint_count 1 -unique_paths_to_endpoint]
        set pins [lmap path $paths { get_property $path endpoint }]
    } else {
        set paths [find_timing_paths -path_delay max -to $port \
            -group_count 1000 -endpoint_count 1000 -unique_paths_to_endpoint]
        set pins [lmap path $paths { get_property $path startpoint }]
    }

    set registers {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            puts "$name: reaches port [get_full_name $pin], left out"
            continue
        }
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]
            || ![get_property $cell is_sequential]} {
            puts "$name: reaches [get_full_name $pin] ([get_property $cell ref_name]), left out"
            continue
        }
        lappend registers [get_full_name $cell]
    }
    return [lsort -unique $registers]
}
