<!-- ========================================================================
     README.md
     Banister-RFE block overview and status
     ======================================================================== -->

# Banister-RFE

Banister-RFE is a hybrid sparse-dense retrieval fusion engine. For each query
it scores 4,096 candidates, each by an INT8 dot product with the query vector
and by a saturating sum of posting impacts times term weights, fuses the two
scores with 8-bit weights and returns the 16 best. It is built in ASAP7 for
1.0625 GHz (941.17 ps) at the SS corner (0.63 V, 100 C): four hardened shard
partitions (`rfe_shard`) of 1,024 candidates each and a top level (`rfe`)
with the stream ingress, posting router, query buffers, merge, result FIFO
and APB registers. It holds 23 SRAM macros.

![Top rfe after routing, run R18 (commit 57ed894)](runs/img/rfe_final.png)

The design is specified in `doc/` (start with `doc/index.rst`). The
interface document is the contract for the ports, formats and registers.

## Status

The block is **not signed off**, and release 1.0 has not been made.

The last sign-off is run R18 (record in `runs/r18_channel_clock_trunk.rst`),
made from commit 57ed894 in the build folder of R17's clean checkout
(R17 record in `runs/r17_eco_rounds_release.rst`). Make rebuilt what
57ed894 changed and kept every other stage by its stamp: the top's clock
tree, route and final stages, and the partition's tree and route stages,
which reproduced R17's databases byte for byte. It is not a run from a
clean checkout.

The partition `rfe_shard` gives SIGNOFF PASS, 28 checks with the locked
limits compared: setup +12.3 ps, hold +2.1 ps and 20.34 mW at SS.

The top `rfe` gives SIGNOFF FAIL from its route stage (the ECO stage is
off the default path). Sign-off passes DRC (0 judged markers, on 145 of
722 windows), LVS, grid, IR (VDD 1.572%, VSS 1.457% at 113.75 mW), power,
levels, equivalence, gate simulation, coverage, mutants, crossings and
the rest, and misses:

- setup -80.0 ps in the functional mode at SS (100 of 13,716 endpoints:
  the embedding port's ready register into eb_valid, and the router's
  select registers into lane_value registers of the horizontal channel);
- hold -13.8 ps at FF in the shift mode and -9.5 ps in the functional
  mode, all behind scan_in[42] (one to three endpoints);
- 188 pins over the 320 ps slew limit at SS (worst 580 ps at
  lane_value[120]), mostly on nets from the strip to the horizontal
  channel;
- port skew 52.4 ps (limit 47 ps) at 27 of 941 embedding port registers
  in the strip's NW corner;
- routing: two M4 spacing markers between wires in the die's east margin
  and u_shard1's edge;
- die area 70,303 um² against 67,400 um² (R15).

Own checks on R18: the scan shift simulation passes all 10 chains of the
partition and all 50 of the block, SLVT 5.8%, and layout rules pass except
the top's utilization (42.8% against 53%). Flat timing fails with the
top's setup miss and hold misses of up to 28 ps in the shift mode at FF
(scan_en into u_shard2's bank registers, and embedding inputs). IR at
1.25 times virus power sums to 2.743% VDD and 2.347% VSS over both levels
(limit 3%), and the hot-spot scan passes (worst windows 1.365% VDD and
1.255% VSS against 2.4%). The top's sign-off and these checks ran one by
one, as `make signoff` runs them, and the partition's sign-off ran first
on the same databases. `make handoff` then wrote every view from R18's
databases to `build/handoff/`. They are not a release.

What changed in this pass, each with the run that measured it:

- Clock trunk to the horizontal channel. The tree builder fed the
  channel's leaf buffers over wires of about 150 um round the north
  partitions, which clocked the channel's port registers up to 160 ps
  late and broke the slew limit at seven leaf inputs (R16, R17). The tree
  stage now hangs those leaves on a trunk down the vertical channel (hub,
  two arms, a buffer to each group of ten leaves). On R17's placement the
  port registers then lay within -15.8 to +28.4 ps of the mean at
  placement estimates (was up to +114 ps), and no flop's clock edge is
  over 60 ps. Sign-off reads the channel's registers 17 to 26 ps before
  the mean, and R17's channel hold misses (-143 ps) are gone.
- The route stage's repair with the global router idle (R17's trial R2)
  has now been through detailed routing and sign-off: -33.9 ps on
  global-route parasitics and -80.0 ps at sign-off, against R17's
  -210.4 ps and -213 ps.
- The APB root's delay chain counts 25 ps a buffer, as measured; its
  mean now lies 7.2 ps from its partners' (was 49 ps).
