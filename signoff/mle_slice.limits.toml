# mle_slice: the hardened partition of Chiffonier-MLE, placed four times
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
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

# Outline at RTL freeze: the 54% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 8700
