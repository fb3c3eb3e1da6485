# ==========================================================================
# route.tcl
# Partition routing settings
# ==========================================================================

set route_adjustment        0.25
set route_iterations        30
set min_clock_layer         M4
set detail_route_iterations 64
set route_slew_margin       0
