.. ==========================================================================
.. r19_clean_checkout.rst
.. Run record: route-stage repair rounds, clean checkout
.. ==========================================================================

=================================================
R19 Route-stage repair rounds, clean checkout
=================================================

R18 and trial N1 left the top's route stage with repair that reached 0 ps
on its own estimates and lost up to 70 ps once the new nets were routed,
and with the worst paths running from input ports through hold buffers.
R19 traces both, changes the route stage, and runs ``make signoff`` from a
clean checkout.

Hold buffers behind the data inputs
-----------------------------------

On the route stage's global route of N1's tree database, post0_data[47]
reaches its capture register through two HB4xp67 cells that the tree
stage sized on placement estimates. Hold there holds +58.7 ps at FF, and
one HB4 alone would leave +18 ps. After repair the same path read -68.5 ps
at SS, with the first HB4 now driving 13.7 fF to the port buffer in
218.7 ps:

::

     1   13.7  241.4  218.7 1255.8 v hold15419/Y (HB4xp67_ASAP7_75t_R)
     1    2.0   23.7   74.1 1329.9 v input13210/Y (BUFx2_ASAP7_75t_L)
     1    2.2   59.2  127.4 1457.3 v hold15420/Y (HB4xp67_ASAP7_75t_R)
                              -68.5   slack (VIOLATED)

The flow chooses the port budgets' reference register when it reads the
SDC, before global-route parasitics. A probe that read the SDC after them
found the reference 4.1 ps (SS) and 6.4 ps (FF) from the new mean, so the
reference is not the cause.

