.. ==========================================================================
.. power_grid.rst
.. Supply grid of both levels, bumps and IR figures
.. ==========================================================================

=======================
Banister-RFE power grid
=======================

.. sectnum::

The block is fed from VDD and VSS bumps on M9. The top ``rfe`` carries the
supply down through straps on M9, M8 and M7 to the standard cell rails and
to the M6 supply patches of the four partition copies. Each partition
``rfe_shard`` has a grid of its own on M1 to M6, and its only supply pins
are M6 patches that lie under the top's M7 straps. The grid values below
are those of the pdn stage of the flow (``make LEVEL=rfe_shard pdn`` and
``make LEVEL=rfe pdn``), which builds each grid with flow/LEVEL/grid.tcl
from the settings in flow/LEVEL/pdn.tcl and flow/LEVEL/floorplan.tcl. How the
patches divide the drop between the levels is explained in Banister-RFE
specification, section Power grid and IR drop.

Partition grid
==============

Straps and rails
----------------

The partition's supply layers are listed below. Each strap entry is a
VDD and VSS pair: the VDD strap lies at the offset, measured from the
core's lower-left corner to its centre, and the VSS strap follows at the
strap width plus the spacing. Widths, spacings, pitches and offsets are in
um.

=====  ==========  ===========  =====  =======  =====  ======
Layer  Direction   Use          Width  Spacing  Pitch  Offset
=====  ==========  ===========  =====  =======  =====  ======
M1     horizontal  row rails    0.018
M2     horizontal  row rails    0.018
M5     vertical    straps       0.120  0.072    5.4    0.3
M6     horizontal  straps       0.288  0.096    5.4    0.5
=====  ==========  ===========  =====  =======  =====  ======

The rails follow the 18 nm supply bars of the cells. The SRAMs (four
``fakeregfile_64x64`` banks and one ``fakeram_256x128`` store) have their
supply bars on M4, and the M5 straps land on them within a 2 um halo.

Vias
----

The via arrays that the grid generator makes at each crossing are listed
below, as they stand in the routed partition of run R08. Cut sizes and
pitches are in nm.

============  ===========  ============  ==========  =================================
Connection    Cut layers   Cut size      Cut pitch   Array at a crossing
============  ===========  ============  ==========  =================================
M1 to M2      V1           18 x 18       36          one row along the rail overlap
M2 to M5      V2, V3, V4   18 to 24      36 to 58    3, 2 and 2 cuts, stacked
M5 to M6      V5           24 x 288      58          1 x 2
M4 to M5      V4           24 x 24       58          1 x 2, on the SRAM supply bars
============  ===========  ============  ==========  =================================

Supply patches
--------------

The supply pins are M6 patches, each 0.544 um wide (the width of the top's
M7 strap) and as tall as the M6 strap beneath it (0.288 um). They are cut
in columns on a 10.8 um pitch, the top's M7 strap pitch. VDD columns lie on
the partition's vertical centre line and every pitch from it, and VSS
columns half a pitch off. A patch is kept only where an M6 strap of its net
spans the whole column width and the mirror image about the centre line has
a patch as well. The pattern is therefore symmetric, and the top's M7
straps meet the patches of every copy, whether it is placed R0 or MY.

The columns of the present floorplan are listed below. The partition die
is 85.224 um wide (core 83.160 um with 1.032 um margins), so its centre
line lies at x = 42.612 um.

====  =======  ===================================================
Net   Columns  x of the column centres, um from the die's west edge
====  =======  ===================================================
VDD   7        10.212, 21.012, 31.812, 42.612, 53.412, 64.212, 75.012
VSS   8        4.812, 15.612, 26.412, 37.212, 48.012, 58.812, 69.612, 80.412
====  =======  ===================================================

The pdn stage prints the number of patches of each net. Sign-off feeds the
partition at these patches alone.

Top grid
========

Straps and rails
----------------

The top's supply layers are listed below, with offsets from the core's
lower-left corner to the centre of the first VDD strap as before. The core
margin is 2.16 um on each side. The partition views obstruct M1 to M6 over
their whole outline, so the top's M5 and M6 straps lie only in the north
strip and the channels, and the partitions are crossed by M7 to M9 alone.

=====  ==========  ===========  =====  =======  =====  =====================================
Layer  Direction   Use          Width  Spacing  Pitch  Offset
=====  ==========  ===========  =====  =======  =====  =====================================
M1     horizontal  row rails    0.018
M2     horizontal  row rails    0.018
M5     vertical    straps       0.120  0.072    5.4    0.3
M6     horizontal  straps       0.288  0.096    5.4    0.5
M7     vertical    straps       0.544  4.856    10.8   west R0 partition's centre line,
                                                       modulo 10.8
