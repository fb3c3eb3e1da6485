.. ==========================================================================
.. r18_channel_clock_trunk.rst
.. Run record: clock trunk to the horizontal channel
.. ==========================================================================

===========================================
R18 Clock trunk to the horizontal channel
===========================================

R17 left the top with hold misses at the port registers of the horizontal
channel, seven leaf buffers of that channel over the slew limit and one
port register 99 ps from the mean arrival. All three trace to the tree
builder's branches from the strip to the channel: level-six buffers at the
strip's south edge drive leaf buffers about 150 um away, and the wires run
round the north partitions because M7 over them is taken by the transport
to the south shards. R18 builds the trunk that the plan puts in the
vertical channel, and takes the top through the route stage that repairs
with the global router idle (trial R2 of R17).

Trunk
-----

The tree stage now takes every leaf buffer of the horizontal channel that
is fed from outside the channel off its branch and removes the branches
left without a load. A chain of BUFx12 cells at most 40 um apart runs from
below the tree's first buffer (clkbuf_0_core_clk, in the vertical channel)
down the middle of the vertical channel to a hub where the channels cross.
The hub drives an arm buffer to each side, and each arm a buffer for each
group of up to ten leaves at the group's centroid. That is five buffers
from the first buffer to the leaf, as on the tree's own branches, and the
stage would add BUFx4 delay cells at the trunk's head for a remaining gap
to the mean register arrival. The APB root's delay chain now counts 25 ps
a BUFx4, the figure that R17's chain gave (12 cells, 300.6 ps).

Trial T1 ran the tree stage on the placement of R17's clean checkout at
four threads; the run's own tree stage at six threads gave the same
figures.

=================================  ==============  ==============
Tree stage, R17 placement          R17             R18 (T1)
=================================  ==============  ==============
Channel leaves on the trunk        none            42 (347 registers)
Channel registers from the mean    n/a             -6.0 ps
APB delay chain                    12 cells        7 cells
APB mean from its partners         -49.3 ps        +7.2 ps
Port registers from the mean       -14.2..+114.2   -15.8..+28.4 ps
Flops over the 60 ps clock edge    0 (7 macro      0, slowest
                                   pins counted)   29.1 ps
Setup after the stage              0.0 ps          -11.6 ps
Hold after the stage               +3.8 ps         +3.5 ps
=================================  ==============  ==============

The stage's setup miss (-11.6 ps) runs from the merge's head registers
in the channel, now on the trunk at 560 ps, to result_write_beat in the
strip at 486 ps; the route stage's repair takes it.

Route stage
-----------

The run continued in the checkout of R17's clean run (build folder of
cbdfc05), advanced to 57ed894. Stages up to placement kept their stamps
and were not rebuilt. The partition's route and tree stages ran again for
the changed scripts and reproduced R17's databases byte for byte, so its
final stage and views were not rebuilt, and its sign-off gives SIGNOFF
PASS again (28 checks, lock compared): setup +12.3 ps, hold +2.1 ps,
20.34 mW at SS.

The top's route stage repairs with the global router idle and then routes
what changed incrementally (trial R2 of R17):

==========================  ============  ==========  =========  =========
Top, parasitics of          Setup WNS ps  TNS ps      Hold ps    Overflow
==========================  ============  ==========  =========  =========
Global route, R17           -318.8        -78,129     -46.0      0
Repaired, R17               -210.4        -61,154     -104.2     1
Repaired, R17 trial R2      -81.0         -828        +0.2       0
Global route, R18           -296.7        -112,795    -7.9       1
Repaired (estimate), R18    -46.7         -841        -5.2       n/a
Repaired, R18               -33.9         -1,016      -13.9      1
Extracted (final), R18      -80.0         -1,936      -4.4       n/a
==========================  ============  ==========  =========  =========

Repair no longer stops inside the router. On global-route parasitics the
remaining misses were res_ready into the result FIFO's skid registers
(-33.9 ps, through a hold buffer that the tree stage put on the input and
setup repair shrank, and a second one that hold repair added) and the
query buffers' write data at FF (-13.9 ps). After extraction the worst
paths run from the embedding port's ready register into eb_valid
(-80.0 ps) and from the router's select registers into lane_value
registers of the horizontal channel (-73.1 ps). 190 pins break the slew
limit at SS in the flow's report: 50 inputs of the channel's lane
registers, 35 placement and wire buffers on the nets from the strip to
the channel, 14 of the merge's head registers, 11 embedding lane
registers and a few others.