- ECO cleanups now stop after 12 iterations like the ECO's first route.
  In R18's ECO on the route stage two to seven violations at a partition's
  edge stayed through 64 iterations of a minute each. Trial E1 reran the
  ECO stage with the cap on R18's route database: its first round
  repaired to -62.5 ps and hold +10.1 ps on the route's extraction (267
  cells added, 177 resized), but its cleanups left 4, 6 and 8 markers at
  that edge, and the round's extraction read -185.7 ps (TNS -1,381 ps
  against -1,936 ps, 37 slew pins against 190). It had not finished its
  second round at this landing, so the ECO stays off the default path.

- After R18 the top's tree stage builds leaf clusters of at most ten
  registers within 25 um (the builder's own choice was 50 um). On global
  route of the tree database the latest register came to +36.1 ps from
  the mean, against +54.1 ps with R18's tree (trial N1). After the full
  tree stage, the route stage's global route read -235.2 ps, TNS
  -48,505 ps, hold -1.5 ps and no overflow (R18: -296.7 ps, -112,795 ps,
  -7.9 ps, 1 marker), with the NW corner at +35.4 ps at most. Its repair
  reached -68.5 ps, TNS -723 ps and hold +2.2 ps (R18: -33.9 ps,
  -1,016 ps, -13.9 ps), the worst paths again input ports through hold
  buffers. It has not been through detailed routing or sign-off; the R18
  figures above come from the tree without it.

Open, with their causes as far as traced (details in the R18 record):

- Port skew in the strip's NW corner: its routed clock nets are slower
  than the tree stage's estimate (global-route parasitics show it: +37.4
  ps on average against +19.6 ps at placement estimates), and with the
  channel no longer late the mean fell by 17 ps. Moving the port
  registers between leaves again on global-route parasitics left them at
  up to +56.7 ps, since every leaf within reach is late too (trial P1, not
  taken).
- Hold buffers on input ports: at FF an HB4xp67 adds about 43 ps and at
  SS 110 to 210 ps, and setup and hold repair trade them on ports with
  470 ps of input delay (worst setup path of trials R2 and M1).
- Nets from the strip to the horizontal channel: the worst ran 143 um on
  M3 in the die's west margin. Closing M3 there helped on global-route
  parasitics but not after repair (trial M1, not taken).
- Two router markers at u_shard1's east edge that detailed routing and
  the ECO's cleanups did not clear.

RTL freeze was declared at commit f208bbf. The changes since then each name
the report that called for them in their commit.

Figures below come from the runs in `runs/index.rst`. SRAM timing rests on
typical-only views with a 10% derate, and SRAM power on the specification's
figures, so timing, power and IR figures are estimates.

## Targets

The table compares the requirements' targets with what has been measured.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, partition | 941.17 ps, met in func and shift at SS and FF | setup +12.3 ps, hold +2.1 ps, every mode and corner | R18 (57ed894), sign-off |
| Core clock at SS, top | same | setup -80.0 ps func SS (100 endpoints), hold -13.8 ps shift FF and -9.5 ps func FF behind scan_in[42] (miss); R17: -213 ps and -143 ps | R18 (57ed894, route stage), sign-off |
| APB and scan clocks | 100 MHz each, asynchronous | met in the partition's shift mode; top: APB crossings and the APB inputs met in both modes, the shift mode's only misses are behind scan_in[42] (above) | R18, sign-off |
| Port budgets and skew | posting 470 ps, embedding 425 ps, results 375 ps, APB 5 ns; port registers within 47 ps | partition port skew 32.2 ps (R11); top 52.4 ps, 27 of 941 core port registers over, all embedding port registers in the strip's NW corner (miss; R17: 99 ps at one register of the horizontal channel) | R11, R18, sign-off clocks |
| SLVT share | at most 32% of instances | 5.8% of the block (8,916 of 153,280 cells, four partitions) | R18, `make slvt_share` |
| Utilization at the start | 53% | partition 53.0%; top 42.8% (miss) | `make check_floorplan`, R15 |
| Die area goals | partition 12,250 um², top 67,400 um² | partition 11,758 um²; top 70,303 um² (miss) | R11, R15 |
| Channels | at most 12 um | 11.976 um | floorplan |
| Layers | partition M1-M6, top M1-M7, M8/M9 power | both levels pass on their routed layouts | `make check_layout`, R18 |
| Scan chains | at most 800 flops | partition 588 (10 chains, stitched again by clock leaf; shift simulation passes all 10 on the final netlist); top 681 (10 chains; shift simulation passes all 50 chains of the block on the final netlists) | R18, `make scan_sim` |
| Keep-out | 30 x 30 um NE, no cells, no M1-M7 routing, no bump | no cell, wire or bump pad in it (21 VDD and 31 VSS bumps, 15 feed points each, every one on a strap of its rail) | R18, `make check_layout` |
| Dense phase | 131,072 cycles x lanes (16,384 at 8) | 16,382 cycles | bench test=workload |
| Query interval | within 2% of the dense phase | 16,468 cycles (1.0051) | bench test=workload |
| Posting latency | at most 9 cycles | 7 cycles | `tests/latency_tb.sv` |
| MAC lanes | 8 to 16 (8 or 16 divide 128) | 8 | R01 |
| Static IR at 1.25 x virus power | 3% per rail (0.8% partition, 1.6% top at virus power) | partition 0.622% VDD, 0.420% VSS at virus power; top 1.572% VDD, 1.457% VSS at virus power (113.75 mW); both levels at 1.25 times 2.743% VDD and 2.347% VSS, by linear scaling of the two sign-off reports | R18, sign-off ir, `make ir_scaled` |
| Hot spots at virus power | 2.4% per 10 x 10 um window | VDD 1.365%, VSS 1.255% in the worst windows, at the strip's NW corner; the top drops 0.42 to 0.92 mV at the partition pins | R18, `make hotspot` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20, partition 27 of 30 and 18 of 20 | CI, R06, R18 sign-off |

