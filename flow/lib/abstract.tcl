# ==============================================================================
# abstract.tcl : LEF and slow-corner timing view of the slice
# ==============================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

read_libraries
read_db $::env(IN_ODB)

# The view is written without the port driver, which would otherwise be
# counted into every arc from the clock port.
set ::env(PORT_DRIVER) ""
read_sdc $::env(SDC)
source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement

write_timing_model -library_name mle_slice_ss -cell_name mle_slice $::env(ABSTRACT_LIB)
write_abstract_lef $::env(ABSTRACT_LEF)
