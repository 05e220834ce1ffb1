# chiffonier_mle_compact: the top level of the compact derivative of the low-power part
# The derivative keeps every figure of the low-power revision but its outline.
kind = "block"
kit = "asap7"
cells = 30000                      # twice the planned 15,000 of its own

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=workload"             # the bench's sustained workload, whole, in func
mode = "func"
macro_mw.fakeram7_256x32 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

[timing]
max_delay_ns = 0.943               # crossings and asynchronous inputs

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["wit_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_build_cycles"
max = 800

[[goal]]
figure = "bench_stream_cycles"
max = 8216

[[goal]]
figure = "bench_tail_cycles"
max = 24

# Outline: derived from the compact partition (2 x 2 array, 12 um channels, 1.4:1),
# with room for rounding to the grids
[[goal]]
figure = "die_area_um2"
max = 55200

# Power of the unit on the workload, each slice at its own run, as in the
# low-power revision (151.26 mW in release 1.6)
[[goal]]
figure = "power_mw"
max = 153.3
