# chiffonier_mle_lp: the top level of the low-power revision of the 1.06 GHz part
# The revision keeps every figure of the 1.06 GHz part and adds a power goal.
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

# Outline: the die of the 1.06 GHz part, so that the unit drops into its place
[[goal]]
figure = "die_area_um2"
max = 68700

# Power of the unit on the workload, each slice at its own run: release 1.5
# gives 159.28 mW, of which about 40 mW is standard cells; the rest is the
# memories' macro_mw and their own clock and leakage energy
[[goal]]
figure = "power_mw"
max = 153.3
