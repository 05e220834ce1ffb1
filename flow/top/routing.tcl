# ============================================================================
# routing.tcl : chiffonier_mle global routing settings
# ============================================================================

# Read by the clock tree stage, which repairs hold on global routes, and by
# the routing stage.

# The centre channel is the only place with horizontal tracks between the
# bands, and with the stock 0.25 its east half stayed 5 to 6 tracks a gcell
# over the derated capacity while free tracks were left. The top takes less.
# The 1.2 GHz grade's repairs put more buffers in the channel, and at 0.15
# its west mouth stayed over the derated capacity once every held net had
# settled (one edge by one track). The grade takes 0.10 (ROUTE_ADJUSTMENT),
# with which detailed routing ends clean.
set route_adjustment     [env_or ROUTE_ADJUSTMENT 0.15]

# M7 carries no cell pins and is the only vertical layer over the slices.
# Where the south row's top edge cuts a gcell, M7 alone is left, and the
# general adjustment took that gcell to 4 wires on 3 tracks.
set route_layer_adjustments {M7 0.0}
