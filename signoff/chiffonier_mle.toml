# ============================================================================
# chiffonier_mle.toml : sign-off configuration of the top
# ============================================================================

include = ["signoff/chiffonier_mle.limits.toml", "signoff/chiffonier_mle.power.toml"]
design  = "designs/chiffonier_mle.json"

[files]
synth = "build/synth/top/synth.v"
def   = "build/pnr/top/6_final.def"
gds   = "build/pnr/top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/chiffonier_mle_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chiffonier_mle_shift.sdc"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "mle_slice"
lef  = "build/abstract/slice/mle_slice.lef"
gds  = "build/pnr/slice/6_final.gds"
lib  = { slow = "build/abstract/slice/mle_slice_ss.lib", typical = "build/abstract/slice/mle_slice_tt.lib", fast = "build/abstract/slice/mle_slice_ff.lib" }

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
