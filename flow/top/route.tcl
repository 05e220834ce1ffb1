# ============================================================================
# route.tcl : chiffonier_mle routing on M2 to M7
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common cts.tcl]
source [file join [file dirname [info script]] .. common route.tcl]
source [file join [file dirname [info script]] routing.tcl]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set route_hold_margin    10
set route_least_slack    -30

# repair_design is left out at the top. After global routing it found no
# slew, load or fanout miss, yet buffered 6,470 nets into or over the slices
# to sharpen their edges against crosstalk, which no limit asks for.
set route_repair_design  0

# Nets of 30 um of guide and more are held to the layers of their guides.
# Every long net of the paths that missed 5% in the RC correlation was 30 um
# or longer, and from there the wire delay of one net can miss by over
# 3 ps, against 5 ps that 5% leaves on a 100 ps port path. Each round of
# global routing releases the held nets that cross an edge over capacity,
# and the first build with holds needed ten of the 20 rounds allowed.
set route_hold_length    30
set route_hold_rounds    20

# The low-power revision holds its long nets to M4 and above
# (ROUTE_HOLD_LOWEST). Held to M2-M3, a long net shares M2 with the pin
# access and local nets of the crowded centre channel, and its capacitance
# a micron runs up to 26% above the table's.
set route_hold_lowest    [env_or ROUTE_HOLD_LOWEST ""]

load_stage_corners 5_cts
constrain_after_tree

# Port hold margin
# Flat timing with the slices references the core ports to a register
# that the top alone cannot see, which in the compact derivative clocks up
# to 28 ps before the top's own reference at FF. PORT_HOLD_MARGIN lowers
# the ports' minimum input delay by that much for this stage's hold
# repair. Sign-off and every later stage read the constraints as written.
set port_hold_margin [env_or PORT_HOLD_MARGIN ""]
if {$port_hold_margin ne ""} {
    set core_inputs [get_ports {wit_valid wit_data[*] cmd_valid cmd_data[*] res_ready}]
    for {set chain 0} {$chain < 19} {incr chain} {
        lappend core_inputs [get_ports "scan_in\[$chain\]"]
    }
    set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$port_hold_margin}] $core_inputs
    puts "port hold margin: [llength $core_inputs] inputs at -$port_hold_margin ps"
}

route_design M2-M7 M4-M7