Detailed routing went from 23,266 violations to 2 in nine iterations and
stayed at 2 for the remaining 55: two M4 spacing markers between signal
wires in the die's 2.2 um east margin and the obstruction at u_shard1's
east edge (nets net16204 and net16003, repair buffers' nets).

Sign-off of the route stage
---------------------------

``signoff run signoff/rfe.toml`` on the route stage (folder
``build/signoff/rfe_route``) gives SIGNOFF FAIL, 24 checks passing, among
them DRC (0 judged markers on 145 of 722 windows), LVS, grid, power
(113.75 mW), IR (VDD 1.572%, VSS 1.457% against 1.6%), levels,
equivalence, gate simulation and crossings.

===========================  ===================  =====================
Top sign-off item            R17 (route stage)    R18 (route stage)
===========================  ===================  =====================
Setup, func SS               -213 ps, 1,080 ends  -80.0 ps, 100 ends
Hold, worst                  -143 ps FF           -13.8 ps shift FF
Slew pins over, SS           638                  188
Port skew                    99 ps, 1 register    52.4 ps, 27 registers
Router violations            0                    2
IR VDD / VSS                 1.547% / 1.413%      1.572% / 1.457%
===========================  ===================  =====================

The hold misses are three endpoints behind scan_in[42], the first flop of
a chain in the strip's NW corner. The record check failed only because
runs/signoff.csv still held R17's figures.

The port-skew miss moved. The channel's registers now sit 17 to 26 ps
before the mean at SS and no longer pull it up, so the mean fell from
560.8 to 543.4 ps, while the strip's NW corner, where the embedding port
registers of streams 0 and 1 stand, reads 15 to 52 ps after it (R17: 0 to
26 ps). Its clock path is 10 to 25 ps slower at each of the last four
levels than a branch of the strip's middle (clkbuf_6_58 drives 20 loads
and 31 fF with a 45 ps edge, its leaf 15 loads), although the tree stage
balanced it to within 15 ps on placement estimates. The routed clock nets
of that corner, the most crowded region of the top, are longer than the
estimate, and the tree stage cannot see that. Global-route parasitics do
see it: on the route stage's global-route database the NW corner's 671
registers read +37.4 ps on average and +55.9 ps at most from the mean,
against +19.6 ps and +28.1 ps at placement estimates, so a fix can be
judged at global route.

Trials G1 and M1: M3 in the die's margins
-----------------------------------------

The last net of the worst lane_value and eb_valid paths ran 143.5 um on
M3 down the die's 2.16 um west margin (net16088, wire16108 to wire16107).
Trial G1 gave M3 in the margins beside the partitions the channels' 0.8
adjustment, so that such wires take M5. On global-route parasitics before
repair, WNS went from -296.7 to -273.4 ps and TNS from -112,795 to
-104,607 ps, and lane_value[58] and [124] from -91.7 and -108.7 ps to
+30.3 and +21.4 ps. Trial M1 ran the whole route stage with it: after
repair it read -79.8 ps and TNS -1,356 ps against -33.9 ps and -1,016 ps
without it, the worst paths now input ports into their capture registers
through hold buffers (post1_data[20], post0_data[46], emb3_data[126]).
The change was not taken. M1 was stopped in detailed routing.

Trial P1: port registers moved on global-route parasitics
---------------------------------------------------------

Trial P1 ran the tree stage's port-register move again in the route
stage, on global-route parasitics, before repair: a port register further
than 15 ps from the mean moves to a leaf within 20 um whose arrival lies
nearer the mean. It moved 294 of 914 port registers, and they still read
-25.7 to +56.7 ps from the mean afterwards: every leaf within reach of the
NW corner's port registers is late as well. Repair then stopped on an
inconsistent parasitics state (EST-0104) after the incremental route of
the moves. The change was not taken. The NW corner's branches have to be
built earlier in the tree itself.

Trial N1: smaller leaf clusters
-------------------------------

The tree builder chose clusters of up to ten registers within 50 um on its
own. Trial N1 built the tree on R17's placement with at most ten within
25 um (615 clusters against 688) and routed the tree database globally;
the baseline is the run's own tree database routed the same way.

===========================  ==============  ==============
Tree database, from mean     R18 tree        N1 tree
===========================  ==============  ==============
Placement, all registers     -44.2..+30.3    -29.2..+30.2
Placement, NW corner mean    +19.5           +19.1
Global route, all registers  -46.0..+54.1    -40.5..+36.1
Global route, NW corner      +29.7, max      +29.3, max
                             +54.1           +36.1
