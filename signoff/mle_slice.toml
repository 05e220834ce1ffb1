# ============================================================================
# mle_slice.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/mle_slice.limits.toml"
design  = "designs/mle_slice.json"

[files]
synth = "build/synth/slice/synth.v"
def   = "build/pnr/slice/6_final.def"
gds   = "build/pnr/slice/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/mle_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mle_slice_shift.sdc"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained in the layout"
