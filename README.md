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

![Top rfe after routing, release run R17 (clean checkout of cbdfc05)](runs/img/rfe_final.png)

The design is specified in `doc/` (start with `doc/index.rst`). The
interface document is the contract for the ports, formats and registers.

## Status

The block is **not signed off**, and release 1.0 has not been made.

Run R17 is a full `make signoff` from a clean checkout with an empty build
folder (record in `runs/r17_eco_rounds_release.rst`). It started at commit
1cdea02, and the checkout was advanced to cbdfc05 while it ran, each time
before the stage that the change reaches (the top's ECO stage and its
settings), so every stage of the run is what make rebuilds from cbdfc05
with `rfe_FINAL_FROM=7_route` (below).

The partition `rfe_shard` gives SIGNOFF PASS there, 28 checks with the
locked limits compared: setup +12.3 ps, hold +2.1 ps and 20.34 mW at SS,
as in R16.

The top `rfe` gives SIGNOFF FAIL. Its flow's default route stage (the ECO
is off the default path, see below) was signed off with
`make signoff rfe_FINAL_FROM=7_route`, which then rebuilt only the top's
final stage. Sign-off passes DRC (0 judged markers, on 145 of 722
windows), LVS, routing (0 router violations), grid, IR (VDD 1.547%, VSS
1.413% at 113.6 mW), power, equivalence, gate simulation, coverage,
mutants, crossings and the rest, and misses:

- setup -213 ps in the functional mode at SS (1,080 of 13,716 endpoints:
  embedding port registers into the query buffers' write data, and the
  router's lanes), and hold -143 ps at FF in both modes (router into the
  lane_word and lane_value port registers of the horizontal channel);
- 638 pins over the 320 ps slew limit at SS (worst 669 ps);
- port skew 99 ps at lane_value[113], 1 of 940 core port registers
  (limit 47 ps);
- die area 70,303 um² against 67,400 um² (R15).

Its items routing, lvs and the clock-slew part of clocks failed only on
pending rows with nothing left under them; those rows are now removed.
Its levels check failed, and its power left out the four partitions,
because that sign-off started before the partition's report was written:
a rerun of power, ir and levels passes all three (113.6 mW, IR as above),
and `make signoff` now waits for the partition first. `runs/signoff.csv`
holds that run's record, so its top `power_mw` (32.27) lacks the
partitions. Own checks: the scan shift simulation passes all 10 chains of
the partition and all 50 of the block, SLVT 5.1%, IR at 1.25 times
2.71% VDD and 2.29% VSS (limit 3%), the hot-spot scan passes (worst
windows 1.345% and 1.231% against 2.4%), layout rules pass except the
top's utilization (42.8% against 53%), and flat timing fails with the
top's own misses (setup -213 ps, hold -111 ps at SS and -143 ps at FF).
`make handoff` ran on R17's final databases (the top from its route
stage, IR and hot-spot maps from the rerun) and wrote every view that
Banister-RFE integration notes list to `build/handoff/`; they are not a
release, since the top is not signed off.

What changed in this pass, each with the run that measured it:

- Shift-mode hold at the APB inputs: the shift mode times every port
  against scan_clk at the core tree's mean, and the APB registers hang on
  a root delayed by about 250 ps. The flow's constraints now carry that
  view, so hold repair pads presetn and the APB inputs (R17 trial S1: the
  flow now reads the -147 ps that sign-off read as -152 ps on Q5). In
  R17's sign-off they meet hold in the shift mode, worst +23.7 ps at FF.
- The tree stage moves a register whose clock edge is slower than 60 ps
  to the nearest leaf of its tree (Q5's lane_value[104]: 165 ps at TT,
  28.5 ps at SS after the move). Seven leaf buffers in the horizontal
  channel still take a 326 to 347 ps edge from level-six wires of 150 to
  195 um that run round the north partitions; routing clock nets on M6
  and M7 alone eased them on global-route parasitics (trial C1) but its
  detailed route stalled at 44 violations (trial C2), and a trunk down the
  vertical channel is not built.
- The ECO stage's detailed route stops after 12 iterations, and up to
  three cleanups route the nets named in the violations again with new
  guides (Q5's stalled ECO: 180 violations to 0). A second round repairs
  on the first round's extraction (trial E4: setup -62.7 ps, hold -9.9 ps,
  0 router violations, against -63.1 ps, -24.1 ps and 180 in R16). Repair
  that stops inside the incremental router, and legalization that fails,
  fall back as in the route and place stages.