M8     horizontal  power only   1.7    1.0      5.4    2.0
M9     vertical    power only   1.7    1.078    5.556  first VDD bump column, modulo 5.556
=====  ==========  ===========  =====  =======  =====  =====================================

The M7 straps put VDD on each partition's centre line and VSS half a pitch
away, where the patches are. The partitions repeat every nine strap pitches
(85.224 um and an 11.976 um channel make 97.2 um), so the same strap grid
serves all four copies. M8 and M9 carry no signals, so they are as dense
as the deck allows: straps at most 2 um wide with 1 um between them. The M9
pitch is a ninth of the bump pitch (50 / 9 = 5.556 um). The bump columns
of the two rails lie 25 um, four and a half strap pitches, apart, so a
strap of each rail runs under the centre of every bump of that rail, and
two more of the same rail under its pad. The M9 straps of run R15 were single 1.6 um
straps under each bump column, 50 um apart for each rail, and M9 alone
then gave about a third of the top's drop (section Grid repair at the
strip's west end).

Vias
----

The top's via arrays are listed below, as they stand in the routed top of
run R10. The cut pitches of V6 and V8 are set in the flow to keep the
arrays within the DRC deck's cut spacing. The stack from M1 to M6 is the
same as in the partition.

============  ==========  ==========  ==========  =========================================
Connection    Cut layer   Cut size    Cut pitch   Array at a crossing
============  ==========  ==========  ==========  =========================================
M6 to M7      V6          32 x 32     78 (set)    4 x 7, at the partition patches and in
                                                  the strip
M7 to M8      V7          32 x 32     78          21 x 7
M8 to M9      V8          40 x 40     114 (set)   14 x 14
============  ==========  ==========  ==========  =========================================

The partition copies are joined by a grid of their own with a zero halo,
which places the V6 arrays on the patches and nothing else. The top's SRAMs
(two ``fakeram7_64x256`` query buffers and one ``fakeram_256x64`` result
FIFO) are joined from M5 to their M4 supply bars, as in the partition.

Bumps
-----

Each rail's bumps lie on a 50 um lattice on M9, and the VDD lattice is
offset from the VSS lattice by 25 um in x and in y, so that the two
together form a checkerboard with 35.4 um between neighbours. The
checkerboard is centred on the die, and a bump is kept where its whole pad
lies inside the core and outside the keep-out. VSS takes the points
nearest the die's edges, because its drop was the larger in every trial of
run R16. The lattice of the present die (186.786 x 376.380 um) is given
below.

====  =======  ========  ========  ====  =======  =====
Net   First x  First y   Pitch     Rows  Columns  Bumps
====  =======  ========  ========  ====  =======  =====
VSS   18.393   13.190    50        8     4        31
VDD   43.393   38.190    50        7     3        21
====  =======  ========  ========  ====  =======  =====

One VSS point of the lattice, at (168.393, 363.190), falls on the
keep-out and is left out. The bump pad is taken as 16 um across, on the
Pad layer above M9 and joined by V9 to the M9 straps of its own rail only.
The package drawing that fixes the pad is not available to this project,
and the pads and their V9 cuts are not drawn in the block's layout, so
chip integration must confirm the size and draw them (Banister-RFE
integration notes, section Supply and power). Sign-off feeds each bump at
the points where its pad lies over the M9 straps of its rail: three
straps, each at five heights 3.575 um apart, so 15 feed points a bump. The
pdn stage writes them to signoff/rfe.bumps.toml and reports any bump with
no strap of its rail beneath it. The layout check (``make LEVEL=rfe
check_layout``) fails on a bump of the lattice without a feed point, on a
feed point off every pad of its rail, on one over the keep-out and on one
that lies on no M9 strap of its rail.

The first pass put VDD first, at 25 um from the die's origin, and fed each
bump at its centre alone. On the die of run R15 that left the strip's west
edge 50 um from the nearest VSS column and its northwest corner 51 um from
the nearest VDD row.

Keep-out
--------

The die's northeast corner holds a keep-out of 30 x 30 um for the chip's
thermal sensor and process monitor. It has a placement blockage and routing
obstructions on M1 to M7, the rows stop short of it, so that no tap lands
in it, and no bump is placed over it. M8 and M9 are not blocked there. The
result FIFO stands below it against the east edge, and the result pins
leave the east edge below the FIFO.

