# ============================================================================
# margins_compact.tcl : setup margins by stage, compact derivative
# ============================================================================

# The slice's placement and tree margins of the revision covered the slack
# that later repairs gave back, not the shift of the estimate, and left
# the revision's slice 171 ps over-repaired. The derivative's slice takes
# the largest endpoint shift measured on the revision's own build: 39 ps
# from placement to the built tree, and none from the tree to sign-off, so
# the tree keeps the route margin and the 10 ps that sign-off may miss by.
# Synthesis and the top keep the revision's values. Values in ps.
set setup_margin [dict create]
dict set setup_margin mle_slice       [dict create synth 210 place 45 cts 25 groute 15]
dict set setup_margin chiffonier_mle  [dict create synth 175 place 75 cts 45 groute 10]
