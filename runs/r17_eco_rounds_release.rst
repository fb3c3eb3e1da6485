.. ==========================================================================
.. r17_eco_rounds_release.rst
.. Run record: shift-mode hold, slow clock edges, ECO rounds, release run
.. ==========================================================================

=====================================================================
R17 Shift-mode hold, slow clock edges, ECO rounds and the release run
=====================================================================

R16's sign-off of trial Q5 left the top with these misses: setup at the
router's lanes, hold in the functional mode after the ECO, hold in the
shift mode at the APB inputs, 15 slew pins, one clock pin over the slew
limit, and the ECO's detailed route, which ended with 180 violations and
left 3 shorts. R17 traced each on Q5's own databases (flow of commit
89a881b, R11 partition views), changed the flow at the cause where one
was found, and then ran `make signoff` from a clean checkout.

Trials on Q5's databases
------------------------

=====  =======  ================================================  ======================================
Trial  Threads  Change                                            Result
=====  =======  ================================================  ======================================
S1     4        flow constraints time the functional ports        the flow now reads -147.4 ps at
                against scan_clk as the shift mode does           presetn on Q5's final database
                                                                  (sign-off: -152 ps); no new setup miss
T1     4        a register on a clock edge over 60 ps moves to    lane_value[104] moved, edge 28.5 ps at
                the nearest leaf of its tree (Q5 tree database)   SS; only macro and partition clock
                                                                  pins stay above 60 ps
E1     5        ECO database: the nets named in the router's      0 violations after 6 iterations, 13.6
                180 violations lose their wires, incremental      min; setup -63.2 ps, hold -7.5 ps in
                global route, detailed route                      core_clk, 14 slew pins
E2     6        ECO database: every signal wire destroyed,        stopped once E1 had converged, no
                guides kept, full detailed route                  result
G1     2        global route of Q5's tree database with the       setup -241.5 ps on global-route
                die margins beside the partitions closed on M2    parasitics against -149.8 ps with the
                to M6                                             margins open: rejected
E3     6        ECO stage: first detailed route stops after 12    21 min, 0 violations with no cleanup
                iterations, up to three cleanups as E1; the       needed; setup -68.9 ps, hold -14.7 ps,
                constraints of S1                                 19 slew pins
L1     6        cleanup code of the stage run on Q5's ECO         133 nets routed again, 0 violations
                database (180 violations)
E4     6        as E3 with a second round of repair and route     39 min, 0 violations in each round;
                on the first round's extraction                   setup -62.7 ps, TNS -422 ps, hold
                                                                  -9.9 ps, 23 slew pins
C1     2        global route of Q5's tree database with clock     setup -117.2 ps against -149.8 ps,
                nets on M6 and M7 alone (M4 to M7 in the flow)    194 slew pins against 273; the long
                                                                  clock nets' far loads 132 to 184 ps
                                                                  against 144 to 282 ps
C2     6        route stage on the release run's tree database    global route -276.1 ps (release:
                with clock nets on M6 and M7                      -318.8), repaired -175.0 ps and hold
                                                                  -32.0 ps (release: -210.4 and
                                                                  -104.2); detailed route at 44
                                                                  violations after 9 iterations
                                                                  (release: 7), stopped there to free
                                                                  the cores
=====  =======  ================================================  ======================================

Shift-mode hold at the APB inputs
---------------------------------

In the shift mode every port is timed against scan_clk at the core tree's
mean arrival. The APB registers hang on a root that the tree stage delays
by 14 buffers (283 ps at SS) to meet their core-side partners, so presetn
and the APB inputs reach registers about 250 ps after the reference edge,
and hold fails by up to 152 ps (presetn into the APB reset synchronizer).
The flow's constraints timed those ports against apb_clk and core_clk
only, so hold repair never saw the shift-mode view, and the resets' hold
exceptions covered every clock. The flow's constraints now carry the
shift mode's port delays on scan_clk as well, and the reset bounds and
hold exceptions name the functional clocks (S1).

Slow clock edge at lane_value[104]
----------------------------------

The tree builder hung lane_value[104], a port register in the horizontal
channel, directly on clknet_6_54, a level-six net whose driver stands in
the strip 150 um away, together with three leaf buffers beside the
register. The wire gave the register a 165 ps edge at TT (sign-off limit
60 ps). The tree stage now moves a register whose edge is slower than
60 ps at placement estimates (slow corner) to the nearest leaf of its own
tree within the port registers' reach (T1).

Setup at the router's lanes
---------------------------

The worst setup path of Q5 (-63 ps) ends at lane_value[103], a port
register toward shard 2 in the horizontal channel. Its last net, from a
repair buffer in the strip at (10.6, 292.4) um to the register at
(26.3, 145.0) um, runs 147 um on M3 and 35 um on M2: down the die's
2.16 um margin west of shard 0, since the partition obstructs M1 to M6.
It adds 129 ps of wire delay and a 390 ps edge. Closing the margins to
the global router made it worse (G1): the wires then take the channel's
detour. The cause is the floorplan's vertical capacity between the strip
and the horizontal channel, with no repeater site over the partitions; it
stays open.

