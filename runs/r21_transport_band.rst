.. ==========================================================================
.. r21_transport_band.rst
.. Run record: transport band, fitted parasitics and the top's area
.. ==========================================================================

========================================================
R21 Transport band, fitted parasitics and the top's area
========================================================

Release 1.0 (R20) left the top with setup -45.4 ps (90 endpoints), 77 slew
pins and the die-area goal open. A clean run of main after the release
(feeders aligned, commit ac1fb86) read -32.3 ps, 53 endpoints and 53 slew
pins. R21 changes the top's placement and parasitic estimates at their
causes and measures each change in trials on R20's scan database (the
RTL, synthesis, floorplan, grid and scan stages of R20 unchanged), each
in a checkout and build folder of its own. It also measures the top's
area by class and a clock-gated top at the goal's strip height. No run of
R21 went through sign-off. The next release run is a clean
``make signoff`` of one commit.

Trials
------

Every trial ran the top from R20's scan database (the gated ones from a
synthesis of their own) on R20's partition views, in a checkout and build
folder of its own. The figures are on the flow's constraints at SS, on
global-route parasitics for the route stage and on the flow's extraction
for the ECO stage, which read the same as sign-off's in R20.

=====  =======  ========================================  ==============  ==============  ================  ==============================
Trial  Threads  Change                                    Place ps        Tree ps, hold   Route stage ps    After extraction
=====  =======  ========================================  ==============  ==============  ================  ==============================
T1     6        band above the pins, pin and port         -3.4, -14       +0.3, -0.1      stopped           not run
                buffers, platform RC
T2     6        T1 with fitted RC, 20 ps setup margin,    -2.1, -6        0.0, +9.1       +16.8, hold +4.8  -62.7, TNS -951, hold +8.3,
                res_ready stem                                                                              74 slew pins (ECO)
G1     4        gated top at 68.21 um, density 0.72       diverged        not run         not run           not run
G2     4        G1 at density 0.85                        diverged        not run         not run           not run
G3     6        gated top at 84.1 um, as main             -4.7, -37       0.0, +10.0      -144.3 before     not run
                                                                                          repair, stopped
T5     6        band at the x of a first placement        -3.7, -22       stopped         not run           not run
T6     6        band only below the strip, placement      -4.4, -23       +0.1, +9.6      +20.1, hold +8.4  -53.5, TNS -684, hold +10.0,
                wire figure fitted                                                                          423 slew violators (ECO round 1)
=====  =======  ========================================  ==============  ==============  ================  ==============================

Transport registers
-------------------

In R20's placement 127 of the 128 lane_value registers of the south
partitions, the lane_word, lane_field and lane_valid registers of shard 2
and the eb_valid register of lane 2 stood in the horizontal channel beside
their partition's pins. The 150 um crossing over a north partition then lay
inside a top register-to-register path, behind the router select and the
impact-times-weight product, while the path from the lane register to the
partition pin used a few um of its 564.7 ps budget. The worst sign-off path
of R20 ended at ``g_emb[2].u_lane.eb_valid`` through a 143 um M3 wire down
the die's west margin.

Trial T2 placed every register that drives a partition input, with its
inverter, in a band of 20 rows at the strip's south edge straight above
its pins before global placement and held it FIRM. Every partition output
got a BUFx4 in the four rows above its pin, and every port buffer further
than 10 um from its pin moved to it after the first legalization. Trial T2
also took the fitted parasitics and the res_ready stem rule below. It
placed at -2.1 ps and met setup on global-route parasitics with its 20 ps
margin, but extraction after detailed routing read -62.6 ps (TNS -943 ps)
on 54 endpoints, against X4's -32.3 ps on the same kind of run::

  flow: 7_route.repaired: worst setup slack 16.8 ps, tns 0.0 ps, worst hold slack 4.8 ps
  flow: 7_eco.round1: worst setup slack -62.6 ps, tns -942.9 ps, worst hold slack -2.5 ps
  flow: 7_eco.round1: 74 slew violators
  flow: 7_eco: worst setup slack -62.7 ps, tns -951.1 ps, worst hold slack 8.3 ps

No lane_value register and no res_ready path failed any more. 30 of the
54 endpoints were embedding data registers of lanes 1 and 3, held in the
band above the pins of shards 1 and 3, about 100 um east of their lanes::

  g_emb[3].u_lane.u_port.count[1]/QN  ->  eb_data[194]/D                -62.6 ps
    place10396/Y  BUFx5    fanout 41  51.1 fF                           68.0 ps
    place10395/Y  BUFx6f   fanout 56  66.4 fF                          126.9 ps
    _46747_/Y     AOI21x1             12.0 fF  slew 222.5 ps           231.2 ps

In R20 the same endpoint had +66 ps, with its register in the strip 30 um
higher, and its run to the shard's pin +402 ps. The 20 others were the
query buffers' inputs from the lanes and 4 were result_write_beat.

