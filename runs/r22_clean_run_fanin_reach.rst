.. ==========================================================================
.. r22_clean_run_fanin_reach.rst
.. Run record: clean run of 67e244e and strip registers near their inputs
.. ==========================================================================

=========================================================
R22 Clean run of 67e244e and strip registers near inputs
=========================================================

R22 is one uninterrupted ``make signoff SIGNOFF_ARGS=--record`` of commit
67e244e from a clean checkout with an empty build folder, started at the
beginning of a session, at 4 threads for the partition and 6 for the top.
It is the first run of the transport band, the partition pin buffers, the
fitted route parasitics, the 20 ps route setup margin and the res_ready
stem rule as a whole (run R21). Beside it, trial T7 tried one more change
to the place stage on R20's scan database, in a checkout and build folder
of its own, and took the top through sign-off's layout and timing checks.

The partition gave SIGNOFF PASS with R20's figures (setup +12.3 ps, hold
+2.1 ps, 20.34 mW). The top gave SIGNOFF OPEN, 26 checks passing, with
setup, slew and the die-area goal open, and no check failing. DRC, LVS
and sign-off's routing check passed on the final layout::

  SIGNOFF PASS rfe_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN rfe (not signed off): 26 passed; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record
  fail setup/func/SS: -0.026936 ns (at least 0), g_emb[0].u_lane.query_hold$_SDFF_PP0_/QN to eb_data[111]$_DFFE_PP_/D; 44 of 13716 endpoints miss, by 0.4641 ns in all
  fail slew/func/SS: 126 pins over; worst _36944_/Y 0.4214 ns (at most 0.32), _49393_/Y 0.4199 ns (at most 0.32)
  fail die_area_um2: 70303 (at most 67400)

The table compares the top with release 1.0.

==============================  ======================  ======================
Top, sign-off                   R20 (5c1fea7)           R22 (67e244e)
==============================  ======================  ======================
setup, func SS                  -45.4 ps, 90 endpoints  -26.9 ps, 44 endpoints
TNS                             -1,094 ps               -464 ps
hold, worst mode and corner     +10.2 ps                +9.2 ps
slew pins over, SS / TT / FF    77 / 36 / 31            126 / 77 / 120
router markers at sign-off      0                       0
cell area                       6,469 um²               6,417 um²
wire length                     510,491 um              493,130 um
power at SS, virus workload     111.83 mW               111.24 mW
==============================  ======================  ======================

Of the 44 failing endpoints, 26 start at res_ready and end at the result
FIFO's skid registers. Hold repair, now kept off the port's net and the
port buffer's net, put its HB4 one gate further on, behind the NOR2 that
every skid register's path shares, where it costs the same 119 ps::

  R20  res_ready -> hold18107 HB4 (114.5 ps) -> input13454 -> ... -> skid_data    (45 of 90 endpoints)
  R22  res_ready -> input22423 -> _58505_ NOR2 -> hold26677 HB4 (119.1 ps)
                 -> _58506_ -> place20043 (fanout 100) -> skid_data[57]        -25.8 ps (26 of 44)

Ten endpoints are embedding data registers, from the lanes' query_hold,
count and the query loader's broadcast flag (worst ``eb_data[111]`` of
shard 1, -26.9 ps), and nine are result_write_beat registers from
``u_merge.head_score``. The worst path before and after::

  R20  g_emb[2].u_lane.u_port.capture_valid  ->  g_emb[2].u_lane.eb_valid   -45.4 ps
       (eb_valid in the horizontal channel, 143 um of M3 down the west margin)
  R22  g_emb[0].u_lane.query_hold            ->  eb_data[111]               -26.9 ps
       (shard 1's data register in the strip, fed by lane 0's select)

The slew misses went up from 77 to 126 pins at SS. Most are outputs of
x1 logic cells and the loads of a few buffered nets, all on wires that
placement and route repair sized on estimates, and the hold-only ECO
leaves every cell as it is.

Own checks on R22: the scan shift simulation passes all 10 chains of the
partition and all 50 of the block, SLVT is 5.1%, IR at 1.25 times virus
power sums to 2.489% VDD and 2.092% VSS over both levels, and the hot-spot
scan passes (worst windows 1.208% VDD and 1.062% VSS). Flat timing fails
only on the top's setup miss (-28 ps, 45 endpoints). Hold passes in both
modes at both corners, +9 ps in the shift mode at SS and +4 ps at FF, so
R20's shift hold misses on scan_en are gone on this layout. The layout
rules fail on the top's utilization (42.8%), as since R15, and on
partition_pins: 50 of the 232 partition outputs drive no buffer of their
own (the rule prints the first five, ``u_shard0/rs_score[17]`` and
``u_shard1/rs_index[0]``, ``[1]``, ``[2]`` and ``[4]``). Hold repair put
an HB4 on each of those pins' nets, between the pin and its pin buffer
(``hold26614`` ahead of ``pin_buffer_u_shard1_rs_index_0``, which drives
``u_merge.head_index[10]``), so the pin's one load is a hold cell.

