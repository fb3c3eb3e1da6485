.. ==========================================================================
.. r16_top_grid_channel_eco.rst
.. Run record: top grid repair, channel buffers and the ECO stage
.. ==========================================================================

==============================================================
R16 Top grid repair, buffers in the channel and the ECO stage
==============================================================

R15 left the routed top with four classes of miss: IR at the strip's
northwest corner, DRC markers and LVS shorts along the north partitions'
top edge, slew and setup on the long wires between the strip and the
horizontal channel, and hold. R16 traced each to its cause and changed the
flow at that cause. Every trial ran the top netlist of commit 28efab9
(38,651 cells) from a copy of the flow.

=====  =======  ================================================  ======================================
Trial  Threads  Change                                            Result
=====  =======  ================================================  ======================================
Q1     8        partition LEF obstructs its whole outline, pin    tree -34.1 ps; detailed route stopped
                cut-outs of one pitch; M2 and M3 closed in the    on DRT-0073 at the four partition clk
                vertical channel; 20% slew margin at the route    pins
                stage
Q2     6        as Q1, channel rows kept and a hard blockage      stopped after placement: 44 APB
                lifted after global placement                     registers legalized into the channel
Q3     6        as Q1, channel rows joined again by name at the   stopped: rows existed only at the
                tree stage                                        channels' crossing (review finding 20)
Q4     6        as Q3, new grid with alternating bump rows        stopped, same fault
Q5     6        cut-outs of two pitches, channel rows kept and    see below
                held back until the first legalization, grid of
                trial v8p
=====  =======  ================================================  ======================================

Supply grid
-----------

