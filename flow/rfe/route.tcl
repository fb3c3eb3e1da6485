# ==========================================================================
# route.tcl
# Top routing settings
# ==========================================================================

set route_adjustment        0.25
set min_clock_layer         M4

# Each rip-up round of the global router takes about a minute here
set route_iterations        10
set detail_route_iterations 64

# The ECO's first detailed route stalled at 180 violations from its second
# to its 64th iteration (run R16, trial Q5): it stops after 12, and up to
# three rounds route the nets named in the violations again
set eco_route_iterations 12
set eco_cleanup_rounds   3

# A second round of repair and route on the first round's extraction
set eco_rounds 2

# Repair of slew, capacitance, setup and hold on global-route parasitics,
# with the global router idle (trial R2 of run R17)
set route_repair 1
set route_repair_router_idle 1

# Extraction read up to 60% more slew than global-route parasitics on the
# long wires between the strip and the horizontal channel (run R15)
set route_slew_margin 20

# Channel layers held back from long wires between partitions. M2 stays
# open: an adjustment there took capacity below zero under the channel's
# taps (GRT-0113), and repair later stopped in the router (GRT-0228, run R16).
set channel_layers           {M3}
set channel_layer_adjustment 0.8
