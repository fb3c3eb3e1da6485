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

