# ============================================================================
# mle_slice_shift.sdc : partition constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# scan_en high forces every clock gate on and shifts every chain.
set_case_analysis 1 [get_ports scan_en]

set typical_only_macros {fakeram7_256x32}
source [file join [file dirname [info script]] environment.sdc]

# ----------------------------------------------------------------------------
# Ports, against the mean register clock arrival
# ----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 5000 [get_ports {rst_n scan_en scan_in[*] ctl_* wit_*}]
set_input_delay  {*}$core -min 0    [get_ports {rst_n scan_en scan_in[*] ctl_* wit_*}]

set_output_delay {*}$core -max 5000 [get_ports {scan_out[*] sum_* sts_*}]
set_output_delay {*}$core -min 0    [get_ports {scan_out[*] sum_* sts_*}]