===========================  ==============  ==============

The corner's average is unchanged, but its latest registers, the port
registers over the limit at sign-off, come 18 ps earlier on global-route
parasitics. The top's tree stage now uses these clusters
(``clock_cluster_size``, ``clock_cluster_diameter``).

N1's full tree stage and the route stage's global route then followed
at eight threads (flow of bca0f8e):

===============================  ==============  ==============
Top, flow report                 R18             N1
===============================  ==============  ==============
Tree stage setup / hold          -11.6 / +3.5    -14.6 / +9.8
Cells after the tree stage       49,767          49,259
Global route WNS / TNS           -296.7 /        -235.2 /
                                 -112,795        -48,505
Global route hold                -7.9            -1.5
Global route overflow markers    1               0
NW corner from the mean, global  +37.4, max      +27.1, max
route                            +55.9           +35.4
===============================  ==============  ==============

Its repair with the router idle read 0.0 ps on its own estimates, and
after the incremental route -68.5 ps, TNS -723 ps, hold +2.2 ps, no
overflow and 69 slew pins in the flow's report (R18: -33.9 ps, -1,016 ps,
-13.9 ps, 1 marker). Its worst paths are again input ports into their
capture registers through hold buffers (post0_data[47], post1_data[37],
post0_data[43]), then the router into lane_value (-48.3 ps). Its detailed
route and sign-off had not run when this record was written.

Input ports and hold buffers
----------------------------

In R17's trial R2, in M1 and at res_ready here, the worst setup paths on
global-route parasitics run from an input port through one or two
HB4xp67 hold buffers. At FF one HB4xp67 adds about 43 ps and at SS 110 to
210 ps, so a port with 470 ps of input delay at SS has little room for
two. At res_ready the tree stage's hold repair added an HB4xp67, the route
stage's setup repair shrank it to a BUFx4 and its hold repair then added
another HB4xp67. The port's hold need at FF without padding was about
10 ps (probe of the tree database: +32.8 ps with one HB4xp67). This is
left for the next run.

ECO stage on the route database
-------------------------------

The ECO stage ran on the route stage's database beside its sign-off. Its
first round repaired on the route's extraction to -62.5 ps and hold
+10.1 ps (267 cells added, 177 resized, 967 nets routed again), and its
detailed route ended at the same two markers at u_shard1's east edge. The
first cleanup routed those two nets again and left four, and each cleanup
ran its 64 iterations at about a minute each, so the stage was stopped
after 57 minutes. The cleanups now stop after the first route's 12
iterations (0d1fa70). Trial E1 reran the stage from the same database
with that cap. Its three cleanups left 4, 6 and then 8 markers, each one
routing the same two nets again. The first round's extraction then read
-185.7 ps (TNS -1,381 ps against -1,936 ps before the ECO), hold +9.2 ps
and 37 slew pins (190 before). Its second round repaired to -62.8 ps on
that extraction (52 cells added, 97 resized) and was routing when this
record was written. The ECO therefore stays off the default path.

Trial N1's full tree stage (below) ended at setup -14.6 ps, TNS -130 ps
and hold +9.8 ps with 49,259 cells, against the run's -11.6 ps, -97.6 ps,
+3.5 ps and 49,767 cells.

Sign-off run and own checks
---------------------------

``signoff run signoff/rfe.toml --record`` then ran on the same databases
into the default folder, with the partition's own sign-off (run first, on
the same partition databases) beside it in runs/signoff.csv. It gives the
figures of the table above, with the routing miss now the only failing
check besides the open ones. The own checks ran one by one as ``make
signoff`` runs them:

==========================  ===============================================
Own check                   R18
==========================  ===============================================
scan_sim                    pass, 10 of 10 partition chains, 50 of 50 block
                            chains
check_layout                partition pass; top fails on utilization only
                            (42.8% against 53%)
slvt_share                  pass, 5.8% (8,916 of 153,280 cells)
flat_timing                 fail: func SS setup -80 ps, hold -8 ps (SS and
                            FF), shift hold -23 ps at SS and -28 ps at FF
                            (45 endpoints: scan_en into u_shard2's bank
                            registers, scan_in[42], embedding inputs)
ir_scaled                   pass, VDD 2.743%, VSS 2.347% (limit 3%)
ir_map, hotspot             pass, worst windows VDD 1.365%, VSS 1.255%
each _test target           rejects its bad input
==========================  ===============================================

``make handoff`` wrote the views from these databases. They are not a
release.