Hold repair in the route and ECO stages now leaves the nets from partition
outputs to their pin buffers alone, as it does res_ready's stem (commit
8682a25). Trial T8 ran T7's route stage again with that rule, on T7's tree
database, and counted 8 padded pins on the routed database, all of them
padded already by the tree stage's hold repair::

  flow: route: 232 partition pin nets left without hold buffers
  flow: 7_route.repaired: worst setup slack 14.2 ps, tns 0.0 ps, worst hold slack 0.6 ps
  FAIL partition_pins  224 output buffers within 6 um, 664 transport registers in the strip, 4 shared by partitions

The tree stage's hold repair now leaves those nets alone as well. That
change has not been run.

Clean run of 67e244e, the top's stages
--------------------------------------

The figures are on the flow's constraints at SS: placement estimates,
global-route parasitics in the route stage and the ECO stage's own
extraction, which read the same as sign-off's in R20::

  flow: place: 473 transport registers in the strip and 4 that drive pins of several partitions stay free
  flow: place: 191 transport registers, 382 cells in the strip's band, furthest 0.1 um off its place
  flow: 5_place: worst setup slack -3.2 ps, tns -12.6 ps, worst hold slack 13.4 ps
  flow: 6_cts: worst setup slack 0.1 ps, tns 0.0 ps, worst hold slack 9.0 ps
  flow: 7_route.repaired: worst setup slack 6.2 ps, tns 0.0 ps, worst hold slack 0.2 ps
  flow: 7_eco.round1: worst setup slack -27.1 ps, tns -606.2 ps, worst hold slack -26.6 ps
  flow: 7_eco.round1: 161 slew violators
  flow: eco: round 1: 54 cells added, 0 resized, 0 removed
  flow: eco: net1590 routed again after DRT-1231 at result_write_beat\[13\]$_DFFE_PP_/SE
  flow: eco: net1578 routed again after DRT-1231 at res_data\[38\]$_DFFE_PP_/SE
  flow: eco: round 1: 573 detailed route violations
  flow: eco: round 1: cleanup 3, 226 nets routed again, 642 detailed route violations
  flow: 7_eco: worst setup slack -26.9 ps, tns -598.0 ps, worst hold slack 9.2 ps

After extraction the worst endpoints were the embedding data registers of
shard 1 from lane 0's query_hold (-27.1 ps at ``eb_data[111]``) and the
result FIFO's skid registers from res_ready (-25.7 ps).
T6's lane 3 paths (-53.5 ps) no longer fail. Without the fitted wire figure
at placement the slew violators fell from T6's 423 to 161.

The ECO's hold repair added 54 cells. The router then stopped on two pins
of scan-enable nets without an access point (DRT-1231). The flow destroyed
those nets' wires and routed them again, and the first route ended with
573 violations. Three cleanup rounds, each taking the nets named in the
violations, did not lower the count (642 after each). 357 of the 642 lie
at the strip's west end (x 0 to 20 um, y 320 to 360 um), where the lanes'
ports and their capture registers stand. In R20 the same ECO added 49
cells and routed clean. The route stage's own database had no router violation, so
the markers come from the ECO's incremental route alone. Sign-off's
routing check on the final layout reported none of them, and DRC and LVS
passed, so they stand only in the router's own report
(``build/rfe/7_eco.drc.rpt``). The ECO's route was not changed.

The pictures in ``runs/img`` come from R22's databases: the routed top
and partition (``make pictures``), the top's congestion maps from its route
stage's global route (``make LEVEL=rfe congestion_image``), and the IR and
hot-spot maps from its own checks. The congestion maps show no overflow,
with M7 busiest over the north partitions.

Trial T7: strip registers near their inputs
-------------------------------------------

In T6 the worst path ran from lane 3's count register to ``eb_data[218]``.
Its logic stood at the strip's west end with the lane, and the register
stood 113 um east, straight above shard 3's pin, where the second global
placement had pulled it. The same path read +163.9 ps on placement
estimates of the routed database and -53.5 ps after extraction::

  Stage on the path (T6)                       Placement est.   Extracted
  place19133/Y  BUFx10, select, fanout 80         111.4 ps         116.6 ps
  _46388_/Y     AOI21x1 at the select's far end    78.5 ps         181.4 ps
  _55942_/Y     AOI21x1 after 113 um, one load     55.7 ps         129.0 ps
  launch clock less capture clock                  95.0 ps         107.9 ps
  slack                                          +163.9 ps         -53.5 ps

