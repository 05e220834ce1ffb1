# ============================================================================
# routing.tcl : mle_slice global routing settings
# ============================================================================

# Read by the clock tree stage, which repairs hold on global routes, and by
# the routing stage.
set route_adjustment     0.25
