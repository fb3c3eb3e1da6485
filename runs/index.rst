.. ==========================================================================
.. index.rst
.. Table of implementation runs
.. ==========================================================================

==========
Run table
==========

Every run that decided something is listed below, failed ones too. Slack
is at the SS corner with the flow's constraints (derates, uncertainty and
scan in, ideal clocks, placement parasitics) up to placement, with
propagated clocks after the clock tree, on global-route parasitics for
R09b, and from sign-off's own extraction for rows marked sign-off, where
hold is the worst of every mode and corner. Hold is not judged before the
clock tree, and DRC not before detailed routing, so those columns read
"not run", and n.r. marks a figure not recorded. Overflow is from a global route probe after placement. Area is
standard cells plus macros, in um2. A record of each run follows the table. A commit marked "<" is the
first commit after the run, whose flow scripts were not yet committed when it ran.

=====  ==========  =========  ==========  =======  ========  =======  ========  =======  ========  ========================================
Run    Commit      Level      Stage       WNS ps   TNS ps    Hold     Overflow  DRC      Area      Record
=====  ==========  =========  ==========  =======  ========  =======  ========  =======  ========  ========================================
R01    bd40466     rfe_shard  synthesis   n/a      n/a       n/a      n/a       n/a      6,159     r01_lane_count.rst (8 against 16 lanes)
R02    2104fc1     rfe_shard  placement   -3.5     -11.4     not run  0         not run  6,863     r02_partition_place.rst
R03    <583066b    rfe        placement   -39.9    -229.3    not run  n.r.      not run  9,699     r03_top_place.rst (first full top)
R04    <583066b    rfe        placement   -80.2    -679.9    not run  79,393    not run  n.r.      r03_top_place.rst (newer top RTL)
R05    effae07     rfe        placement   -2.4     -28.3     not run  4,144     not run  9,642     r03_top_place.rst (RTL paths, M7 probe)
R07a   <edc519a    rfe_shard  clock tree  n.r.     n.r.      -121.5   n/a       not run  n.r.      r07_partition_cts.rst (SRAMs on leaves, stopped)
R07b   <edc519a    rfe_shard  clock tree  -4.2     n.r.      14.6     n/a       not run  n.r.      r07_partition_cts.rst (SRAMs joined early)
R07c   edc519a     rfe_shard  clock tree  -0.6     -0.6      -8.1     n/a       not run  n.r.      r07_partition_cts.rst (HB hold cells)
R08    d22e14b     rfe_shard  sign-off    -7.8     -7.8      -2.7     0         0        7,549     r08_partition_signoff.rst
R09a   <fd3014f    rfe        clock tree  -7.0     -7.0      -32.2    not done  not run  n.r.      r09_top_first_pass.rst (trial views)
R09b   fd3014f     rfe        global rt.  -377.9   -89,224   -228.3   2,827     not run  n.r.      r09_top_first_pass.rst (final views)
R10    7bb062c     rfe        sign-off    -411.9   -102,000  -202.1   2,827     1,339    10,016    r10_top_signoff.rst (no repair, 3 router rounds)
R11    ae45f21     rfe_shard  sign-off    +11.2    0         +3.7     0         0        6,857     r11_partition_closure.rst (SIGNOFF PASS)
R12    ae45f21     rfe        placement   -22.0    -33.9     not run  55        not run  n.r.      r12_top_floorplan.rst (trial L1 of 13)
R13    c4f5501     rfe        global rt.  -1,383   -225,408  -169.8   2,450     not run  n.r.      r13_top_new_floorplan.rst (stopped, not accepted)
R14    28efab9     rfe        placement   -249.2   -994.7    not run  3,094     not run  n.r.      r14_top_placement_trials.rst (trial N2 of 3)
R15    ec0cfee     rfe        placement   -6.0     -30.6     +12.9    0         not run  n.r.      r15_top_taller_strip.rst (trial P6 of 8)
R15    ec0cfee     rfe        sign-off    -126     -7,119    -64.8    0         564      6,502     r15_top_taller_strip.rst (trial P7, SIGNOFF FAIL)
R15    459b23a     rfe        sign-off    -150     -7,229    -63.0    0         576      6,520     r15_top_taller_strip.rst (trial P8, SIGNOFF FAIL)
R15    459b23a     rfe_shard  sign-off    +11.2    0         +3.7     0         0        6,857     r15_top_taller_strip.rst (R11 rebuilt bit for bit, SIGNOFF PASS)
R16    89a881b     rfe        sign-off    -63      -586      -152     0         0        6,538     r16_top_grid_channel_eco.rst (trial Q5 after the ECO, SIGNOFF FAIL)
R16    c003cb8     rfe_shard  sign-off    +12.3    0         +2.1     0         0        6,857     r16_top_grid_channel_eco.rst (clean checkout, SIGNOFF PASS)
R16    c003cb8     rfe        global rt.  -290.2   -78,307   -44.7    0         not run  n.r.      r16_top_grid_channel_eco.rst (clean checkout, 8 threads, GRT-0228)
R17    <e641809    rfe        ECO         -62.7    -422      -9.9     0         not run  n.r.      r17_eco_rounds_release.rst (trial E4 on Q5's route database, two rounds)
R17    cbdfc05     rfe_shard  sign-off    +12.3    0         +2.1     0         0        6,857     r17_eco_rounds_release.rst (clean checkout, SIGNOFF PASS)
R17    cbdfc05     rfe        global rt.  -318.8   -78,129   -46.0    0         not run  n.r.      r17_eco_rounds_release.rst (clean checkout, repair stopped on GRT-0232)
R17    cbdfc05     rfe        sign-off    -213     -75,910   -143     0         0        6,458     r17_eco_rounds_release.rst (clean checkout, route stage, SIGNOFF FAIL)
R17    <ca06846    rfe        global rt.  -81.0    -828      +0.2     0         not run  n.r.      r17_eco_rounds_release.rst (trial R2, repair with the router idle)
R18    57ed894     rfe        clock tree  -11.6    -97.6     +3.5     n/a       not run  n.r.      r18_channel_clock_trunk.rst (channel trunk on R17's placement)
R18    57ed894     rfe        global rt.  -33.9    -1,016    -13.9    1         not run  n.r.      r18_channel_clock_trunk.rst (route stage, repair with the router idle)
R18    <0d1fa70    rfe        global rt.  -79.8    -1,356    -5.0     0         not run  n.r.      r18_channel_clock_trunk.rst (trial M1, M3 closed in the die margins, rejected)
R18    <0d1fa70    rfe        global rt.  -296.7   -112,743  -14.7    1         not run  n.r.      r18_channel_clock_trunk.rst (trial P1, port registers moved on global-route parasitics, rejected)
R18    bca0f8e     rfe        clock tree  -14.6    -130.0    +9.8     n/a       not run  n.r.      r18_channel_clock_trunk.rst (trial N1, clusters of ten within 25 um: latest register +36.1 ps on global route, taken)
R18    bca0f8e     rfe        global rt.  -235.2   -48,505   -1.5     0         not run  n.r.      r18_channel_clock_trunk.rst (trial N1, route stage's global route before repair; R18: -296.7)
R18    bca0f8e     rfe        global rt.  -68.5    -723      +2.2     0         not run  n.r.      r18_channel_clock_trunk.rst (trial N1, route stage repaired; R18: -33.9, hold -13.9)
R18    57ed894     rfe_shard  sign-off    +12.3    0         +2.1     0         0        6,857     r18_channel_clock_trunk.rst (partition rebuilt byte for byte, SIGNOFF PASS)
R18    57ed894     rfe        sign-off    -80.0    -1,624    -13.8    1         0        6,544     r18_channel_clock_trunk.rst (route stage, SIGNOFF FAIL, 2 router markers)
R19    <38440bf    rfe        global rt.  -92.8    -1,142    -41.3    0         not run  n.r.      r19_clean_checkout.rst (trial H1, input hold buffers made again)
R19    <38440bf    rfe        global rt.  -49.2    -603      -14.1    0         not run  n.r.      r19_clean_checkout.rst (trial H2, H1 and M3 closed in the die margins)
R19    <38440bf    rfe        global rt.  -42.7    -74       +7.6     0         not run  n.r.      r19_clean_checkout.rst (trial H3, H2 and a second repair round)
R19    38440bf     rfe        global rt.  -10.7    -22       +5.3     0         not run  n.r.      r19_clean_checkout.rst (trial H4, H3 and hold buffers beside their loads, taken)
R19    38440bf     rfe_shard  sign-off    +12.3    0         +2.1     0         0        6,857     r19_clean_checkout.rst (clean checkout, SIGNOFF PASS)
R19    38440bf     rfe        sign-off    -45.4    -1,089    -14.5    0         0        6,464     r19_clean_checkout.rst (clean checkout, route stage, SIGNOFF FAIL; port skew and routing pass)
R19    <3e654d9    rfe        final       -120.9   -1,020    -3.1     0         not run  n.r.      r19_clean_checkout.rst (trial H5, fanout limit of 32 in the route stage, rejected)
R19    3e654d9     rfe        ECO         -255.2   -2,249    +10.2    0         not run  n.r.      r19_clean_checkout.rst (trial E2, ECO stage on R19's route database, 4 router markers, not taken)
R20    <eb5ce11    rfe        ECO         -45.4    -1,107    +10.2    0         not run  n.r.      r20_layers_hold_eco.rst (trial E3, hold-only ECO on R19's route database, 0 router markers, taken)
R20    <cda9cc8    rfe        global rt.  0.0      0         +3.0     0         not run  n.r.      r20_layers_hold_eco.rst (trial X1, layers by resistance)
R20    <cda9cc8    rfe        final       -68.2    -1,915    -4.1     0         not run  n.r.      r20_layers_hold_eco.rst (trial X1 after extraction, 62 slew pins, rejected)
R20    <5c1fea7    rfe        global rt.  -20.5    -38       -3.0     0         not run  n.r.      r20_layers_hold_eco.rst (trial X2, input nets left alone in repair, rejected)
R20    <ac1fb86    rfe        global rt.  -0.7     -0.7      +6.4     0         not run  n.r.      r20_layers_hold_eco.rst (trial X3, feeders straight above their loads)
R20    <ac1fb86    rfe        final       -32.2    -481      +4.4     0         not run  n.r.      r20_layers_hold_eco.rst (trial X3 after extraction, 54 slew pins, taken after R20)
R20    ac1fb86     rfe        ECO         -32.3    -481      +10.0    0         not run  n.r.      r20_layers_hold_eco.rst (trial X4, hold-only ECO on X3's route database, 54 slew pins)
R20    5c1fea7     rfe_shard  sign-off    +12.3    0         +2.1     0         0        6,857     r20_layers_hold_eco.rst (clean checkout, SIGNOFF PASS)
R20    5c1fea7     rfe        sign-off    -45.4    -1,094    +10.2    0         0        6,469     r20_layers_hold_eco.rst (clean checkout, hold-only ECO, SIGNOFF OPEN; release 1.0)
R21    <2bf9a25    rfe        placement   -3.4     -14.3     not run  0         not run  9,829     r21_transport_band.rst (trial T1, band above the pins, pin and port buffers)
R21    <25d87c9    rfe        placement   -2.1     -6.0      not run  0         not run  9,842     r21_transport_band.rst (trial T2, T1 with fitted RC, margin, res_ready stem)
R21    <25d87c9    rfe        global rt.  +16.8    0         +4.8     0         not run  n.r.      r21_transport_band.rst (trial T2 after repair with a 20 ps margin)
R21    <25d87c9    rfe        ECO         -62.7    -951      +8.3     0         0        n.r.      r21_transport_band.rst (trial T2 after extraction, 74 slew pins, band above the pins rejected)
R21    n/a         rfe        placement   n/a      n/a       not run  n/a       not run  n.r.      r21_transport_band.rst (trials G1 and G2, gated top at 68.21 um, diverged)
R21    n/a         rfe        clock tree  0.0      0         +10.0    0         not run  9,751     r21_transport_band.rst (trial G3, gated top at 84.1 um, -176.3 ps before repair)
R21    <2e316df    rfe        placement   -3.7     -21.7     not run  0         not run  9,921     r21_transport_band.rst (trial T5, band at the x of a first placement, stopped)
R21    2e316df     rfe        placement   -4.4     -22.7     not run  0         not run  n.r.      r21_transport_band.rst (trial T6, band only below the strip, fitted placement wire figure)
R21    2e316df     rfe        global rt.  +20.1    0         +8.4     0         not run  n.r.      r21_transport_band.rst (trial T6 after repair with a 20 ps margin)
R21    2e316df     rfe        ECO         -53.5    -684      +10.0    0         n.r.     n.r.      r21_transport_band.rst (trial T6 after extraction, round 1, 423 slew violators, ECO route left 11 violations)
R22    67e244e     rfe        global rt.  +6.2     0         +0.2     0         not run  n.r.      r22_clean_run_fanin_reach.rst (clean checkout, route stage repaired with the 20 ps margin)
R22    67e244e     rfe        ECO         -26.9    -598      +9.2     0         642      n.r.      r22_clean_run_fanin_reach.rst (clean checkout, after extraction; DRC column: the router's own report)
R22    67e244e     rfe_shard  sign-off    +12.3    0         +2.1     0         0        6,857     r22_clean_run_fanin_reach.rst (clean checkout, SIGNOFF PASS)
R22    67e244e     rfe        sign-off    -26.9    -464      +9.2     0         0        6,417     r22_clean_run_fanin_reach.rst (clean checkout, hold-only ECO, SIGNOFF OPEN, 126 slew pins; release 1.1)
R22    4c05872     rfe        placement   -4.5     -16.6     not run  0         not run  n.r.      r22_clean_run_fanin_reach.rst (trial T7, strip registers within 40 um of their inputs)
R22    4c05872     rfe        global rt.  -3.0     -14.2     +0.3     0         not run  n.r.      r22_clean_run_fanin_reach.rst (trial T7 after repair with a 20 ps margin)
R22    8682a25     rfe        global rt.  +14.2    0         +0.6     0         1        n.r.      r22_clean_run_fanin_reach.rst (trial T8, T7's route stage with partition pin nets kept from hold repair, 8 pins padded by the tree stage; DRC column: router)
R22    4c05872     rfe        sign-off    -25.2    -37       -2.1     0         not run  6,476     r22_clean_run_fanin_reach.rst (trial T7, layout, timing and goals only, 67 slew pins, 5 routing shorts of one net)
R23    d70a690     rfe_shard  route       n/a      n/a       n/a      n/a       n/a      n/a       r23_clean_run_port_reference.rst (clean checkout of main before e7b2e4f, stopped in the partition's route)
R23    e7b2e4f     rfe        global rt.  -39.8    -72       -0.2     0         0        n.r.      r23_clean_run_port_reference.rst (trial T9, route stage on T7's tree database, port references on routed estimates, M7 edge band; DRC column: router)
R23    e7b2e4f     rfe        ECO         -4.0     -7        +10.0    0         587      n.r.      r23_clean_run_port_reference.rst (trial T9, second round's extraction, stopped after cleanups; DRC column: router)
R23    n/a         rfe        ECO         n/a      n/a       n/a      7         2,124    n.r.      r23_clean_run_port_reference.rst (trial T10, drive sizing of slew drivers on T9's route database, stopped, taken out)
R23    n/a         rfe        global rt.  -39.8    -72       -0.2     0         not run  n.r.      r23_clean_run_port_reference.rst (trial T11, hold buffer chains closed up, no change, stopped)
R23    e7b2e4f     rfe        global rt.  -35.1    -35       -2.2     0         not run  n.r.      r23_clean_run_port_reference.rst (clean checkout, route stage repaired)
R23    e7b2e4f     rfe        ECO         +3.8     0         +9.5     0         0        n.r.      r23_clean_run_port_reference.rst (clean checkout, after extraction; DRC column: the router's own report)
R23    e7b2e4f     rfe_shard  sign-off    +12.3    0         +2.1     0         0        6,857     r23_clean_run_port_reference.rst (clean checkout, SIGNOFF PASS)
R23    e7b2e4f     rfe        sign-off    +3.5     0         +9.5     0         0        6,507     r23_clean_run_port_reference.rst (clean checkout, timing met; SIGNOFF FAIL on the stale slack row, 82 slew pins and die area open; flat timing -121.5 ps)
R24    <2afd566    rfe        global rt.  -18.9    -46       -10.1    0         0        n.r.      r24_crossing_drive.rst (trial T12, route stage with the crossing drivers sized on R23's tree database, stopped by a machine shutdown in the ECO; DRC column: router)
R24    2afd566     rfe_shard  sign-off    +12.3    0         +2.1     0         0        6,857     r24_crossing_drive.rst (clean checkout, SIGNOFF PASS)
R24    2afd566     rfe        global rt.  -18.9    -46       -10.1    0         0        n.r.      r24_crossing_drive.rst (clean checkout, route stage repaired, 323 crossing drivers sized; DRC column: router)
R24    2afd566     rfe        ECO         -8.5     -21       -13.6    0         156      n.r.      r24_crossing_drive.rst (clean checkout, first extraction, 22 slew violators; ECO route stuck at 156 violations, not signed off, sizing taken out)
R24    n/a         rfe        ECO         +1.2     0         +10.1    0         151      n.r.      r24_crossing_drive.rst (trial T13, R24's ECO with Vt swaps kept in place, after repair; DRC column: router, first route)
R24    n/a         rfe        ECO         +1.1     0         +10.1    0         62       n.r.      r24_crossing_drive.rst (trial T14, cells on nets of over 20 pins kept from sizing, after repair; DRC column: router at 30% of the first route, still routing)
R25    fae3cb1     rfe_shard  sign-off    +12.3    0         +2.1     0         0        6,857     r25_register_crossing_reset.rst (partition stages built from 92b7118, equal inputs; SIGNOFF PASS)
R25    fae3cb1     rfe        ECO         +1.9     0         +10.1    0         298      n.r.      r25_register_crossing_reset.rst (read data and request fields held through resets; DRC column: router)
R25    fae3cb1     rfe        sign-off    +1.9     0         +10.3    0         0        6,488     r25_register_crossing_reset.rst (SIGNOFF OPEN: 88 slew pins and die area; flat timing -64.7 ps)
=====  ==========  =========  ==========  =======  ========  =======  ========  =======  ========  ========================================

Verification runs that decided something are recorded beside these:
r06_mutants.rst lists the mutant survivors at both levels. The main
figures of the last full sign-off run of each level are kept in
signoff.csv, which sign-off's record check compares against.
