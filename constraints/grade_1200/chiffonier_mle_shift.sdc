# ============================================================================
# chiffonier_mle_shift.sdc : 1.2 GHz top constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

# Shift mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high forces every clock gate on and shifts every chain.
set_case_analysis 1 [get_ports scan_en]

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

set core_inputs  [get_ports [concat {wit_valid wit_data[*] cmd_valid cmd_data[*] res_ready scan_mode scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {wit_ready cmd_ready res_valid res_data[*]} $core_scan_out]]

set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# ring_clk interfaces, against the mean register clock arrival
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set ring_inputs  [get_ports [list ring_in_valid ring_in_data[*] ring_out_ready "scan_in\[$ring_chain\]"]]
set ring_outputs [get_ports [list ring_in_ready ring_out_valid ring_out_data[*] "scan_out\[$ring_chain\]"]]

set_input_delay  {*}$ring -max 5000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# scan_en and scan_mode also reach the ring-domain flops.
set_input_delay  {*}$ring -max 5000 -add_delay [get_ports {scan_mode scan_en}]
set_input_delay  {*}$ring -min 0    -add_delay [get_ports {scan_mode scan_en}]

# ----------------------------------------------------------------------------
# Crossings and resets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] crossings.sdc]
