# ============================================================================
# crossings.sdc : core_clk and ring_clk crossings, asynchronous resets, 1.2 GHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Every crossing is a two-flop synchronizer or data held under a four-phase
# request. Setup gives way to one core cycle without clock latency, so that
# held data settles before its request is seen on the far side.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The same bound holds for requests and data coming back from the ring.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Hold between unrelated edges has no meaning. The synchronizers order data.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold is left out in the other direction for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The resets are tied to their own clock at zero delay only so that they count
# as constrained. The bound below is what times them.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# Both resets change at any time and are sampled by two flops of their own
# domain. Their wires get one core cycle, like the crossings, which with
# scan_mode high also bounds the bypass to every synchronous reset.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Hold against an asynchronous edge is covered by the synchronizers.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
