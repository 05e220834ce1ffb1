# ============================================================================
# chiffonier_mle_func.sdc : 1.2 GHz top constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

# Functional mode keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

set typical_only_macros {fakeram7_256x32 fakeregfile_64x64}
source [file join [file dirname [info script]] .. environment.sdc]

# Chain 19 holds the ring-domain flops, every other chain core-domain ones.
set ring_chain 19
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# ----------------------------------------------------------------------------
# core_clk interfaces, against the mean register clock arrival
# ----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

# witness
set_input_delay  {*}$core -max 425 [get_ports {wit_valid wit_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {wit_valid wit_data[*]}]
set_output_delay {*}$core -max 425 [get_ports wit_ready]
set_output_delay {*}$core -min 0   [get_ports wit_ready]

# command
set_input_delay  {*}$core -max 380 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -max 380 [get_ports cmd_ready]
set_output_delay {*}$core -min 0   [get_ports cmd_ready]

# result
set_input_delay  {*}$core -max 330 [get_ports res_ready]
set_input_delay  {*}$core -min 0   [get_ports res_ready]
set_output_delay {*}$core -max 330 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {res_valid res_data[*]}]

# scan
# The scan ports carry no data while scan_en is low. They keep the witness
# budget for their hold checks, and their shift timing is checked in shift
# mode.
set_input_delay  {*}$core -max 425 [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core -max 425 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0   [get_ports $core_scan_out]

# ----------------------------------------------------------------------------
# ring_clk interfaces, against the mean register clock arrival
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

# ring
set_input_delay  {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0    [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

# scan
set_input_delay  {*}$ring -max 425 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay  {*}$ring -min 0   [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring -max 425 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring -min 0   [get_ports "scan_out\[$ring_chain\]"]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Setup through the scan ports is false in this mode. With scan_en and
# scan_mode low no scan input reaches a register or an output, which the
# equivalence of the placed netlists with scan_en held low shows (make
# scan-idle), and scan_out is read only while shifting. Hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Crossings and resets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] crossings.sdc]
