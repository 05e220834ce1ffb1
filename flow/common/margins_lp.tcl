# ============================================================================
# margins_lp.tcl : setup margins by stage, low-power revision
# ============================================================================

# Covers the largest endpoint shift to sign-off under 200 ps of stage
# slack, less the 10 ps that sign-off may miss by. Values in ps.
set setup_margin [dict create]
dict set setup_margin mle_slice       [dict create synth 210 place 195 cts 145 groute 15]
dict set setup_margin chiffonier_mle  [dict create synth 175 place 75 cts 45 groute 10]