The band now takes only the registers that a first global placement leaves
below the strip, at the x that placement gave them, and a second global
placement places the rest around them (Banister-RFE specification, section
Transport band). Trial T5, which held every register in the band at the x
of the first placement, placed at -3.7 ps and was stopped after a probe
showed the data registers of lane 3 a median 9 um from their pins, as in
T2. A review of the band, made with only the requirements, the changed
sections, the flow scripts and the partition's abstract, recomputed its
wire and area budgets and found five faults (Banister-RFE design review, findings 25 to
29). Four registers drive pins of all four partitions, so the first band
put them above one column and the layout rule failed by 100 to 119 um.
They are now left to global placement. The M7 tracks over the south
partitions' 19.1 um pin cluster are 91% used, which stays open until the
partition's pins are spread at its next build.

Trial T6 ran the band as it now stands, with the fitted parasitics, the
margin, the res_ready rule and placement estimates on the fitted signal
figure. 191 registers moved from below the strip into the band and 473
stayed where the strip held them. After extraction 37 endpoints failed,
against 54 in T2, 53 in X4 and 90 in R20, but the worst slack and the slew
were worse than X4's::

  flow: place: 473 transport registers in the strip and 4 that drive pins of several partitions stay free
  flow: place: 191 transport registers, 382 cells in the strip's band, furthest 0.1 um off its place
  flow: 7_route.repaired: worst setup slack 20.1 ps, tns 0.0 ps, worst hold slack 8.4 ps
  flow: 7_eco.round1: worst setup slack -53.5 ps, tns -684.0 ps, worst hold slack 0.0 ps
  flow: 7_eco.round1: 423 slew violators
  flow: 7_eco.round1.repaired: worst setup slack -53.5 ps, tns -684.0 ps, worst hold slack 10.0 ps

The ECO's hold repair added 18 cells, and the incremental route of the 36
nets that it changed left 11 router violations after two cleanup rounds
(one net needed its wires destroyed after DRT-1231). That ECO was still
running when this record was written, so T6 has no final database.

