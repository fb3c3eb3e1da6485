.. ==========================================================================
.. r25_register_crossing_reset.rst
.. Run record: new layout with the register crossing held through resets
.. ==========================================================================

===========================================================
R25 New layout with the register crossing held through resets
===========================================================

R25 takes the RTL change of commit 81f0815 into the layout by a new run
rather than an ECO. A DROP_COUNT read met by the start of a core reset
could complete OKAY with 0, because the core cleared its read data in the
reset while the APB side could still see the acknowledge from before it.
The read data now has no reset, and the APB side's request fields keep
their values through an APB reset for the same reason. Both changes are in
the top's ``rfe_apb`` and ``rfe_core_regs``, and the partition is unchanged.

The run is ``make signoff SIGNOFF_ARGS=--record`` of commit fae3cb1, at 4
threads for the partition and 6 for the top. Its checkout was a clone of
92b7118 in which the partition was built first (``make rfe_shard``) and
which was then moved to fae3cb1 before ``make signoff`` started. The
commits between touch no input of a partition stage, so ``make signoff``
found every partition stage's stamp equal and rebuilt nothing there. Every
top stage and both sign-off runs come from fae3cb1. The run took 213
minutes from the start of ``make signoff`` and exited 2 on the open items
below.

Sign-off
--------

::

  SIGNOFF PASS rfe_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN rfe (not signed off): 27 passed; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record
  fail slew/func/SS: 88 pins over; worst place21211/Y 0.4009 ns (at most 0.32), _50018_/Y 0.4006 ns (at most 0.32)
  fail slew/func/TT: 48 pins over; worst _66832_/A 0.3811 ns (at most 0.32), _67262_/A 0.3767 ns (at most 0.32)
  fail slew/func/FF: 58 pins over; worst _66832_/A 0.3774 ns (at most 0.32), _67341_/A2 0.3756 ns (at most 0.32)
  fail die_area_um2: 70303 (at most 67400)

The electrical row of signoff/pending now covers only ``slew/*``. The six
slew items failed (the shift mode's three repeat the func figures) and
the six capacitance items and ``port_buffers`` passed, so nothing else is
waived. The partition's figures are R23's exactly.

The table compares the top with R23.

==============================  ======================  ======================
Top, sign-off                   R23 (e7b2e4f)           R25 (fae3cb1)
==============================  ======================  ======================
setup, worst mode and corner    +3.5 ps                 +1.9 ps
hold, worst mode and corner     +9.5 ps                 +10.3 ps
port skew (core_clk)            40.2 ps                 33.9 ps (limit 47 ps)
slew pins over, SS / TT / FF    82 / 29 / 36            88 / 48 / 58
cell area                       6,507 um²               6,488 um²
wire length                     543,102 um              520,306 um
power at SS, virus workload     112.36 mW               111.84 mW
IR at virus power, VDD / VSS    1.408% / 1.277%         1.340% / 1.210%
cells at synthesis              38,651                  38,669
==============================  ======================  ======================

The top's stages
----------------

The figures are on the flow's constraints at SS::

  flow: 5_place: worst setup slack -3.1 ps, tns -5.5 ps, worst hold slack 13.3 ps
  flow: 5_place: global route overflow markers 0, west half 0
  flow: 6_cts: worst setup slack 0.1 ps, tns 0.0 ps, worst hold slack 10.0 ps
  flow: 7_route.repaired: worst setup slack -54.7 ps, tns -95.5 ps, worst hold slack -9.9 ps
  flow: 7_eco.round1: worst setup slack -35.5 ps, tns -113.9 ps, worst hold slack -3.9 ps
  flow: 7_eco.round1.repaired: worst setup slack 0.4 ps, tns 0.0 ps, worst hold slack 10.1 ps
  flow: eco: round 1: 298 detailed route violations
  flow: 7_eco: worst setup slack 1.9 ps, tns 0.0 ps, worst hold slack 10.1 ps
  flow: 7_eco: 97 slew violators, 0 capacitance violators
  flow: 8_final: worst setup slack -3.0 ps, tns -3.0 ps, worst hold slack 10.3 ps

The ECO's incremental route ended with 298 violations in the router's own
report after three cleanups, with two DRT-1231 nets routed again, while
sign-off's routing, DRC and LVS checks of the final layout passed. Why the
two reports differ was not traced in this run.

Own checks
----------

The scan shift simulation passes all 10 chains of the partition and all
50 of the block. SLVT is 6.3% (9,648 of 152,649 standard cells). IR at
1.25 times virus power sums to 2.452% VDD and 2.038% VSS over both levels
(limit 3%), and the hot-spot scan passes (worst windows 1.170% VDD and
1.055% VSS against 2.4%). The top's own drop at 1.25 times is 1.674% VDD
against its 1.6% share, and the sum passes. The layout rules fail only
the top's utilization (42.7%).

Flat timing fails, with fewer and smaller misses than R23::

  mode   corner   setup ns   failing    hold ns   failing
  func   SS         -0.065     2/64618    0.019     0/64618
  func   FF          0.228     0/64618    0.004     0/64618
  shift  SS          3.276     0/94634    0.007     0/94634
  shift  FF          4.654     0/94634   -0.002     8/94634

The worst setup path runs from the strip's posting lane register
``lane_field[4]`` into ``u_shard2/pl_field_q[0]`` (-64.7 ps), a transport
crossing into a south partition as in R23. The second is
``post0_data[41]`` into its capture register (-3.3 ps). The eight hold
misses in the shift mode at FF are embedding port capture registers
(``emb0_data[60]``, -1.8 ps), against the flat view's port reference.

Not run
-------

``make handoff`` was not run on R25, so the hand-off views are still those
of release 1.1 (R22), whose RTL clears the read data in the core reset.
The committed IR and hot-spot maps in runs/img are R23's, and only the
top's layout picture is R25's.
