# ============================================================================
# change_paths.tcl : slack of named paths, slow and fast corners
# ============================================================================
source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow common cts.tcl]

read_corner_libraries {slow fast}
read_db [env_required IN_ODB]
set_wire_values
constrain_after_tree

# Sign-off's own extraction of each corner
read_spef -corner slow [env_required SPEF_SLOW]
read_spef -corner fast [env_required SPEF_FAST]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# One path a line: NAME FROM THROUGH TO, each a pin or cell name or '-' for
# none. A name that the database lacks gives '-' slack, since the path is
# new or gone.
proc point_args {option name} {
    if {$name eq "-"} {
        return {}
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] > 0} {
        return [list $option $pins]
    }
    set cells [get_cells -quiet $name]
    if {[llength $cells] > 0} {
        return [list $option $cells]
    }
    return missing
}

# The worst over every path group, since a crossing's bound has a group of
# its own beside the clock's
proc path_slack {delay corner arguments} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner {*}$arguments -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq {}} {
        return -
    }
    return [format %.1f $worst]
}

set table [open [env_required OUT_TSV] w]
puts $table "path\tsetup_ss_ps\thold_ff_ps"
set handle [open [env_required PATH_FILE] r]
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {[llength $words] == 0} {
        continue
    }
    if {[llength $words] != 4} {
        error "cannot read path line '$line'"
    }
    lassign $words name from through to
    set arguments {}
    set found 1
    foreach {option point} [list -from $from -through $through -to $to] {
        set found_args [point_args $option $point]
        if {$found_args eq "missing"} {
            set found 0
            break
        }
        lappend arguments {*}$found_args
    }
    if {!$found} {
        puts $table "$name\t-\t-"
        continue
    }
    puts $table "$name\t[path_slack max slow $arguments]\t[path_slack min fast $arguments]"
}
close $handle
close $table
