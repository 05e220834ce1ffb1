# mle_slice_1200: the hardened partition of Chiffonier-MLE in the 1.2 GHz speed grade
# The grade keeps every figure of the 1.06 GHz part except the core clock and the
# macro power, which follows the clock.
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 2.83        # 2.5 mW at 943 ps, scaled to 833 ps

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline: the partition of the 1.06 GHz part, so that the top keeps its floorplan
[[goal]]
figure = "die_area_um2"
max = 8700
