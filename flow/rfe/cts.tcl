# ==========================================================================
# cts.tcl
# Top clock tree and hold settings
# ==========================================================================

# Clock muxes placed beside their functional clock pin
set clock_root_nets {core_clk}

# SRAM clock pins join the tree this far ahead of the registers (ps), from
# a buffer within reach (um). The result FIFO stands at the strip's east
# end, where the nearest leaf of the tree lies over 30 um away.
set sram_clock_lead  40
set sram_clock_reach 60

# Port registers move to a leaf of their own tree whose arrival lies within
# this window of the mean register arrival (ps), within reach (um), at most
# this many to a leaf, each um of distance counted as this many ps
set port_clock_window        15
set port_clock_reach         20
set port_clock_loads         3
set port_clock_distance_cost 0.5

# A register whose clock edge is slower than this at placement estimates
# (ps, slow corner) moves to the nearest leaf: sign-off allows 60 ps at TT,
# and the edge is slower at SS
set clock_pin_slew_limit 60

# The APB tree is two levels deep and the core tree ten. Both carry
# scan_clk in shift mode, so the APB root is delayed to the core's mean
# arrival by a chain of buffers of about this delay each (ps). Twelve of
# them gave 300.6 ps in run R17, where a step of 20 ps left the APB tree
# 49 ps late.
set clock_root_balance {apb_clk core_clk}
set clock_delay_cell   BUFx4_ASAP7_75t_L
set clock_delay_step   25

# Leaf clusters of at most ten registers within 25 um. The tree builder's
# own choice (ten within 50 um) left the strip's NW corner up to 54 ps
# after the mean on global-route parasitics, and 27 of its port registers
# over sign-off's 47 ps (run R18); these clusters brought the latest
# register to 36 ps on the same placement (trial N1 of run R18).
set clock_cluster_size     10
set clock_cluster_diameter 25

# Under overflow the global router drops the clock nets' double spacing one
# net at a time, with a full set of rip-up rounds for each. The top's tree
# is therefore built without it.
set clock_ndr none

# Hold margin (ps) at the fast corner over the placement estimate
set hold_margin 10

# Leaves of the horizontal channel hang on a trunk down the vertical
# channel, with its buffers at most this far apart (um) and at most this
# many leaves to a group buffer
set channel_clock_trunk   {core_clk}
set channel_trunk_spacing 40
set channel_trunk_group   10