The select net had 129 um of wire, most of it on M2 and M3, and the one
net from the mux to the register 165 um of routed wire for a 113 um span.
Both lay inside a path of five logic levels, while the register's run to
its pin has the partition input's budget of 564.7 ps.

A probe of T6's placement gave each transport register's distance from
the centre of the registers and macros that start the paths into its D
input. The data registers of shards 1 and 3 stood a median 108 and 97 um
from their inputs, and their worst slacks were -5.2 and -53.5 ps. Those of
shards 0 and 2 stood 91 and 72 um away, at +52.0 and +108.5 ps, since their
pins lie at the lanes' end of the strip.

The place stage now holds a transport register of the strip that stands
further than 40 um from the centre of its inputs after the first global
placement at 40 um from that centre, on the line towards its pin, FIRM
through the second global placement (``transport_fanin_reach``, commit
4c05872). Registers below the strip go to the band as before. In T7, 312
of the 473 strip registers moved, and the data registers of shard 3 stood a
median 49 um from their inputs and 41 um from their pins::

  flow: place: 312 transport registers of the strip held within 40 um of their inputs, furthest 61.9 um off its place
  flow: 5_place: worst setup slack -4.5 ps, tns -16.6 ps, worst hold slack 13.0 ps
  flow: 6_cts: worst setup slack -0.1 ps, tns -0.1 ps, worst hold slack 10.0 ps
  flow: 7_route.repaired: worst setup slack -3.0 ps, tns -14.2 ps, worst hold slack 0.3 ps
  flow: 7_eco.round1: worst setup slack -25.2 ps, tns -37.2 ps, worst hold slack -7.4 ps
  flow: 7_eco.round1: 75 slew violators
  flow: eco: round 1: cleanup 3, 1 nets routed again, 16 detailed route violations
  flow: 7_eco: worst setup slack -25.2 ps, tns -267.6 ps, worst hold slack 9.9 ps

T7 ran at 4 threads from R20's synthesis, with the top's floorplan, grid
and scan stages rebuilt by main's scripts, on R20's partition views, which
R22 rebuilt with the same figures. Its top then went through
``make LEVEL=rfe final`` and ``signoff run --only layout,timing,goals``
(bench, logic, DRC and LVS not run):

==============================  ======================  ======================  ======================
Top, sign-off                   R20 (release 1.0)       R22 (67e244e)           T7 (trial)
==============================  ======================  ======================  ======================
setup, func SS                  -45.4 ps, 90 endpoints  -26.9 ps, 44 endpoints  -25.2 ps, 8 endpoints
TNS                             -1,094 ps               -464 ps                 -37 ps
hold, worst mode and corner     +10.2 ps                +9.2 ps                 -2.1 ps shift FF,
                                                                                80 endpoints
slew pins over, SS              77                      126                     67
sign-off routing violations     0                       0                       5 (one net)
==============================  ======================  ======================  ======================

No embedding data or lane register fails in T7. Its worst path is local
to posting ingress 1 (``s2_eoq`` into ``s2_impact[3][5]``, -25.2 ps), where
an SDFHx1, an INVx1 and an AND3x1 drive 7 to 16 fF at slews of 110 to
255 ps. The ECO repairs hold only, so nothing sizes these cells on the
extracted wires. The hold misses in the shift mode at FF are the posting
ports' input registers (``post3_data[33]`` into its capture register,
-2.1 ps) and one scan input.

T7's five markers are one net, ``net1225``, from a wire buffer in the
horizontal channel up to ``u_merge.head_score[99]`` in the strip. The
router took it up the vertical channel and shorted it against u_shard1's
west edge at y 272 um on M2 to M6. It was the one violation of the route
stage and grew with each cleanup round of the ECO. T6 ended with 11
violations after two cleanups in the same way.

Not run
-------

T7 ran no bench, logic, DRC or LVS check of sign-off and none of the own
checks, and its power figure (30.9 mW) comes without the bench's
activity. T7's change is in main (4c05872) but has not been through a
clean ``make signoff``. The ECO's incremental route, which left 642
violations in the router's report in R22, was not changed, and an attempt
to route R22's ECO database again with 64 iterations was stopped unfinished
once sign-off had passed the layout.