ECO detailed route
------------------

Q5's ECO stalled at 180 violations from the second to the 64th iteration
of its detailed route, after a restart on DRT-1231. The violations lay in
the strip's densest rows (shorts and end-of-line spacing on M2 and M3,
cut spacing on V3 to V6), mostly between a new net and a routed one.
Search and repair cannot leave them inside the guides it was given. When
the nets named in the violations lose their wires and get new guides from
an incremental global route, the router reaches 0 in six iterations (E1,
and L1 with the stage's own code). The stage now stops its first detailed
route after 12 iterations and runs up to three such cleanups.

Hold after the ECO
------------------

One round of repair and route leaves new hold misses: repair reads the
changed nets from placement estimates, and their routes differ. On E3
hold fell from -7.0 ps at repair to -14.7 ps once routed, at the core
registers' read data. The stage now runs a second round on the first
round's extraction (E4).

==================  ============  ==========  =========  ==========  ==========
ECO on Q5's route   Setup WNS ps  TNS ps      Hold ps    Slew pins   Router
==================  ============  ==========  =========  ==========  ==========
Before (extracted)  -112.2        -2,083      -145.4     132         0
R16 stage (Q5)      -63.1         -594        -24.1      15          180
One round (E3)      -68.9         -1,707      -14.7      19          0
Two rounds (E4)     -62.7         -422        -9.9       23          0
==================  ============  ==========  =========  ==========  ==========

Hold before the ECO reads -145.4 ps in E3 and E4 because their constraints
include S1's shift-mode view; the Q5 stage ran without it. E4's second
round added 84 cells and resized 57 after the first round's 298 and 71.
Its hold miss is at lane_value[118] at FF, its slew pins are the
lane_value registers toward the lower partitions and seven leaf buffers
of one clock net (below).

Long clock branch to the horizontal channel
-------------------------------------------

Seven of the slew pins after the ECO are the inputs of leaf buffers
clkbuf_leaf_651 to 657 in the horizontal channel, on the net of
clkbuf_6_21, a level-six buffer in the strip about 150 um away: 326 ps
at SS after Q5's ECO, and 347 ps after E4's second round, against the
320 ps limit. The same branch put the capture clock of Q5's functional
hold miss (lane_word[70]) 160 ps after its launch at FF. The tree builder
places its upper levels where the sinks' centroid falls, in the strip,
and the wire to the channel's leaves runs round the partition, which has
no buffer site. A planned trunk down the vertical channel, whose rows can
hold clock buffers, would split that wire. It is not built in this run.


Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout with an
empty build folder, started at commit 1cdea02 with the partition at four
threads and the top at six. The checkout was advanced three times while it
ran, each time before the stage that the change reaches: to e641809 during
the top's placement (ECO settings in flow/rfe/route.tcl, read first by the
top's route stage), to e8422e3 during the top's detailed route and to
cbdfc05 after its ECO stage had stopped (flow/eco.tcl, read only by the
top's ECO stage). Each stage's stamp hashes its inputs, so every stage of
the run is what make rebuilds from cbdfc05.

Partition
~~~~~~~~~

The partition's stages reproduced R16's clean checkout exactly (flow
report: setup +8.5 ps, hold -1.2 ps at scan_in[8] on the flow's
constraints). Sign-off gives SIGNOFF PASS, 28 checks with the lock
compared, setup +12.3 ps, hold +2.1 ps, 20.34 mW at SS, 11,758 um2.

Top, up to the route
~~~~~~~~~~~~~~~~~~~~

==================  ============  ==========  =========  =========
Stage               Setup WNS ps  TNS ps      Hold ps    Overflow
==================  ============  ==========  =========  =========
Placement           -6.1          -51.1       +13.0      0
Clock tree          0.0           0.0         +3.8       n/a
Global route        -318.8        -78,129     -46.0      0
Route, repaired     -210.4        -61,154     -104.2     1
==================  ============  ==========  =========  =========

The tree moved no register for a slow edge: the seven pins over 60 ps
were the three SRAM and four partition clock pins, which the move skips
(the stage's message counts them as registers). The APB root took 12
delay buffers for a gap of 251 ps. On global-route parasitics the worst
paths ran from the embedding port registers into the query buffers'
write data through nets of 15 to 36 fF with edges of 240 to 320 ps.
Repair stopped inside the incremental global router (GRT-0232), as the
clean checkout of R16 did on GRT-0228, and the route was made again in
full on the partly repaired netlist. Q5, on the R11 partition's views,
read -128.7 ps at the same point and repaired to -95.7 ps. Detailed
routing reached 0 violations after 13 iterations.

The ECO stage first stopped in legalization (DPL-0036) on wire17267, a
buffer that repair had put over a partition, more than 100 rows from a
free site. The stage now retries with the place stage's longer move, and
was run again from the routed database.

Top ECO
~~~~~~~

The routed top read -213.0 ps of setup (TNS -74,475 ps), -142.7 ps of hold
and 644 slew violators after extraction. The ECO's first round repaired
that to setup +0.2 ps and hold -45.0 ps on its estimates, with 848 cells
added and 278 resized, and 2,429 nets to route again. Its detailed route
fell from 16,625 violations to 653 in its 12 iterations (1,676, 1,344,
874, 821, ... 672, 653), and its first cleanup, with the nets named in
those violations routed again, stalled near 1,440 (2,394, 1,496, 1,488,
1,454, 1,440). At that pace the stage would not have ended within the
session, and it was stopped at 12:12 after 65 minutes. Q5's ECO changed
586 nets after a repaired route stage; this one carried the repair that
the route stage had not made.

Both levels now sign off from their route stage by default, and the ECO
stage stays available (make LEVEL=rfe eco, or rfe_FINAL_FROM=7_eco). The
release run went on with ``make signoff rfe_FINAL_FROM=7_route
SIGNOFF_ARGS=--record`` in the same checkout, which rebuilt only the top's
final stage. The next step is at the route stage: repair with the global
router idle, then an incremental route of what legalization moved, as the
platform's own script orders it, so that repair on global-route
parasitics is not stopped by the router and the ECO stays small.

Top sign-off
~~~~~~~~~~~~

Sign-off of the top's route stage (final stage from 7_route) gives SIGNOFF
FAIL: 22 checks pass, among them DRC (0 judged markers, on 145 of 722
windows), placement, grid, equiv, rtl, gatesim, coverage, mutants, bench,
crossings, power and ir. The misses:

======================  ==============================  ==============================
Item                    R16 (Q5, after its ECO)         R17 (route stage)
======================  ==============================  ==============================
Setup, func SS          -63 ps, 48 endpoints            -213 ps, 1,080 endpoints
Hold, func FF           -24 ps                          -143 ps, 124 endpoints
Hold, shift             -152 ps at SS (presetn)         -143 ps at FF (router lanes);
                                                        APB inputs met, worst +23.7 ps
Slew over 320 ps        15 pins                         638 pins at SS
Port skew, core         25.9 ps (passes)                99 ps, lane_value[113]
Clock pin slew          165 ps at TT, 1 pin             31.6 ps (passes)
Routing, LVS            12 markers, 3 shorts            0 and 0 (pass)
Die area                70,303 um2                      70,303 um2
======================  ==============================  ==============================

routing, lvs and clocks also failed on pending rows that nothing fell
under any more (rfe:lvs:shorts, rfe:routing:*, rfe:clocks:slew/*); those
rows are removed. levels failed with "no run of its own has judged this
GDS", and power counted 32.27 mW without the partitions: the rerun of the
top's final stage took five minutes, so the top's sign-off started while
the partition's sign-off, beside it, had emptied its folder. A rerun of
power, ir and levels alone (``--out build/signoff/rfe_pir``) passes all
three: 113.6 mW with each partition at its 20.34 mW, IR 1.547% VDD and
1.413% VSS. ``make signoff`` now starts the top's sign-off after the
partition's. runs/signoff.csv held this run's record, whose top power_mw
(32.27) lacks the partitions, until R18 renewed it.

Own checks (make signoff, then ir_scaled, ir_map and hotspot again on
the rerun's ir output): scan shift simulation passes all 10 chains of the
partition and all 50 of the block; SLVT 5.1% (7,756 of 152,791 cells);
IR at 1.25 times 2.71% VDD and 2.29% VSS summed (limit 3%); hot-spot scan
passes, worst windows 1.345% VDD and 1.231% VSS; layout rules pass at
both levels except the top's utilization (42.8% against 53%); flat
timing fails with the top's misses: func SS setup -213 ps (1,059 of
65,136 endpoints) and hold -111 ps, func FF hold -143 ps, shift hold -111
ps at SS and -143 ps at FF.

Route stage with the router idle during repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial R2 ran the route stage on the release run's tree database (3
threads), with repair made while the global router is idle and an
incremental route afterwards of what repair and legalization changed, as
the platform's own global route script orders them. Repair did not stop:
setup went from -254.6 ps to -3.7 ps and hold to -1.7 ps on its own
estimates, and after the incremental route (0 overflow markers) the
global-route parasitics read -81.0 ps (TNS -828 ps), hold +0.2 ps and 39
slew violators, against the release run's -210.4 ps, -61,154 ps,
-104.2 ps and Q5's -95.7 ps. The trial stopped before detailed routing.
The top's route stage now repairs this way (route_repair_router_idle in
flow/rfe/route.tcl); the partition keeps the old order.

Its detailed route was then started on the trial's database and went from
29,797 violations to 8,167 in its first two iterations (the release run's
route: 28,255 and 8,188). It had not ended when the session stopped, so
the order is not yet judged after detailed routing or extraction.