The drop of R15 (4.18% VDD, 5.05% VSS at the strip's northwest corner)
was traced by trials on the routed top of R15's P7, each with M8 and M9
rebuilt and both rails solved by OpenROAD's analyze_power_grid at the
instance powers of the P7 sign-off run. The table of trials stands in
Banister-RFE power grid, section Grid repair at the strip's west end.
Single M9 straps under each bump column and a feed at the bump's centre
took most of the drop. M8 and M9 now are as dense as the deck allows,
each bump is fed over its 16 um pad, and the plan's checkerboard of bumps
is centred on the die with VSS on the points nearest the edges: 1.49%
VDD and 1.40% VSS on the same layout (trial v8p), against 1.6%. The pad
is an assumption that the package must confirm, and the pads and their V9
cuts are the chip's to draw (review finding 23).

Partition obstruction
---------------------

The partition's LEF obstructed M1 to M6 over its core only, so the top
routed M4 and M6 in the 1.08 um margin above the north partitions' cores,
over the partitions' own pin wires. R15's 576 DRC markers and 33 LVS
shorts lay there. The LEF now obstructs the whole outline, with cut-outs
around the signal pins. Cut-outs of one pitch (48 nm) stopped Q1's router
at the 0.5 um tall clock pins::

  [ERROR DRT-0073] No access point for u_shard0/clk (rfe_shard).

The M5 spacing table asks 72 nm beside a wide obstruction, more than one
pitch, and the clock pin's long parallel run made it bind there first.
The cut-outs are now two pitches (96 nm).

Vertical channel
----------------

The 150 um nets between the strip and the horizontal channel ran on M3
through the rowless vertical channel, unbuffered, and broke the slew
limit after extraction (510 ps against 320 ps). The clock leg to the
horizontal channel's registers was one such wire, and put them about
190 ps late, which gave the setup miss into the result write beat. The
channel now keeps its rows, with their taps and rails, and a hard
placement blockage holds them back from global placement and the first
legalization. The blockage is then lifted, so that repair and the tree
buffer the crossing wires there. In Q5 the channel held 9 repair buffers
after placement and 17 clock buffers after the tree, and no logic. The
global router kept 80% of M2 and M3 in the channel for the buffers' pins
in Q5, and keeps 80% of M3 alone since (below).

ECO stage
---------

The top's last violations are repaired by a scripted stage on the routed
database (flow/eco.tcl): extraction, repair of slew, setup and hold on the
extracted parasitics, legalization of new and resized cells alone, and an
incremental route of the nets whose pins changed. On R15's P8 it gave:

====================  ===========  ===========
Figure                Before       After
====================  ===========  ===========
Setup WNS, SS         -149.8 ps    -117.9 ps
Setup TNS, SS         -7,366 ps    -3,078 ps
Hold WNS, FF          -26.4 ps     +9.2 ps
Slew violators        205          74
Router markers        n/a          0
Cells added, resized  n/a          344, 177
Run time              n/a          24.6 min
====================  ===========  ===========

Extraction rewrites every net's wires in the database, and the detailed
router then found 11,089 untouched nets open and crashed, so the stage
keeps a copy of the routed wires and puts it back after reading the
parasitics. The remaining misses on P8 were wires that cross the channel,
whose buffers legalization had moved up to 107 um to the channel's ends.

The first ECO round on Q5 and one on the rebuilt partition both stopped in
detailed routing on a scan-enable pin of an untouched register::

  [ERROR DRT-1231] Pin u_router.g_lane\[6\].select_weight_q\[5\]$_DFF_P_/SE does not have access point

Legalization had put new hold buffers against routed neighbours. The stage
now keeps one site clear on each side of every new or resized cell, and
if the router still stops this way, the net of the named pin loses its
wires and the route starts again, three times at most. The partition's
ECO also left 504 router violations after two rounds in its 94.5% full
core, for a 1.2 ps hold miss of the flow's own report on one scan input
(below), so the partition signs off from its route stage.

Partition
---------

The partition was rebuilt from a clean checkout of commit c003cb8 with
the second stitch behind the scan-in port buffers, at four threads. Its
sign-off gives SIGNOFF PASS, 28 checks, with setup +12.3 ps and hold
+2.1 ps (R11: +11.2 and +3.7 ps), 20.34 mW at SS. The flow's own report
reads -1.2 ps of hold at scan_in[8] in the shift mode at the slow corner,
on the flow's constraints. Sign-off, on the mode's own constraints and
budgets, reads +2.1 ps as the worst hold of every mode and corner.

Trial Q5
--------

Q5 ran the flow of commit 89a881b at six threads on the R11 partition's
views with the new obstruction. Its stages reported as below (flow's own
constraints, both corners; the ECO line is after extraction).

==================  ============  ==========  =========  =========
Stage               Setup WNS ps  TNS ps      Hold ps    Overflow
==================  ============  ==========  =========  =========
Placement           -4.3          -26.4       +13.0      0
Clock tree          0.0           0.0         +8.2       n/a
Global route        -128.7        -24,740     -35.9      0
Route, repaired     -95.7         -320.7      +10.1      0
Route, extracted    -112.2        -2,083      0.0        0
ECO                 -63.1         -594.0      -24.1      0
==================  ============  ==========  =========  =========

Detailed routing ended with no violation, and the partition pins were
reached with the two-pitch cut-outs. After extraction, 132 pins broke the
slew limit (R15: 205). The worst setup paths were input ports, whose hold
buffers (HB4) stand at the pin and drive the wire to the port register:
post1_data[55] arrives through 202 ps of hold buffer. The ECO added 222
cells and resized 71, and routed 586 nets again. It stopped once on
DRT-1231 at a scan input, routed the net of that pin again from the start,
and ended with 180 violations in the strip's densest rows (shorts and
end-of-line spacing on M2 and M3, cut spacing on V3 to V6), where its first
attempt had reached 177 after one round and was still falling. Hold at
the FF corner fell to -24.1 ps on the rerouted nets. Both the restart and
the hold loss are open.

Sign-off of Q5
--------------

