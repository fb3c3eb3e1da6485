.. ==========================================================================
.. r07_partition_cts.rst
.. Run record: partition clock tree and hold repair
.. ==========================================================================

=============================================
R07 Partition clock tree, SRAM clocks and hold
=============================================

The partition's first clock tree was built from the R02 placement with
``make LEVEL=rfe_shard cts`` at eight threads. The tree builder was given
BUFx4, BUFx8 and BUFx12 in LVT, sink clustering, and clock wires estimated
on M5. The SRAM clock pins were taken off the net before the build, so
that the builder would not give them a macro tree of their own, and joined
to the nearest leaf buffer of the register tree afterwards.

Three problems showed in the first run. The SRAMs were clocked about 80 ps
after the registers, because a leaf net ran far to each SRAM's pin edge::

  mean register clock arrival        548 ps (SS)
  u_sparse.g_bank[2].u_ram.u_ram/rclk  639 ps
  u_store.u_ram.u_ram/clk              636 ps

Their inputs then missed hold at the fast corner by up to 121.5 ps
(``u_store.u_ram.u_ram/wd_in[108]``). Of 4,508 hold endpoints, about 820
were scan inputs: chains are stitched by placement before the tree, so
neighbours on a chain often sit on different branches, which spread over
about 80 ps. Hold repair then hit the buffer ceiling::

  [INFO RSZ-0032] Inserted 5767 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Two changes followed. Each SRAM clock pin now joins the buffer of its own
tree, within 30 um of the pin, whose arrival lies nearest 40 ps ahead of
the mean register arrival. An early SRAM clock eases hold at its inputs and
setup from its outputs and costs only setup into the SRAM. Hold repair may
also use the kit's HB delay cells, which the platform's rule against
fractional drives had barred, and up to 40% more buffers.

The table gives the figures after the stage, slow corner for setup and fast
corner for hold, placement parasitics.

==========================  ==============  ==============  ==============
Figure                      Leaf join       Early join      Early join, HB
==========================  ==============  ==============  ==============
Worst hold before repair    -121.5 ps       -87.7 ps        -87.7 ps
Hold endpoints              4,508           4,194           4,194
Hold buffers                5,767 (stop)    7,800           3,981
Cells after the stage       n.r.            36,572          33,253
Utilization                 n.r.            65.6%           64.6%
Worst setup slack           not reached     -4.2 ps         -0.6 ps
Worst hold slack            not reached     14.6 ps         -8.1 ps
==========================  ==============  ==============  ==============

The hold buffers remain the largest cost of the stage: the cell count grew
by 22%. Stitching the chains again after the tree, by leaf buffer, would
remove most of the scan-input repairs and was not tried. The remaining
-8.1 ps is repaired in the routing stage, which repairs hold again on global
route parasitics.

The first routing run of this database reached no global-route overflow,
-17.7 ps of setup and 9.6 ps of hold after repair on global-route
parasitics, and zero detailed-route violations after 33 minutes. It then
stopped in fill: the filler and decap cells have no timing view, so looking
them up as library cells found nothing (DPL-0050). The fill is now looked up
by master, and the routed database is written before fill.