IR budget
=========

The requirements allow a static drop of 3% a rail at 1.25 times the
power-virus power, which is 2.4% at virus power. The split between the
levels is given below, as a share of 0.63 V.

==============================  ================  =====================
Part                            At virus power    At 1.25 x virus power
==============================  ================  =====================
Partition, from its M6 patches  0.8% (5.04 mV)    1.0% (6.30 mV)
Top, from the bumps             1.6% (10.08 mV)   2.0% (12.60 mV)
Both levels, each rail          2.4% (15.12 mV)   3.0% (18.90 mV)
==============================  ================  =====================

The level limits stand in the locked limits of each configuration
(``ir_drop_pct``), and sign-off's ir check holds each level to its own.
Both levels are added by scripts/ir_scaled.py, which takes the two
sign-off reports, multiplies each rail's drop by 1.25 and holds the sum to
18.90 mV. A static drop is linear in the load current, so the scaling is
exact for the same grid. The sum of the two worst points is an upper bound
for any pin of a partition copy. The script fails when a sum is over the
limit, when a report or figure is missing or cannot be read, and when a
report was made at any corner but SS.

Measured drop
=============

The figures below come from the first pass: run R08 for the partition and
run R10 for the top, whose power and IR checks ran at sign-off's typical
corner (TT, 0.70 V) at the time, and a rerun of power and IR alone at SS
(0.63 V) on the same two layouts, described in the R10 record. The locked
limits now set the power corner to SS. The closure run will replace every
row. Percentages are of the supply of the run's corner. SRAM power is the
specification's figure for each macro, so every figure is an estimate.

=========  ====  ================  ================  ============================
Level      Rail  At virus power    At 1.25 x         Run
=========  ====  ================  ================  ============================
rfe_shard  VDD   4.98 mV, 0.71%    6.23 mV, 0.89%    R08, TT, 23.3 mW
rfe_shard  VSS   3.37 mV, 0.48%    4.22 mV, 0.60%    R08, TT, 23.3 mW
rfe        VDD   16.58 mV, 2.37%   20.73 mV, 2.96%   R10, TT, 131.9 mW
rfe        VSS   40.75 mV, 5.82%   50.93 mV, 7.28%   R10, TT, 131.9 mW
rfe_shard  VDD   4.55 mV, 0.72%    5.69 mV, 0.90%    SS rerun of R08, 21.0 mW
rfe_shard  VSS   3.75 mV, 0.59%    4.69 mV, 0.74%    SS rerun of R08, 21.0 mW
rfe        VDD   16.02 mV, 2.54%   20.03 mV, 3.18%   SS rerun of R10, 126.5 mW
rfe        VSS   38.72 mV, 6.15%   48.40 mV, 7.68%   SS rerun of R10, 126.5 mW
=========  ====  ================  ================  ============================

The partition meets its 0.8% on both rails. The top misses its 1.6% on
both, VDD at a clock buffer in the vertical channel and VSS at the strip's
northwest corner, where the VSS M9 straps stopped short of the north row of
VSS bumps. In the SS rerun the top counted each partition copy at the
23.3 mW of its typical-corner run, not at its 21.0 mW at SS.

The sums of both levels at SS are given below.

====  ===========  ===========  ================  ========  =======
Rail  Partition    Top          Sum at 1.25 x     Limit     Result
====  ===========  ===========  ================  ========  =======
VDD   5.69 mV      20.03 mV     25.71 mV, 4.08%   18.90 mV  fails
VSS   4.69 mV      48.40 mV     53.09 mV, 8.43%   18.90 mV  fails
====  ===========  ===========  ================  ========  =======

On the reports of the full runs R08 and R10 the script fails on the corner
as well as on both sums.

The routed top of run R15 (trial P7, with each partition copy at the 20.33
mW of its own run at SS, 113.4 mW in all) drops as below at SS, with the
partition of R11.

=========  ====  ================  ================  ============================
Level      Rail  At virus power    At 1.25 x         Run
=========  ====  ================  ================  ============================
rfe_shard  VDD   3.92 mV, 0.62%    4.90 mV, 0.78%    R11, SS, 20.33 mW
rfe_shard  VSS   2.66 mV, 0.42%    3.33 mV, 0.53%    R11, SS, 20.33 mW
rfe        VDD   26.30 mV, 4.18%   32.88 mV, 5.22%   R15 (P7), SS, 113.4 mW
rfe        VSS   31.84 mV, 5.05%   39.79 mV, 6.32%   R15 (P7), SS, 113.4 mW
=========  ====  ================  ================  ============================

