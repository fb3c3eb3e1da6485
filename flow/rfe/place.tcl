# ==========================================================================
# place.tcl
# Top placement settings
# ==========================================================================

# The strip and the horizontal channel hold the top's cells at about 70%
# once the vertical channel is closed to placement
set place_density 0.72

# The strip carries every horizontal wire of the top: placement spreads
# cells where the router's estimate runs short
set place_routability 1

# Each rip-up round of the congestion probe takes over a minute at the top
set route_probe_iterations 8

# Pins go first, from the sides and macros alone: a first pass without
# pins drew the cells to the die's centre, inside the channels and the
# partitions, and global placement then diverged (runs R12 to R14)
set place_pins_first 1

# The vertical channel holds clock tree and repair buffers only
set channel_buffers_only 1

# Transport registers that a first global placement leaves below the strip
# move into a band of rows at its south edge, and every partition output
# gets a buffer in the rows above its pin
set transport_band  1
set transport_rows  20
set pin_buffer_rows 4
set pin_buffer_cell BUFx4_ASAP7_75t_L

# Transport registers of the strip stay this close to the centre of their
# inputs (um)
set transport_fanin_reach 40

# Layout rule: pin buffers this close to their pins (um)
set pin_buffer_reach 6

# Port buffers further than this from their pins move to them (um)
set port_buffer_reach 10