## Building

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage
with a database after each, driven by make.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off of the RTL and bench at both levels (coverage and mutants included), own tests, the partition through placement, early sign-off of both levels, the floorplan check |
| `make test` | model self-test, bench, unit tests, latency, sweep-loss and four-state tests |
| `make LEVEL=rfe_shard final abstract` | partition: synthesis, floorplan, grid, scan, placement, clock tree, routing, extraction and GDS in `build/rfe_shard/`, then its LEF and a Liberty view per corner from the final database |
| `make LEVEL=rfe final` | top level to GDS in `build/rfe/` |
| `make signoff` | both levels from the sources to GDS, `signoff run` at each level (the partition's beside the top's flow), then every own check below; hours, outside CI. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, grid, bumps, virus activity and IR maps in `build/handoff/` |
| `make scan_sim`, `flat_timing`, `slvt_share`, `check_layout`, `ir_map`, `hotspot`, `ir_scaled` | the own checks: scan shift through every chain, flat timing across both levels, SLVT share, floorplan and layout rules, IR maps, the combined hot-spot scan and IR of both levels at 1.25 times virus power; each has a `_test` target that shows it failing on a bad input |

Stages are `1_synth`, `2_floorplan`, `3_pdn`, `4_scan`, `5_place`,
`6_cts`, `7_route`, `7_eco` (repair on extracted parasitics and an
incremental route of the changed nets; off the default path since run R17,
`make rfe_FINAL_FROM=7_eco` puts it back for the top), `8_final` and
`9_abstract`. The settings of each level
are in `flow/LEVEL/`, one file per stage (`floorplan.tcl`, `pdn.tcl`,
`scan.tcl`, `place.tcl`, `cts.tcl`, `route.tcl`, with the layers in
`level.tcl`); a stage reads only the files that the Makefile names for it,
and its stamp hashes exactly those. A stage is redone when the content of
its inputs changes, not their dates. `THREADS` (default 4) pins
the thread count and is part of each stage's inputs, since runs repeat
exactly only at a fixed count. `make signoff` builds the partition at 4
threads and the top at 6 (`PARTITION_THREADS`, `TOP_THREADS`). `build/` may be a link to a cache folder.
`make ci` took 8.1 to 8.9 minutes on clean checkouts of commits 64a5de2 and
864fd37 at `THREADS=8`, about 9 minutes on one of 21a238d at `THREADS=8`,
16 minutes on one of f92a653 at `THREADS=4` beside three flow runs, 25
minutes on one of c53c398 at `THREADS=4` beside two flow runs, 12
minutes on one of fbc8793 at `THREADS=8` beside a partition route, and 16,
17 and 18 minutes on ones of e641809, d4aa8c9 and 61eb147 at `THREADS=4`
beside top flow runs, 17 minutes on ones of 57ed894 and 2b45eb8 and 16
on one of 5e93f9c at `THREADS=4` beside top flow runs.

## Tools

The project needs, on the path: `signoff` (the sign-off command, configured
in `signoff/rfe.toml` and `signoff/rfe_shard.toml`; only its SIGNOFF PASS is
a sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog,
Python 3 with NumPy, KLayout (GDS merge, with the platform's
`def2stream.py`), and the ASAP7 platform of OpenROAD-flow-scripts at
`/opt/orfs/flow/platforms/asap7`, read in place.
