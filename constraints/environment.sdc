# ============================================================================
# environment.sdc : port drive and load, variation derates
# ============================================================================

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

# Timing views of a partition are written with PORT_DRIVER set empty. A driver
# on its clock port would otherwise be counted into every arc of the view.
set port_driver BUFx4_ASAP7_75t_R
if {[info exists ::env(PORT_DRIVER)]} {
  set port_driver $::env(PORT_DRIVER)
}
if {$port_driver ne ""} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}

set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros come with a typical view only, so their own delays carry
# 10% in place of 5%. The caller lists the macros that its level holds.
foreach macro $typical_only_macros {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
