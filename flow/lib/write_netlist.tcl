# ==============================================================================
# write_netlist.tcl : Verilog netlist of a saved stage
# ==============================================================================

read_db $::env(IN_ODB)
write_verilog $::env(OUT_VERILOG)
