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

![Top rfe after routing, run R25 (commit fae3cb1)](runs/img/rfe_final.png)

The design is specified in `doc/` (start with `doc/index.rst`). The
interface document is the contract for the ports, formats and registers.

## Status

The block is **not signed off**. The last full run is R25 (record in
`runs/r25_register_crossing_reset.rst`): `make signoff
SIGNOFF_ARGS=--record` of commit fae3cb1, whose top holds the register
crossing that keeps the core's read data and the APB side's request fields
through the other side's reset. Its partition stages were built in the
same checkout from 92b7118, whose partition inputs are equal, and were not
rebuilt. The figures in the table below, in `runs/signoff.csv` and in
`signoff/pending` are R25's. The hand-off views are still release 1.1
(commit 67e244e, run R22, record in `runs/r22_clean_run_fanin_reach.rst`),
whose RTL clears the read data in the core reset; `make handoff` has not
been run on R25.

The partition `rfe_shard` gives SIGNOFF PASS, 28 checks with the locked
limits compared: setup +12.3 ps, hold +2.1 ps, port skew 32.1 ps and
20.34 mW at SS, the same figures as R20 to R24.

At the top `rfe` sign-off ends SIGNOFF OPEN with 27 checks passed. Every
timing check passes: setup +1.9 ps and hold +10.3 ps over both modes and
all three corners, port skew 33.9 ps (limit 47 ps). DRC, LVS, routing,
grid, IR (VDD 1.340%, VSS 1.210% at 111.84 mW), power, levels,
equivalence, gate simulation, coverage, mutants and crossings pass too.
Two items stay open, each under its row in `signoff/pending`:

- slew: 88 pins over the 320 ps limit at SS (48 at TT, 58 at FF, worst
  401 ps), mostly inverters beside the strip's transport registers that
  drive 150 to 240 um of wire over a north partition to a south one. The
  row covers only the slew items, so capacitance and port buffers are
  judged, and pass;
- die area 70,303 um² against 67,400 um² (R15).

Own checks on R25: the scan shift simulation passes all 10 chains of the
partition and all 50 of the block, SLVT is 6.3%, IR at 1.25 times virus
power sums to 2.452% VDD and 2.038% VSS over both levels (limit 3%), and
the hot-spot scan passes (worst windows 1.170% VDD and 1.055% VSS against
2.4%). The layout rules pass every rule but the top's utilization
(42.7% against 53%). Flat timing fails: two paths miss setup at SS, the
worst a transport crossing from the strip into u_shard2 (-64.7 ps, R23
-121.5 ps), which the hierarchical check passes on the partition's
timing view; and eight embedding port capture registers miss hold in the
shift mode at FF by up to 1.8 ps against the flat view's port reference,
the mean over every register of the block.

Open, with their causes as far as traced (details in the R22 to R25
records):

- The drivers of the transport crossings are sized on estimated wires.
  Sizing them before routing (run R24 of 2afd566, record
  `runs/r24_crossing_drive.rst`) took the ECO's first extraction to
  -8.5 ps (R23: -45.1 ps) with 22 slew violators (R23 ended its ECO
  with 88), but the ECO's incremental route then stopped at 156
  violations in the strip's west half, as trial T9's did without the
  sizing. The sizing was taken out again, and the ECO's route of that
  region is the next fix: keeping cells on nets of over 20 pins from the
  ECO's sizing cut the first route's violations from 151 to 62 (trials
  T13 and T14), and a DRT-1231 on one scan enable pin remains.
- The posting ports' input paths carry OCV on the whole clock latency at
  both ends and sit between setup at SS and hold at FF, where one HB4
  gives 176 ps and 43 ps; the route stage padded some twice and the ECO
  resized them back into both limits.
- The M7 tracks above the south partitions' pin cluster are 91% used, and
  31 pins lie under M7 straps, which the partition's next build must fix
  by spreading its pins.
- The top has no clock gate. Gating its wide enabled registers saves
  624 um² at synthesis but lost 176 ps after the tree and took 35 minutes
  of repair (trial G3), and at the goal's strip height global placement
  diverged (trials G1 and G2), so the die area (70,303 um²) and the top's
  utilization (42.8%) stay as in R15.

RTL freeze was declared at commit f208bbf. The changes since then each name
the report that called for them in their commit.

Figures below come from the runs in `runs/index.rst`. SRAM timing rests on
typical-only views with a 10% derate, and SRAM power on the specification's
figures, so timing, power and IR figures are estimates.

## Targets