Sign-off of Q5 (from a copy of the tree with the R11 partition's views and
its sign-off report) gives SIGNOFF FAIL. The items are listed below with
R15's P8 beside them.

======================  ==============================  ==============================
Item                    R15 (P8)                        R16 (Q5)
======================  ==============================  ==============================
Setup, func SS          -150 ps, 85 endpoints           -63 ps, 48 endpoints
Hold, func FF           -26 ps                          -24 ps
Hold, shift             -63 ps                          -152 ps at SS (presetn)
Slew over 320 ps        205 pins                        15 pins
Ports without buffer    3 (scan_in)                     none (passes)
Port skew, core         104 ps                          25.9 ps (passes)
Clock pin slew          passes                          165 ps at TT, 1 pin (60 ps)
DRC markers             576                             none judged (passes)
LVS shorts              33                              3, on M7 (ECO)
Router markers          0                               12 (ECO)
IR, VDD and VSS         4.18%, 5.05% (P7)               1.50%, 1.35% (pass)
Power at SS             113.4 mW (P7)                   113.3 mW
======================  ==============================  ==============================

The DRC deck ran on 145 of the die's 722 windows, as it does at every top
run, and found no marker outside the rules that stock blocks also break.
The levels check failed in that copy of the tree only, because the R11
report named older top RTL files. The own checks on Q5 with R11: the
hot-spot scan passes (1.32% VDD, 1.16% VSS), IR at 1.25 times passes
(2.65%, 2.21%), the layout check passes every rule but the utilization
target, the scan shift simulation passes all 50 chains, the SLVT share is
5.6%, and flat timing fails with the top's own misses (setup -63 ps,
hold -24 ps in the functional mode and -162 ps in the shift mode).

Two causes remain at the top. The input ports carry hold buffers at the
pin that drive the whole wire to the port register, which costs setup; and
the ECO's hold repair on the rerouted nets is undone by the reroute. The
shift-mode hold at presetn and pwdata comes from the APB root's delay,
which the APB inputs do not share.

Clean rebuild
-------------

``make signoff`` from a clean checkout of commit c003cb8 (later commits
pulled into the same checkout before the top reached their stages) gave
SIGNOFF PASS at the partition, as above. At eight threads the top placed
with -6.1 ps and built its tree with hold +3.8 ps, but global routing read
-290.2 ps, and repair stopped inside the global router::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (169, 364) usage=65535 limit=3900

The rebuild was started again with the top at six threads, the count of
Q5. Placement and the tree gave the same figures as at eight threads
(-6.1 ps, hold +3.8 ps), and global routing the same -290.2 ps, and repair
stopped on the same GRT-0228. The thread count is therefore not the cause.
Q5, which routed, differs from the rebuild in the partition's views: the
rebuilt partition keeps its scan-in port buffers, and its timing views
changed with them. The partition signed off again from that checkout
(commit 0d7b31a). The cause of the router's failure is open; the route
stage's incremental global route during repair is the next suspect, since
the stage already falls back to a full global route when the incremental
one stops at its end.

The route logs of Q5 and of the rebuild carry 483 warnings that Q1 and R15
do not::

  [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65534

Capacity went below zero where the 80% adjustment of M2 met the channel's
taps, which Q1 did not have, and the value 65534 is the same wrap-around
as the 65535 of the failure. A global route of the rebuild's tree database
with the adjustment on M3 alone, with 100% on M2 and M3, and with none,
gave no such warning in each case, so the flow now holds back M3 alone.
Repair on that setting has not been run yet. The route stage also goes on
with a full global route when repair stops inside the router: rerun on the
rebuild's tree database with the old setting (trial R1), repair stopped on
GRT-0228 as before and the full global route followed. Its detailed route
had not ended when this record was written.

A full detailed route of Q5's ECO database, every signal wire removed and
a fresh global route under it, was started as a trial and had passed its
first two rounds (24,879 and 6,316 violations) when this record was
written.
