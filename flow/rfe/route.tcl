# ==========================================================================
# route.tcl
# Top routing settings
# ==========================================================================

set route_adjustment        0.25
set min_clock_layer         M4

# Each rip-up round of the global router takes about a minute here
set route_iterations        10
set detail_route_iterations 64

# Repair of slew, capacitance, setup and hold on global-route parasitics
set route_repair 1

# Extraction read up to 60% more slew than global-route parasitics on the
# long wires between the strip and the horizontal channel (run R15)
set route_slew_margin 20

# Channel layers held back from long wires between partitions
set channel_layers           {M2 M3}
set channel_layer_adjustment 0.8
