# ============================================================================
# level_estimate.tcl : netlist and estimated SPEF of one level
# ============================================================================
source [file join [file dirname [info script]] .. flow common setup.tcl]

read_libraries
read_db [env_required IN_ODB]
set_wire_values
set rc_table [env_or RC_TABLE ""]
if {$rc_table ne ""} {
    source $rc_table
}

# Placed layouts are estimated from placement, layouts with global routes
# from their routes.
set source [env_required ESTIMATE_FROM]
estimate_parasitics -$source -spef_file [env_required OUT_SPEF]
write_verilog [env_required OUT_VERILOG]