Both rails miss at the top, and the worst points lie at the strip's
northwest corner (4.9, 371.8 and 4.9, 342.4 um), where the taller strip's
dense west end stands furthest from the bumps. The top drops only 4.2 to
5.0 mV (VDD) and 8.3 to 9.6 mV (VSS) at the partition pins. Summed at 1.25
times, VDD reaches 37.78 mV (6.00%) and VSS 43.12 mV (6.84%) against 18.90
mV, and the hot-spot scan fails at the same corner.

Grid repair at the strip's west end
-----------------------------------

The drop of run R15 was traced by trials on the routed top of its trial
P7 (run R16). For each trial the pdn stage's grid was rebuilt on that
database with M8 and M9 changed, which carry no signals, and both rails
were solved by OpenROAD's analyze_power_grid with the instance powers and
layer resistances of the P7 sign-off run. The figures are therefore the
same analysis on a changed grid, not sign-off results. Each step is listed
below, worst point of the top at virus power, as a share of 0.63 V.

=====  =================  =====================  ==================  =========  =====  =====
Trial  M8                 M9 straps              Bump lattice        Feed       VDD    VSS
=====  =================  =====================  ==================  =========  =====  =====
v0     1.6 um, 10.8 um    1.6 um, one a column   offset 25, 25 um    centre     4.18%  5.05%
v1     1.6 um, 10.8 um    1.9 um, 10 um a rail   offset 25, 25 um    centre     3.23%  4.06%
v2     1.7 um, 5.4 um     1.9 um, 10 um a rail   offset 25, 25 um    centre     2.88%  2.97%
v2p    1.7 um, 5.4 um     1.9 um, 10 um a rail   offset 25, 25 um    16 um pad  1.83%  2.18%
v3     1.7 um, 5.4 um     1.7 um, 5.556 um       offset 25, 25 um    centre     2.01%  2.47%
v3p    1.7 um, 5.4 um     1.7 um, 5.556 um       offset 25, 25 um    16 um pad  1.40%  1.91%
v4p    1.7 um, 5.4 um     1.7 um, 5.556 um       centred, 25, 25     16 um pad  0.95%  1.79%
v6p    1.7 um, 5.4 um     1.7 um, 5.556 um       rows alternate,     16 um pad  0.96%  1.41%
                                                 4.6 um west
v7     1.7 um, 5.4 um     1.7 um, 5.556 um       rows alternate,     centre     1.40%  1.92%
                                                 centred
v7p    1.7 um, 5.4 um     1.7 um, 5.556 um       rows alternate,     16 um pad  0.95%  1.40%
                                                 centred
v8p    1.7 um, 5.4 um     1.7 um, 5.556 um       centred, 25, 25,    16 um pad  1.49%  1.40%
                                                 VSS first
=====  =================  =====================  ==================  =========  =====  =====

Trial v0 repeats the sign-off figures of P7 exactly. The M9 straps and the
feed at a single point took most of the drop: one 1.6 um strap carries a
bump's current along 0.25 ohm a um, and the current crowds into the strap
at the bump. Denser M9, then denser and wider M8, then feeding the whole
pad brought the top within 1.6% on VDD, while VSS still missed at the
strip's west edge, 37 to 50 um from the nearest VSS column. Rows of the
two rails alternating every 25 um (v7p) met 1.6% on both rails, but put
bumps of opposite rails 25 um apart. The checkerboard of the plan, with
VSS on the points nearest the edges (v8p), also meets 1.6% on both and
keeps 35.4 um between bumps, so it is the grid of the flow from run R16
on. Its VDD margin is small (1.49% against 1.6%). The hot spots of R15 lay
at the same corner, and the worst point of every trial stayed there.

The routed top of run R16 (trial Q5), the first built with this grid,
drops as below at SS in sign-off, with the partition of R11 (each copy at
its own 20.33 mW, 113.3 mW in all).

=========  ====  ================  ================  ============================
Level      Rail  At virus power    At 1.25 x         Run
=========  ====  ================  ================  ============================
rfe_shard  VDD   3.92 mV, 0.62%    4.90 mV, 0.78%    R11, SS, 20.33 mW
rfe_shard  VSS   2.66 mV, 0.42%    3.33 mV, 0.53%    R11, SS, 20.33 mW
rfe        VDD   9.44 mV, 1.50%    11.80 mV, 1.87%   R16 (Q5), SS, 113.3 mW
rfe        VSS   8.50 mV, 1.35%    10.62 mV, 1.69%   R16 (Q5), SS, 113.3 mW
=========  ====  ================  ================  ============================

