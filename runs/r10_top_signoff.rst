.. ==========================================================================
.. r10_top_signoff.rst
.. Run record: top routed and signed off, first pass
.. ==========================================================================

======================================
R10 Top routed, first full sign-off
======================================

The top was routed from the R09b global route without repair on the
congested estimates and with three detailed-routing rounds (``route_repair
0``, ``detail_route_iterations 3``, commit 7bb062c), then extracted, streamed
with the partitions' GDS and run through ``signoff run signoff/rfe.toml``
complete. The routing ran in two steps of a scratch folder while the
settings were found: global routing with the committed route stage, then
detailed routing from its saved database, with the same commands and the
three rounds that the committed settings now give. The result was taken
into build/rfe and the final stage run from it by make. The purpose of this pass is to show every class of violation, so
its figures are far from closure::

  [INFO DRT-0199]   Number of violations = 29854.    (round 0, 13 minutes)
  [INFO DRT-0199]   Number of violations = 3284.     (round 3)
  flow: 8_final: worst setup slack -411.9 ps, tns -99495.6 ps, worst hold slack -202.1 ps

.. image:: img/rfe_final.png
   :width: 300

In the picture the north partitions lie under the M7 wires that cross them
to the south partitions, and the vertical channel is filled with them.

Sign-off results, by class:

=============  ==========================================================
Check          Result
=============  ==========================================================
passed         lock, design, bench, coverage, mutants, gatesim, size,
               equiv, structure, crossings, placement, macros, grid,
               power, corners, parasitics, sdc, constrained, exceptions,
               goals
slack          setup -412 ps (1,307 endpoints) func SS; hold -202 ps func
               FF (partition rs_index into the merge), -158 ps shift FF
electrical     694 pins over the 320 ps slew limit at SS, one over the
               capacitance limit
clocks         port-register skew 79 ps against 47 ps
routing        3,372 router markers (cut spacing, end-of-line), 66 LVS
               shorts, VDD to VSS among them
drc            1,339 deck markers in 12 rules (M4 spacing and bends
               most), where routing left violations
rtl            247 RTL registers without a partner in the netlist
ir             VDD 2.37%, VSS 5.82% against 1.6%
levels         open, since the partition's own run is OPEN
=============  ==========================================================

The verdict is SIGNOFF FAIL with 20 checks passing. Power at the virus
window is 131.9 mW for the block at the typical corner, the four
partitions included. The run took 26 minutes at ``-j 8``, of which drc took
about 5. Its main figures are recorded in signoff.csv.

The own checks on this layout: the scan shift simulation passes all 50
chains on the final netlists; the SLVT share is 5.3% (9,262 of 173,525
standard cells of the block); the layout check passes every rule but the
channel width (12.024 um); flat timing with both levels' netlists and SPEF
fails with setup -530 ps at SS and hold -204 ps at FF; the hot-spot scan
fails on VSS, 39.7 mV (6.3%) in the window at (0, 324) um, with 6,176
windows over 2.4%.

Power and IR ran at sign-off's typical corner (0.70 V). Run alone at SS
(0.63 V) with ``power.corner = "SS"`` in a scratch copy of each
configuration, they gave 21.0 mW and 0.72% for the partition, and 2.54% on
VDD and 6.15% on VSS for the top.

The VSS drop is worst along the north edge of the strip: the VSS M9 straps
end at y = 323.6 um, so the bump row at y = 325 um has no strap under it
and the strip's VSS is fed from 25 um further south, through an M8 and M7
grid that the stream wiring shares. The VDD worst point is a clock buffer in
the vertical channel. The next top pass needs a floorplan with room for the
stream wiring, a grid whose straps reach every bump, and repair after
global routing.
