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

![Partition rfe_shard after routing](runs/img/rfe_shard_final.png)

The design is specified in `doc/` (start with `doc/index.rst`). The
interface document is the contract for the ports, formats and registers.

## Status

The block is **not signed off**. The partition `rfe_shard` gives SIGNOFF
PASS (run R11, RTL of commit c63c438), and again on the RTL and flow of
commit 459b23a, which rebuild that database bit for bit (DEF, netlist and
SPEF, run R15). The top's figures below are those of run R15, trial P8,
flow of commit 459b23a, unless marked P7 (commit ec0cfee). The top `rfe` now
routes on a new floorplan with a taller strip (run R15): global routing
shows no overflow and detailed routing ends with no violation, and the
first sign-off of the routed top on it gives SIGNOFF FAIL with the open
items below. `signoff/pending` lists each with its figure.

What changed in this pass, with the run that measured it:

- The north strip is 84.1 um tall instead of the 68.2 um that the
  die-area goal allows. At 68.2 um the top's cells filled the rows to about
  80%, and global placement diverged or overflowed at the strip's west end
  in every trial of R12 to R14. The result FIFO now stands below the
  keep-out, the query buffers 5 um east of the centre line, the 792 stream
  pins are spread evenly over the strip's west edge, and the vertical
  channel has no rows, so the APB unit stays together in the horizontal
  channel. Placement meets timing within 6 ps with no probe overflow.
- The APB clock root is delayed to the core registers that the APB unit
  exchanges data with, not to the core tree's mean, so that the crossings
  do not take hold buffers in the shift mode.
- The route stage routes again in full when the incremental global route
  after repair stops on overflow.

Open, each in `signoff/pending` with its figure and cause:

- Die area 70,303 um² against the goal of 67,400 um², and top utilization
  42.8% at the floorplan against 53%, both from the taller strip.
- Top timing on the routed top (R15, trial P8): setup -150 ps on the
  merge's path into the result write beat, hold -26 ps in
  the functional mode and -63 ps in the shift mode at the APB inputs; 205
  pins over the slew limit on long nets across the rowless channel and the
  north partitions. No ECO stage exists yet.
- Top port-register skew 104 ps on one register of 939 (limit 47 ps).
- Top DRC: 576 deck markers where the top's wires meet the north
  partitions' pins, and LVS: 33 shorts among the APB pin and lane nets.
- Top IR: 4.18% VDD and 5.05% VSS at the strip's NW corner against 1.6%
  (P7); the hot-spot scan fails there (4.03% and 4.84%), and the two
  levels sum to 5.99% and 6.84% at 1.25 times virus power against 3%.
- Flat timing across both levels (R15, P8): setup -150 ps func SS, hold
  -26 ps func FF and -88 ps in the shift mode, the top's own misses.

RTL freeze was declared at commit f208bbf. The changes since then each name
the report that called for them in their commit.

Figures below come from the runs in `runs/index.rst`. SRAM timing rests on
typical-only views with a 10% derate, and SRAM power on the specification's
figures, so timing, power and IR figures are estimates.

## Targets

The table compares the requirements' targets with what has been measured.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, partition | 941.17 ps, met in func and shift at SS and FF | setup +11.2 ps, hold +3.7 ps, every mode and corner | R11, sign-off |
| Core clock at SS, top | same | setup -150 ps func SS, hold -26 ps func FF (routed, no ECO yet) | R15 (P8), sign-off |
| APB and scan clocks | 100 MHz each, asynchronous | met in the partition's shift mode; top: shift hold -63 ps | R11, R15 (P8) |
| Port budgets and skew | posting 470 ps, embedding 425 ps, results 375 ps, APB 5 ns; port registers within 47 ps | partition port skew 32.2 ps; top 104 ps on 1 of 939 port registers | R11, R15 (P8), sign-off clocks |
| SLVT share | at most 32% of instances | 5.8% of the block (top 3,498 of 50,457 cells, four partitions) | R15 (P7), `make slvt_share` |
| Utilization at the start | 53% | partition 53.0%; top 42.8% (miss) | `make check_floorplan`, R15 |
| Die area goals | partition 12,250 um², top 67,400 um² | partition 11,758 um²; top 70,303 um² (miss) | R11, R15 |
| Channels | at most 12 um | 11.976 um | floorplan |
| Layers | partition M1-M6, top M1-M7, M8/M9 power | partition passes on the routed layout | `make check_layout` |
| Scan chains | at most 800 flops | partition 588 (10 chains, stitched again by clock leaf; shift simulation passes all 10 on the final netlist); top 681 (10 chains; shift simulation passes all 50 chains of the block on the R15 (P7) netlists) | R11, R15, `make scan_sim` |
| Keep-out | 30 x 30 um NE, no cells, no M1-M7 routing, no bump | no bump in it (VDD 28, VSS 21 bumps, each on a strap of its net) | top pdn stage |
| Dense phase | 131,072 cycles x lanes (16,384 at 8) | 16,382 cycles | bench test=workload |
| Query interval | within 2% of the dense phase | 16,468 cycles (1.0051) | bench test=workload |
| Posting latency | at most 9 cycles | 7 cycles | `tests/latency_tb.sv` |
| MAC lanes | 8 to 16 (8 or 16 divide 128) | 8 | R01 |
| Static IR at 1.25 x virus power | 3% per rail (0.8% partition, 1.6% top at virus power) | partition 0.62% at SS at virus power (0.78% at 1.25 times); top 4.18% VDD and 5.05% VSS at SS at virus power; both levels at 1.25 times 5.99% VDD and 6.84% VSS (R15, P7) | sign-off ir, `make ir_scaled` |
| Hot spots at virus power | 2.4% per 10 x 10 um window | VDD 4.03%, VSS 4.84% at the strip's NW corner (R15, P7) | `make hotspot` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20, partition 27 of 30 and 18 of 20 | CI, R06 |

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
`6_cts`, `7_route`, `7_eco` (the top only: repair on extracted parasitics
and an incremental route of the changed nets), `8_final` and `9_abstract`. The settings of each level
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
and 16 minutes on one of f92a653 at `THREADS=4` beside three flow runs.

## Tools

The project needs, on the path: `signoff` (the sign-off command, configured
in `signoff/rfe.toml` and `signoff/rfe_shard.toml`; only its SIGNOFF PASS is
a sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog,
Python 3 with NumPy, KLayout (GDS merge, with the platform's
`def2stream.py`), and the ASAP7 platform of OpenROAD-flow-scripts at
`/opt/orfs/flow/platforms/asap7`, read in place.
