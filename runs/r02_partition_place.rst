.. ==========================================================================
.. r02_partition_place.rst
.. Run record: partition placed at MAC_LANES 8
.. ==========================================================================

====================================
R02 Partition placed at eight lanes
====================================

The partition was taken through synthesis, floorplan, power grid, scan and
placement with ``make LEVEL=rfe_shard place`` at commit 2104fc1, four
threads. The core is 95.976 by 127.17 um, sized for 53.3% at the floorplan;
repair, buffers and scan bring it to 58.5% after placement.

.. image:: img/rfe_shard_place.png
   :width: 350

The four accumulator banks stand on the west edge with their pins facing
east into the logic, and the dense store on the east edge with its pins
facing west. Signal and
clock pins are on the north edge.

The worst paths after placement are the fusion multiplier stages, each
about 19 cells deep::

  Startpoint: cand_dense[9]$_DFF_P_
  Endpoint: u_fusion.dense_byte1[11]$_DFF_P_
  ...
                                887.0   data arrival time
                                -3.5   slack (VIOLATED)

=========================  ==================  ==================
Figure                     Before repair       After placement
=========================  ==================  ==================
Worst setup slack          -120.1 ps           -3.5 ps
Total negative slack       -39,985 ps          -11.4 ps
Placed cells               26,584 (floorplan)  27,264
Global route overflow      not run             0
Scan chains                not stitched        10, at most 646 flops
=========================  ==================  ==================

The bank read-modify-write path (SRAM read, saturating add, forwarding
mux, SRAM write data) is within 4 ps of the period here as well. Both are
the paths to watch once the clock tree and wires are in. Hold, clock tree
and routing were not run. The first run of this flow left 4,428 supply
pins of repair buffers off their nets; the flow gate caught them and
``global_connect`` after placement now joins them.
