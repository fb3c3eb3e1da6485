.. ==========================================================================
.. r09_top_first_pass.rst
.. Run record: top clock tree and routing, first pass
.. ==========================================================================

=====================================
R09 Top clock tree and routing, first pass
=====================================

The top was first taken past placement in a trial folder, on partition views
written from the partition's placement, and then for real on the views of
the routed partition (R08), both with ``make LEVEL=rfe``. The placement of
both equals R05 within a few ps (-4.0 ps, 52.5%, 3,251 overflow markers in
the placement probe).

Clock tree, trial
-----------------

The core tree reaches its registers at a mean of 828 ps at SS: ten levels of
BUFx12 over the 208 by 334 um die, behind four delay buffers that the
builder put ahead of the core clock mux to balance the partitions' clock
pins. The APB tree is two levels deep (50 to 111 ps). In shift mode both
trees carry scan_clk, so the paths between the APB registers and the core
registers became hold paths with about 500 ps of skew::

  [INFO RSZ-0046] Found 3008 endpoints with hold violations.
          0 | ... | -186.357 | -85721.445 | u_core_regs.u_request_sync.stage1$_DFF_P_/D
      final | ... |  -32.192 |   -148.006 | register_read_data[18]$_SDFFE_PP0P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The trial's global route then had not finished after 40 minutes. Under
overflow the router gives up the clock nets' double spacing one net at a
time, with a full set of rip-up rounds for each (GRT-0273 for scan_clk,
clknet_0_clk, clknet_0_core_clk and on).

Two changes followed. The APB root now gets a chain of BUFx4 cells that
brings its registers' mean arrival to the core tree's (the flow measures the
gap and sizes the chain), and the top's tree is built without the
non-default rule.

Clock tree and routing on the final partition views
---------------------------------------------------

::

  flow: cts: mean register clock arrival 827.2 ps, SRAM clock target 787.2 ps
  flow: cts: apb_clk delayed by 7 buffers for a gap of 154.8 ps, now -17.6 ps
  flow: 6_cts: worst setup slack -0.4 ps, tns -0.7 ps, worst hold slack -34.1 ps
  flow: 7_route: global route overflow markers 2827, west half 2042
  flow: 7_route.global: worst setup slack -377.9 ps, tns -89223.8 ps, worst hold slack -228.3 ps

The remaining hold misses after the tree are the posting port registers
(``g_post[0].u_ingress.u_port.entry``): their inputs arrive at the mean
clock edge and the registers are clocked up to 80 ps later, and repair sized
gates but added no buffer. Global routing with ten rip-up rounds left 2,827
overflow markers, mostly horizontal, around the query buffers in the middle
of the strip and along the vertical channel between the partitions. Wires
detoured around them took setup to -378 ps on global-route parasitics.
repair_design on those parasitics ran 35 minutes on one thread without
finishing a pass and was stopped. The top's first pass therefore repairs
only hold after global routing (``route_repair 0``) and goes to detailed
routing with the overflow, to find every class of violation.

=============================  ==============  ==============
Figure                         Trial           Final views
=============================  ==============  ==============
Mean register clock arrival    828 ps          827 ps
APB root chain                 none            7 x BUFx4
Hold endpoints after the tree  3,008           2,648
Worst hold after the tree      -32.2 ps        -34.1 ps
Cells after the tree           50,474          49,910
Global route                   not finished    2,827 markers
=============================  ==============  ==============

The congestion comes from the floorplan: the strip at its least height and
the 12 um channels carry the streams to four partitions that offer only M7
above them. A new floorplan is the next step for the top.