The route stage now removes every hold buffer between a data input and its
first register before repair (1,563 on N1's database), and hold repair
makes them again on global-route parasitics. Where hold repair puts a hold
buffer at the driver's end of a wire to a single pin more than 10 um away,
the buffer moves beside that pin before legalization (259 in the first
round, 121 in the second).

Repair rounds
-------------

Repair reads the nets that it makes on placement estimates, and the
incremental route then gives them their real length: N1 repaired to
0.0 ps on estimates and read -68.5 ps once routed. The stage now makes two
rounds of repair and incremental route, the second on the routes of the
first.

Trials
------

All trials ran the route stage's global route and repair on N1's tree
database (R17's placement, the top's clusters of ten within 25 um), four
threads each. Trial H2 also closed M3 in the die's margins beside the
partitions (trial G1 of R18). Figures are on global-route parasitics after
the incremental route.

=========================================  ========  ========  =======
Route stage on N1's tree database          Setup     TNS       Hold
=========================================  ========  ========  =======
N1 (one round, hold buffers kept)          -68.5 ps  -723 ps   +2.2 ps
H1 input hold buffers made again           -92.8 ps  -1,142    -41.3
H2 H1 and M3 closed in the margins         -49.2 ps  -603 ps   -14.1
H3 H2 and a second round                   -42.7 ps  -74 ps    +7.6
H4 H3 and hold buffers beside their loads  -10.7 ps  -22 ps    +5.3
=========================================  ========  ========  =======

H1's worst path was post2_data[43] again, whose new HB4 stood at the
port's end of an 11.4 fF wire (202 ps), and its hold misses were embedding
port registers of the NW corner that are 70 ps after the reference at FF.
In H2 the input ports left the worst paths, and the worst endpoint became
lane_value[239] behind a 53 fF wire from the strip. H3 ran its second
round after a full global route of H2's database, so it is near but not
the same as the stage's second round, which H4 ran as committed. The
change (38440bf) takes all of H4.

Clean checkout
--------------

``make signoff SIGNOFF_ARGS=--record`` started at 19:25 in a clean
checkout of ee1fd4b with an empty build folder. Commit 38440bf, which
changes only the route stage's script and the top's route settings, was
pulled into that checkout at 20:50, while the top's tree stage ran and
before its route stage started. No earlier stage reads those files, and
the partition's route stage runs the same commands with either commit.
The partition ran at four threads and the top at six, as ``make
signoff`` sets them. The top's placement and tree databases came out
byte for byte as those of R17's placement and trial N1, and its route
stage repeated H4's figures up to detailed routing. Detailed routing
reached no violation in its eighth iteration; R18's had kept two markers
at u_shard1's east edge for 55 iterations.

Sign-off
--------

The partition gives SIGNOFF PASS, 28 checks with the lock compared:
setup +12.3 ps, hold +2.1 ps, port skew 32.1 ps and 20.34 mW, as in R17
and R18.

The top gives SIGNOFF FAIL: 24 checks pass, among them DRC (no judged
marker on 145 of 722 windows), LVS, grid, IR, power, levels, equivalence,
gate simulation, coverage, mutants and crossings. Its lines for the
misses:

::

  fail setup/func/SS: -0.045352 ns (at least 0), g_emb[2].u_lane.u_port.capture_valid$_SDFF_PP0_/QN
       to g_emb[2].u_lane.eb_valid$_SDFF_PP0_/D; 87 of 13716 endpoints miss, by 1.089 ns in all
  fail hold/shift/SS: -0.014473 ns (at least 0), scan_in[40] to
       g_emb[0].u_lane.u_port.capture_data[27]$_DFF_P_/SI; 1 of 19911 endpoints miss
  fail slew/func/SS: 77 pins over; worst wire18213/A 0.4836 ns (at most 0.32)
  fail die_area_um2: 70303 (at most 67400)
  fail pending/rules/*: nothing fails under the pending row rfe:routing:rules/*: remove the row
  fail pending/port_skew/*: nothing fails under the pending row rfe:clocks:port_skew/*: remove the row

The last two are the pending rows for port skew and routing markers,
under which nothing failed any more. They are removed, and ``signoff run
signoff/rfe.toml --only clocks,routing`` on the same databases (folder
rfe_pending_check) then passes both: routing 6 of 6 items, clocks 13 of
13 with port skew 33.9 ps.

The table compares the top's sign-off with R18's.

======================  ===============================  ===============================
Item                    R18 (route stage)                R19 (route stage)
======================  ===============================  ===============================
Setup, func SS          -80.0 ps, 100 endpoints          -45.4 ps, 87 endpoints,
                                                         TNS -1,089 ps
Hold                    -13.8 ps shift FF, -9.5 ps       -14.5 ps shift SS, -7.7 ps
                        func FF (scan_in[42])            func FF (scan_in[40], one
                                                         endpoint)
Slew pins over, SS      188                              77
Port skew               52.4 ps, 27 registers            33.9 ps (passes)
Router markers          2                                0 (passes)
Power                   113.75 mW                        111.82 mW
IR at virus power       VDD 1.572%, VSS 1.457%           VDD 1.396%, VSS 1.358%
Die area                70,303 um2                       70,303 um2
======================  ===============================  ===============================

The 87 setup misses start at res_ready (45, into the result FIFO's skid
registers), at the embedding ports' capture_valid and counters (20, into
eb_valid and the query buffers' write data), at the router's select
registers (11, into lane registers of the horizontal channel) and in the
posting ingress (11). res_ready reaches its port buffer through an HB4
that hold repair put on its stem (114.5 ps at SS), and the channel's
registers take their data over about 150 um from the strip with no
repeater site between, for instance 233 ps in the last wire buffer before
g_emb[2].u_lane.eb_valid. The hold miss is a scan input into a port
register of the strip's NW corner whose clock arrives 87 ps after the
reference's at SS, counting early against late. Of the 77 slew pins, 25
are inputs of the channel's lane registers, 29 placement buffers on
single nets of about 140 um from the strip, 9 the strip's embedding data
inverters driving 150 um of M7 to the partitions, and 5 APB ports on
140 um of M5 to the south edge.

Own checks
----------

``make signoff`` ran the own checks after both sign-offs:

==========================  ===============================================
Own check                   R19
==========================  ===============================================
scan_sim                    pass, 10 of 10 partition chains, 50 of 50 block
                            chains
check_layout                partition pass; top fails on utilization only
                            (42.8% against 53%)
slvt_share                  pass, 5.6% (8,570 of 152,677 cells)
flat_timing                 fail: func SS setup -45 ps (75 endpoints) and
                            hold -15 ps, func FF hold -6 ps, shift hold
                            -39 ps at SS (2 endpoints) and -32 ps at FF (53:
                            scan_in and embedding and posting inputs into
                            port registers of the strip, and rst_n)
ir_scaled                   pass, 2.523% VDD and 2.223% VSS at 1.25 times
hotspot                     pass, worst windows 1.220% VDD, 1.121% VSS
each _test target           pass (each rejects its bad input)
==========================  ===============================================

Flat timing reads the port budgets from the mean of every register of
both levels, which the partitions' registers dominate, and those are
clocked earlier than the top's port registers in the strip's NW corner.

Hand-off
--------

``make handoff`` first ran the top's abstract at the Makefile's default of
four threads. The stamps of R19's top hold six, so the place stage's stamp
was rewritten and the place stage started again. It was stopped within
two minutes, before it wrote any database; only its log was overwritten.
The stamp was then rewritten by the stamp script at six threads, which
gave the content that stages 3 to 8 had been built with, and its date was
set back to before 5_place.odb so that make keeps the databases. The
handoff target now passes TOP_THREADS (3e654d9), and ``make handoff`` then
wrote every view from R19's databases.

Trial H5: a fanout limit in the route stage
-------------------------------------------

R18's slew misses included two nets of 114 and 79 loads, each driven by
one BUFx10. Trial H5 set a fanout limit of 32 in the route stage before
repair, on N1's tree database with H4's flow, and ran it through detailed
routing (no violation) and the final stage's extraction. It read -120.9
ps (TNS -1,020 ps, g_emb[1]'s counter into eb_data[112]), hold -3.1 ps
and 78 slew pins, against R19's -45.4 ps, -1,103 ps, -14.4 ps and 77 on
the same extraction. In R19 the two wide nets are no longer among the
slew misses, since their routes changed with M3 closed in the margins.
The limit was not taken.

Trial E2: the ECO stage on R19's route database
-----------------------------------------------

Trial E2 ran the ECO stage, one round, on R19's routed top (four
threads). Its extraction matched sign-off (-45.4 ps, 77 slew pins, hold
-14.4 ps), and repair reached 0.0 ps and hold +10.2 ps on it with 232
cells added and 86 resized. 659 nets were routed again. The first
detailed route left one short on M6 at u_shard1's east edge (net18342, a
new net in the die's east margin), and the three cleanups left 2, 3 and 4
such markers. The ECO's own extraction then read:

::

  flow: 7_eco: worst setup slack -255.2 ps, tns -2248.8 ps, worst hold slack 10.2 ps
  flow: 7_eco: 35 slew violators, 0 capacitance violators

Hold and most slew misses are gone, but the rerouted net from the strip
to lane_value[122] now runs 74.9 fF behind a BUFx16f (296 ps of wire),
as in trial E1 of R18. The ECO stays off the default path.

Not run or not closed
---------------------

The ECO stage is off the default path and was not part of this run. The
top's setup, hold and slew misses and its die-area goal stay open in
signoff/pending.
