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

# Parasitics
set spef [file join [file dirname [env_required IN_ODB]] $stage.spef]
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set tag [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -corner $corner -library_name ${design}_$tag -cell_name $design [env_required VIEW_LIB]

set lef [env_or VIEW_LEF ""]
if {$lef ne ""} {
    write_abstract_lef -bloat_occupied_layers $lef
}
