# ============================================================================
# chiffonier_mle_1200_reset.toml : sign-off of the grade top's reset mend
# ============================================================================

include = ["signoff/chiffonier_mle_1200.limits.toml", "signoff/chiffonier_mle.power.toml"]
design  = "designs/chiffonier_mle_1200_reset.json"

# The patched copy of the grade's sources is made by make mask-src, and its
# synthesis is the reference of the rewired spares.
[files]
synth = "build/synth/top_1200_reset/synth.v"
def   = "build/pnr/top_1200_reset/6_final.def"
gds   = "build/pnr/top_1200_reset/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/grade_1200/chiffonier_mle_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade_1200/chiffonier_mle_shift.sdc"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/mask/src/rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/mask/src/rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "mle_slice"
lef  = "build/abstract/slice_1200/mle_slice.lef"
gds  = "build/pnr/slice_1200/6_final.gds"
lib  = { slow = "build/abstract/slice_1200/mle_slice_ss.lib", typical = "build/abstract/slice_1200/mle_slice_tt.lib", fast = "build/abstract/slice_1200/mle_slice_ff.lib" }

# Scan data is idle in the functional mode and timed in shift.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained in the layout"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "outside reset pins, sampled by two flops of their own domain"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan inputs carry no data while scan_en is low and setup through them is false in func; make scan-idle shows that they then reach no register or output"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]",
          "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]",
          "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]",
          "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]",
          "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]",
          "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "command bits that no opcode defines are ignored, as the interface specification states"

# ----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.snap_req", "u_core_regs.wr_ack", "u_ring_node.snap_ack", "u_ring_node.wr_req"]
modes  = ["func"]
reason = "request and acknowledge of the four-phase write and snapshot handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage2_n"]
modes  = ["func"]
reason = "the core domain's reset state, taken into the ring domain to park its side of both handshakes"

# The change's registers are spares of release 1.4: spare_core_10_flop holds
# the mask, spare_core_11_flop its snapshot bit and spare_ring_05_flop the
# ring's copy of that bit.
[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.snap_data", "spare_core_11_flop"]
to     = ["u_ring_node.copy", "spare_ring_05_flop"]
modes  = ["func"]
reason = "snapshot data held while its request is high and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_addr", "u_ring_node.access_value"]
to     = ["u_core_regs.cmd_en", "u_core_regs.errors", "u_core_regs.scratch", "u_core_regs.chal_stale", "spare_core_10_flop"]
modes  = ["func"]
reason = "write address and value held while the write request is high and loaded on the synchronized request"

# ----------------------------------------------------------------------------
# Base layers of the released top
# ----------------------------------------------------------------------------

# The mend moves pin B1 of each reset synchronizer's bypass cell onto
# the second flop's net of the routed top (make final-top_1200_reset).
# It adds no cell, and its nets are routed on the signal layers M2 to M7.
[frozen]
start  = "build/pnr/top_1200_mask/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the test-mode reset mend is a metal change on the released top: every cell, fill and taps included, keeps its master and place, its frame stays, and the masks from V7 up stay as they are"

# ----------------------------------------------------------------------------
# Targets of the mend
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Twice the 4 nets that the change touches
[[goal]]
figure = "nets_rerouted"
max    = 8
