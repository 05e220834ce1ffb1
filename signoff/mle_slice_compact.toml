# ============================================================================
# mle_slice_compact.toml : sign-off of the partition, compact derivative
# ============================================================================

include = "signoff/mle_slice_compact.limits.toml"
design  = "designs/mle_slice_compact.json"

[vars]
stage = "6_final"

[files]
synth = "build/synth/slice_compact/synth.v"
def   = "build/pnr/slice_compact/$stage.def"
gds   = "build/pnr/slice_compact/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/mle_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mle_slice_shift.sdc"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/eco/src/rtl/models/fakeram7_256x32.sv"]

# The top's skid buffer, simulated where the bench places the slice
[[macro]]
name  = "fakeregfile_64x64"
model = ["build/eco/src/rtl/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets of the partition, derived in the specification from the
# registered boundaries on both sides of the channel
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["rst_n", "ctl_*", "wit_*"]
modes    = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name      = ["sum_*", "sts_*"]
modes     = ["func"]
output_ns = [0.0, 0.210]

# Scan data is idle in the functional mode and timed in shift.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.280]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.210]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained in the layout"