Both levels meet their shares. Summed at 1.25 times, by linear scaling of
the two sign-off reports (``make ir_scaled``), VDD reaches 16.70 mV (2.65%)
and VSS 13.95 mV (2.21%) against 18.90 mV. The worst points still lie at
the strip's northwest corner, at (4.9, 361.0) and (4.2, 346.7) um. The top
now drops 0.7 to 0.9 mV (VDD) and 0.4 to 0.6 mV (VSS) at the partition
pins, against 4 to 10 mV in R15,
and the hot-spot scan passes: its worst windows read 1.32% on VDD and 1.16%
on VSS, against 2.4%. The requirements' known risk, the MAC array and
the banks of shard 1 beside the keep-out, is not the worst window on this
floorplan: the NE shard stands 56 um south of the keep-out, and the top
drops 0.87 mV (VDD) and 0.42 mV (VSS) at its pins, so its windows stay
within the partition's own 0.62% and 0.42% plus 0.14% and 0.07%.

The release run R17 (clean checkout of cbdfc05, both levels rebuilt, the
top from its route stage) reads the partition as above and the top at
9.75 mV (1.547%) on VDD and 8.90 mV (1.413%) on VSS at 113.6 mW, with the
worst points at (4.5, 345.9) and (5.4, 344.0) um. Those figures come from
a rerun of sign-off's power, ir and levels checks beside the run's own
sign-off, which had started before the partition's report was written and
so left out the partitions' 81.4 mW (run record R17). Summed at 1.25
times, VDD reaches 17.08 mV (2.71%) and VSS 14.44 mV (2.29%) against
18.90 mV, and the hot-spot scan's worst windows read 1.345% on VDD and
1.231% on VSS, with the top dropping 0.73 to 0.92 mV (VDD) and 0.42 to
0.63 mV (VSS) at the partition pins.

Run R18 (commit 57ed894, the top's clock trunk and route stage rebuilt,
the partition unchanged) reads the top at 9.91 mV (1.572%) on VDD and
9.18 mV (1.457%) on VSS at 113.75 mW, with the worst points at
(5.3, 347.0) and (4.5, 344.0) um, within the top's 1.6% by 0.2 mV on VDD.
Summed at 1.25 times, VDD reaches 17.28 mV (2.743%) and VSS 14.79 mV
(2.347%) against 18.90 mV, and the hot-spot scan's worst windows read
1.365% on VDD, from (0, 356) to (10, 366) um, and 1.255% on VSS, from
(0, 337) to (10, 347) um.

Run R19 (clean checkout, commit 38440bf, both levels rebuilt, the top from
its route stage) reads the partition as above and the top at 8.80 mV
(1.396%) on VDD and 8.55 mV (1.358%) on VSS at 111.82 mW, with the worst
points at (4.7, 367.5) and (4.4, 341.8) um. Summed at 1.25 times, VDD
reaches 15.89 mV (2.523%) and VSS 14.00 mV (2.223%) against 18.90 mV, and
the hot-spot scan's worst windows read 1.220% on VDD, from (0, 358) to
(10, 368) um, and 1.121% on VSS, from (0, 337) to (10, 347) um, with the
top dropping 0.73 to 0.91 mV (VDD) and 0.42 to 0.62 mV (VSS) at the
partition pins. Run R20 (clean checkout, commit 5c1fea7, release 1.0)
adds 49 hold buffers to R19's top by its ECO and reads the same drops at
both levels (top 1.396% VDD and 1.358% VSS at 111.83 mW, 2.523% and
2.223% summed at 1.25 times, hot-spot windows 1.220% and 1.121%). Run
R22 (clean checkout, commit 67e244e, release 1.1), with the transport
band and a new placement of the top on the same grid, reads the top at
8.63 mV (1.369%) on VDD and 7.90 mV (1.253%) on VSS at 111.24 mW, with the
worst points at (4.4, 366.9) and (5.8, 349.9) um. Summed at 1.25 times,
VDD reaches 15.68 mV (2.489%) and VSS 13.18 mV (2.092%), and the hot-spot
scan's worst windows read 1.208% on VDD, from (0, 360) to (10, 370) um,
and 1.062% on VSS, from (0, 335) to (10, 345) um. The maps in runs/img
(rfe_ir_VDD.png, rfe_ir_VSS.png, rfe_shard_ir_VDD.png,
rfe_shard_ir_VSS.png, hotspot_VDD.png, hotspot_VSS.png) are those of
R22.

