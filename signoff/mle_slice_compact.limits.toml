# mle_slice_compact: the hardened partition of the compact derivative of the low-power part
# The derivative keeps every figure of the low-power revision but its outline; its power is
# judged at the top, which counts each slice at this level's own run on the same workload.
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=workload"             # the bench's sustained workload, whole, in func
mode = "func"
macro_mw.fakeram7_256x32 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline: the partition started at 70% utilization, with room for rounding to the grids
[[goal]]
figure = "die_area_um2"
max = 6800

