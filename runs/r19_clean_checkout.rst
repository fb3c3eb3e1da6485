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
