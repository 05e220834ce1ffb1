# chiffonier_mle_1200: the top level of Chiffonier-MLE in the 1.2 GHz speed grade
# The grade keeps every figure of the 1.06 GHz part except the core clock, the
# crossings' bound and the macro power, which follow the clock. The port budgets
# stay at the outside delays that the chip gives.
kind = "block"
kit = "asap7"
cells = 30000                      # twice the planned 15,000 of its own

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 2.83        # 2.5 mW at 943 ps, scaled to 833 ps
macro_mw.fakeregfile_64x64 = 1.70      # 1.5 mW at 943 ps, scaled to 833 ps

[timing]
max_delay_ns = 0.833               # crossings and asynchronous inputs

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz at SS, 0.63 V, 100 C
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

# Outline: the die of the 1.06 GHz part, so that the grade drops into the same chip floorplan
[[goal]]
figure = "die_area_um2"
max = 68700