21 of the 37 endpoints were still data registers of lane 3, from the
lane's select, and 15 were inputs of the query buffers from the lanes. The
slew violators lay on long single wires: the partition pin buffers of the
south partitions (a BUFx4 driving the run up to the strip, 434 ps at
``wire11989/A`` behind shard 2's scan output), the transport inverters
(INVx2 into 150 um of M7, 422 ps at ``lane_value[177]``) and placement
buffers of fanout 78 and 128 on the lanes' selects. In T2, whose
placement estimates kept the platform's signal figure, the same kinds of
net left 74 violators, so the fitted signal figure, which makes a long
wire 37% less resistive at placement, is taken out of the flow again. The
combination that main now holds, T6 without that figure, has not been run
as a whole.

The worst path before (R20, sign-off) and after (T6, the ECO stage's
extraction) is given below::

  R20  g_emb[2].u_lane.u_port.capture_valid  ->  g_emb[2].u_lane.eb_valid       -45.4 ps
       (eb_valid in the horizontal channel, 143 um of M3 down the west margin)
  T6   g_emb[3].u_lane.u_port.count[1]       ->  eb_data[218]                    -53.5 ps
       (lane 3's select, fanout 97, to data registers above shard 3)

In T6 the APB port buffers stood at their pins at the vertical channel's
south end (paddr[0]'s BUFx2 at 2.2 um from its pin, against 146 um in
R20) and drove the 141 um up the channel to the APB unit, where repair
added no repeater on that net.

The congestion maps committed with this record (``rfe_congestion.png``
for all layers, ``rfe_congestion_m7.png`` for M7) came from T6's global
route (``make LEVEL=rfe congestion_image``). Run R22 replaced them with
its own. They show no overflow, and M7 over
the north partitions busiest above the partitions' pin cluster.

Fitted parasitics
-----------------

``scripts/rc_fit.py`` fits per-layer resistance and capacitance and per-via
resistance to sign-off's extraction of R20's routed top, over the 6,075
signal nets with more than 20 um of wire (Banister-RFE specification,
section Parasitic estimates). Extracted capacitance is a median 1.136 times
the platform's figure for the same routed lengths. On R20's routed top
before its ECO, the slack on global-route parasitics less the extracted
slack was measured for the same endpoints, as below.

=====================================  ==============  ==============
Endpoints (func, SS)                   Platform RC     Fitted RC
=====================================  ==============  ==============
100 worst on global-route parasitics   -0.6 ps median  -6.9 ps median
100 worst after extraction             +25.8 ps        +21.2 ps
1,773 with extracted slack < 100 ps    +10.1 ps        +1.4 ps
worst slack, global route              -10.6 ps        -17.7 ps
total negative slack, global route     -20 ps          -553 ps
=====================================  ==============  ==============

The extraction reads -45.4 ps and TNS -1,104 ps on the same layout. The
gap left at the worst endpoints comes from coupling along long parallel
wires, which a figure per layer cannot follow, so the route stage's setup
repair now keeps a margin of 20 ps. Placement estimates take one signal
figure weighted by routed length (finding 28).

res_ready
---------

45 of R20's 90 failing endpoints started at res_ready, through an HB4 that
hold repair put ahead of its port buffer (114.5 ps at SS) and a select
buffer of fanout 99::

  375.0  375.0 v input external delay
  114.5  493.4 v hold18107/Y (HB4xp67_ASAP7_75t_R)
   42.7  536.1 v input13454/Y (BUFx2_ASAP7_75t_L)
   37.3  684.1 ^ place10717/Y (BUFx10_ASAP7_75t_SL)
  116.1  800.3 v _58602_/Y (NOR2x1_ASAP7_75t_R)

Hold repair in the route stage now leaves the nets of res_ready and of its
port buffer alone, so hold buffers can only go on the branches behind
them. Trial X2 of R20 had kept every input net from every repair. In trial
T2 no path from res_ready was among the 54 failing endpoints after
extraction, and hold was met at +8.3 ps after the hold-only ECO.

The top's area
--------------

``scripts/top_area_classes.py`` breaks the top's cell area down by class at
each stage of R20. Synthesis gives 5,105 um² (the specification's 4,717 um²
predates the 776 stream capture flops), and the routed top 6,469 um².

==========================================  =========  ======  ======  ======
Class (um²)                                 Synthesis  Scan    Tree    Final
==========================================  =========  ======  ======  ======
synthesized flops and logic                 5,105      5,105   4,859   4,859
scan flops over plain flops                            451     451     451
placement repair buffers                                       487     486
slew, wire and setup repair, resizing                          122     217
port buffers                                                   74      74
hold buffers                                                   226     236
clock tree, trunk and delay chain                              145     145
total without taps and fill                 5,105      5,556   6,364   6,469
==========================================  =========  ======  ======  ======

Of the 1,364 um² that the flow adds, scan takes 451, repair buffering 451
(most of it on the router's crossbar and the input ports' nets), hold
buffers 236, the clock tree 145 and the port buffers 74.

About 4,050 of the top's flops load only when enabled, each behind a hold
multiplexer. Gating those that share an enable at least 8 bits wide
through ``rfe_icg`` with ``scan_en`` as test enable (66 gates, 3,504
flops) gave, at synthesis with the flow's own settings:

=========================  ==========  ==========  ===========
Synthesis of the top       Ungated     Gated       Change
=========================  ==========  ==========  ===========
standard cells             38,651      32,289      -6,362
cell area                  5,105 um²   4,481 um²   -624 um²
flops with a hold mux      4,050       578         -3,472
=========================  ==========  ==========  ===========

Both RTLs pass all twelve bench runs with the same figures, and the
gated RTL passes the four-state simulation.

The gated top was then placed at the goal's strip height (trial G1, 4
threads). With 624 um² less cell area, the floorplan's own sizing gave a
strip of 68.21 um and a die of 186.786 x 360.450 um (67,328 um², within
the goal of 67,400 um²). The result FIFO no longer fits below the
keep-out at that height and stood against the north edge west of it, as in
R12 to R14. The rows left 7,395 um² free for 5,145 um² of movable cells
(69.6%), and global placement diverged at the target density of 0.72 and
again at 0.85 (trial G2), after timing-driven placement raised it to
0.746 and 0.884::

  [INFO GPL-0019] Utilization:                    69.568 %
  [INFO GPL-0110] Timing-driven: new target density: 0.88430774
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The transport band, the vertical channel's hard blockage during global
placement and the halos take part of the strip's rows, so the gated cells
fill what remains about as full as the ungated ones filled the 68.2 um
strip of R12 to R14. The die-area and utilization rows of
``signoff/pending`` stay open with these two attempts added.

The gated top was also run at the present strip of 84.1 um, with the
transport band and the fitted parasitics of trial T2 (trial G3, 6
threads). The flow's clock tree stage walks through the gates when it
counts a root's registers, and otherwise needed no change. Placement met
-4.7 ps with 39,793 cells. The tree builder gave the gated registers a
tree of their own below the gates, the mean register arrival rose from
831 to 904 ps, and after the tree the SRAMs' clock pins hung on a leaf
about 100 ps ahead of the registers that drive their addresses::

  -176.3  u_query_load.g_buffer[1].u_ram.u_ram/addr_in[1]   (after the tree, before repair)
  1493    endpoints with hold violations, worst -100.9 ps    (after setup repair)

Repair then met setup and hold on placement estimates (0.0 ps and +10.0 ps,
43,559 cells, 5,937 um² against 6,402 um² ungated), after 35 minutes of
repair where the ungated top takes about ten.

Not run
-------

No trial of R21 ran ``signoff run``, the own checks on a final layout
(flat timing, scan shift, four-state simulation, SLVT share, IR and the
hot-spot scan) or ``make handoff``, and the partition was not built again.
The figures after extraction come from the ECO stage's own extraction,
which matched sign-off's in R20. Release 1.0 (R20) is still the last
release, and its figures stay in ``runs/signoff.csv`` until the next clean
``make signoff`` of one commit renews them.