- The top's route stage stopped its repair inside the incremental global
  router on the clean checkout (GRT-0232; R16: GRT-0228) and routed the
  partly repaired netlist: -210.4 ps and hold -104.2 ps on global-route
  parasitics, against Q5's -95.7 ps on the R11 partition's views. The ECO
  stage, which then carried the whole repair (2,429 nets), stalled in
  detailed routing, so both levels now sign off from their route stage by
  default. Repairing with the global router idle and then routing what
  changed incrementally, as the platform's own script does, reached
  -81.0 ps and hold +0.2 ps on global-route parasitics on the same tree
  database (trial R2). The top's route stage now does that
  (`route_repair_router_idle`); it has not yet been through detailed
  routing or sign-off, so the figures above come from the previous order.

RTL freeze was declared at commit f208bbf. The changes since then each name
the report that called for them in their commit.

Figures below come from the runs in `runs/index.rst`. SRAM timing rests on
typical-only views with a 10% derate, and SRAM power on the specification's
figures, so timing, power and IR figures are estimates.

## Targets

The table compares the requirements' targets with what has been measured.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, partition | 941.17 ps, met in func and shift at SS and FF | setup +12.3 ps, hold +2.1 ps, every mode and corner | R17 (clean checkout of cbdfc05), sign-off |
| Core clock at SS, top | same | setup -213 ps func SS (1,080 endpoints), hold -143 ps at FF in both modes, from the route stage (miss); R16's trial Q5 after its ECO: -63 ps and -24 ps | R17 (clean checkout of cbdfc05), sign-off |
| APB and scan clocks | 100 MHz each, asynchronous | met in the partition's shift mode; top: hold at presetn and the APB inputs met in the shift mode (worst +23.7 ps at FF; R16: -152 ps), the shift mode's remaining hold misses are the router's lanes above | R17, sign-off |
| Port budgets and skew | posting 470 ps, embedding 425 ps, results 375 ps, APB 5 ns; port registers within 47 ps | partition port skew 32.2 ps (R11); top 99 ps at lane_value[113], 1 of 940 core port registers over (miss; R16 Q5: 25.9 ps) | R11, R17, sign-off clocks |
| SLVT share | at most 32% of instances | 5.1% of the block (7,756 of 152,791 cells, four partitions) | R17, `make slvt_share` |
| Utilization at the start | 53% | partition 53.0%; top 42.8% (miss) | `make check_floorplan`, R15 |
| Die area goals | partition 12,250 um², top 67,400 um² | partition 11,758 um²; top 70,303 um² (miss) | R11, R15 |
| Channels | at most 12 um | 11.976 um | floorplan |
| Layers | partition M1-M6, top M1-M7, M8/M9 power | both levels pass on their routed layouts | `make check_layout`, R17 |
| Scan chains | at most 800 flops | partition 588 (10 chains, stitched again by clock leaf; shift simulation passes all 10 on the final netlist); top 681 (10 chains; shift simulation passes all 50 chains of the block on the final netlists) | R17, `make scan_sim` |
| Keep-out | 30 x 30 um NE, no cells, no M1-M7 routing, no bump | no cell, wire or bump pad in it (21 VDD and 31 VSS bumps, 15 feed points each, every one on a strap of its rail) | R17, `make check_layout` |
| Dense phase | 131,072 cycles x lanes (16,384 at 8) | 16,382 cycles | bench test=workload |
| Query interval | within 2% of the dense phase | 16,468 cycles (1.0051) | bench test=workload |
| Posting latency | at most 9 cycles | 7 cycles | `tests/latency_tb.sv` |
| MAC lanes | 8 to 16 (8 or 16 divide 128) | 8 | R01 |
| Static IR at 1.25 x virus power | 3% per rail (0.8% partition, 1.6% top at virus power) | partition 0.62% VDD, 0.42% VSS at virus power; top 1.547% VDD, 1.413% VSS at virus power (113.6 mW, rerun of power, ir and levels); both levels at 1.25 times 2.71% VDD and 2.29% VSS, by linear scaling of the two sign-off reports | R17, sign-off ir, `make ir_scaled` |
| Hot spots at virus power | 2.4% per 10 x 10 um window | VDD 1.345%, VSS 1.231% in the worst windows, at the strip's NW corner; the top drops 0.42 to 0.92 mV at the partition pins | R17, `make hotspot` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20, partition 27 of 30 and 18 of 20 | CI, R06, R17 sign-off |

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
beside top flow runs.

## Tools

The project needs, on the path: `signoff` (the sign-off command, configured
in `signoff/rfe.toml` and `signoff/rfe_shard.toml`; only its SIGNOFF PASS is
a sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog,
Python 3 with NumPy, KLayout (GDS merge, with the platform's
`def2stream.py`), and the ASAP7 platform of OpenROAD-flow-scripts at
`/opt/orfs/flow/platforms/asap7`, read in place.