The table compares the requirements' targets with what has been measured.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, partition | 941.17 ps, met in func and shift at SS and FF | setup +12.3 ps, hold +2.1 ps, every mode and corner | R25 (fae3cb1), sign-off |
| Core clock at SS, top | same | setup +1.9 ps, hold +10.3 ps, every mode and corner | R25 (fae3cb1), sign-off |
| Core clock across both levels | same, flat | setup -64.7 ps func SS (2 endpoints, miss), hold -1.8 ps shift FF (8 endpoints, miss) | R25, `make flat_timing` |
| Slew | 320 ps | partition met; top 88 pins over at SS, 48 at TT, 58 at FF, worst 401 ps (miss) | R25, sign-off |
| APB and scan clocks | 100 MHz each, asynchronous | met in both modes at both levels | R25, sign-off |
| Port budgets and skew | posting 470 ps, embedding 425 ps, results 375 ps, APB 5 ns; port registers within 47 ps | partition 32.1 ps; top 33.9 ps | R25, sign-off clocks |
| Instances | about 119,000 placed: 26,000 a partition, 15,000 at the top | 152,649 standard cells after routing: 26,772 a partition and 45,561 at the top, taps and fill left out; at synthesis 24,005 a partition and 38,669 at the top | R25, `make slvt_share`, synthesis |
| SLVT share | at most 32% of instances | 6.3% of the block (9,648 of 152,649 cells, four partitions) | R25, `make slvt_share` |
| Utilization at the start | 53% | partition 53.0%; top 42.7% (miss) | `make check_layout`, R25 |
| Die area goals | partition 12,250 um², top 67,400 um² | partition 11,758 um²; top 70,303 um² (miss) | R11, R15 |
| Channels | at most 12 um | 11.976 um | floorplan |
| Layers | partition M1-M6, top M1-M7, M8/M9 power | both levels pass on their routed layouts | `make check_layout`, R25 |
| Scan chains | at most 800 flops | partition 588 (10 chains, stitched again by clock leaf; shift simulation passes all 10 on the final netlist); top 681 (10 chains; shift simulation passes all 50 chains of the block on the final netlists) | R25, `make scan_sim` |
| Keep-out | 30 x 30 um NE, no cells, no M1-M7 routing, no bump | no cell, wire or bump pad in it (21 VDD and 31 VSS bumps, 15 feed points each, every one on a strap of its rail) | R25, `make check_layout` |
| Dense phase | 131,072 cycles x lanes (16,384 at 8) | 16,382 cycles | bench test=workload |
| Query interval | within 2% of the dense phase | 16,468 cycles (1.0051) | bench test=workload |
| Posting latency | at most 9 cycles | 7 cycles | `tests/latency_tb.sv` |
| MAC lanes | 8 to 16 (8 or 16 divide 128) | 8 | R01 |
| Static IR at 1.25 x virus power | 3% per rail (0.8% partition, 1.6% top at virus power) | partition 0.622% VDD, 0.420% VSS at virus power; top 1.340% VDD, 1.210% VSS at virus power (111.84 mW); both levels at 1.25 times 2.452% VDD and 2.038% VSS, by linear scaling of the two sign-off reports | R25, sign-off ir, `make ir_scaled` |
| Hot spots at virus power | 2.4% per 10 x 10 um window | VDD 1.170%, VSS 1.055% in the worst windows, at the strip's west end | R25, `make hotspot` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20, partition 27 of 30 and 18 of 20 | CI, R06, R25 sign-off |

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
| `make LEVEL=rfe congestion_image`, `make LEVEL=rfe rc_fit` | the top's global-route congestion maps in `runs/img/`, and the layer RC fitted to sign-off's extraction of the final top |
| `make scan_sim`, `flat_timing`, `slvt_share`, `check_layout`, `ir_map`, `hotspot`, `ir_scaled` | the own checks: scan shift through every chain, flat timing across both levels, SLVT share, floorplan and layout rules, IR maps, the combined hot-spot scan and IR of both levels at 1.25 times virus power; each has a `_test` target that shows it failing on a bad input |

Stages are `1_synth`, `2_floorplan`, `3_pdn`, `4_scan`, `5_place`,
`6_cts`, `7_route`, `7_eco` (repair on extracted parasitics and an
incremental route of the changed nets; the top's repairs hold only, and
the partition signs off from its route stage), `8_final` and
`9_abstract`. The settings of each level
are in `flow/LEVEL/`, one file per stage (`floorplan.tcl`, `pdn.tcl`,
`scan.tcl`, `place.tcl`, `cts.tcl`, `route.tcl`, with the layers in
`level.tcl`); a stage reads only the files that the Makefile names for it,
and its stamp hashes exactly those. A stage is redone when the content of
its inputs changes, not their dates. `THREADS` (default 4) pins
the thread count and is part of each stage's inputs, since runs repeat
exactly only at a fixed count. `make signoff` builds the partition at 4
threads and the top at 6 (`PARTITION_THREADS`, `TOP_THREADS`). `build/` may be a link to a cache folder.
`.ci/run` took 9 minutes on a clean checkout of 5557ee1 at `THREADS=8`
with an empty `HOME` on an idle machine, and 18 minutes on 626e3b4 at
`THREADS=4` beside the partition's route. On earlier commits `make ci`
took 8 to 9 minutes at `THREADS=8` on an idle machine and 12 to 25 minutes
at `THREADS=4` beside flow runs.

## Tools

The project needs, on the path: `signoff` (the sign-off command, configured
in `signoff/rfe.toml` and `signoff/rfe_shard.toml`; only its SIGNOFF PASS is
a sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog,
Python 3 with NumPy, KLayout (GDS merge, with the platform's
`def2stream.py`), and the ASAP7 platform of OpenROAD-flow-scripts at
`/opt/orfs/flow/platforms/asap7`, read in place.
