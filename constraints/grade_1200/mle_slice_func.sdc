# ============================================================================
# mle_slice_func.sdc : 1.2 GHz partition constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# scan_en low leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

set typical_only_macros {fakeram7_256x32}
source [file join [file dirname [info script]] .. environment.sdc]

# ----------------------------------------------------------------------------
# Boundary, against the mean register clock arrival
# ----------------------------------------------------------------------------

# Every input is launched by a top register and every output is captured by
# one. The longest route runs from the west band to the far slice, or from
# the near slice to the east band, about 210 um of channel wire repeated by
# BUFx6f every 60 to 80 um (0.75 ps/um at SS). The levels may differ by 30 ps
# of clock arrival.
#
#   budget   clock-to-q   wire   setup   skew   sum   set
#   input        90        158     --     30    278   280
#   output       --        158     20     30    208   210
set input_budget  280
set output_budget 210
set core [at_mean_arrival core_clk]

# reset and control
set_input_delay {*}$core -max $input_budget [get_ports {rst_n ctl_valid ctl_op[*] ctl_data[*]}]
set_input_delay {*}$core -min 0             [get_ports {rst_n ctl_valid ctl_op[*] ctl_data[*]}]

# witness
set_input_delay {*}$core -max $input_budget [get_ports {wit_valid wit_data[*] wit_chunk_end}]
set_input_delay {*}$core -min 0             [get_ports {wit_valid wit_data[*] wit_chunk_end}]

# sums and status
set_output_delay {*}$core -max $output_budget [get_ports {sum_valid sum_data[*] sts_build_done sts_busy}]
set_output_delay {*}$core -min 0              [get_ports {sum_valid sum_data[*] sts_build_done sts_busy}]

# scan
# The scan ports carry no data while scan_en is low. They get the budgets of
# the other slice ports, and their shift timing is checked in shift mode.
set_input_delay  {*}$core -max 280 [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 210 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]
