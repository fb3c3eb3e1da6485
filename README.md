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

The block is in its first full pass from RTL to GDS and is **not signed
off**: no SIGNOFF PASS exists at either level. The partition is routed and
its complete sign-off gives SIGNOFF OPEN (run R08): 24 checks pass, among
them bench, gatesim, coverage, mutants, equiv, crossings, routing, drc,
lvs, power and ir, and three stay open in `signoff/pending` (slack by a few
ps, port-register skew, and the rtl check's pairing of register names).
The top is routed in a first pass meant to show every class of violation
(run R10): global routing leaves 2,827 overflow markers, so the pass
routes without repair on those estimates and stops detailed routing after
three rounds with 3,284 markers. Its sign-off gives SIGNOFF FAIL: 20
checks pass (bench, gatesim, coverage, mutants, equiv, crossings, power and
the constraint checks among them), and slack, electrical, clocks, routing,
drc, lvs, rtl and ir fail, each listed with its figure and cause in
`signoff/pending`.

RTL freeze is declared at commit f208bbf, the last change to `rtl/` and
`models/`. An RTL change from here on needs a reason from a report, a
review or a failing test, named in its commit.

Figures below come from the runs in `runs/index.rst`: the partition from
the scripts of commit d22e14b (R08, sign-off rerun of power and IR at
86ce487), the top from commit 7bb062c (R10). SRAM timing rests on typical-only
views with a 10% derate, and SRAM power on the specification's figures,
so timing, power and IR figures are estimates. Power and IR were run at
sign-off's default corner, typical (0.70 V), not at SS.

What is open, each with its figure in `signoff/pending`:

- Top congestion: global routing leaves 2,827 overflow markers around the
  query buffers and along the vertical channel, and the top's first pass
  routes without repair on those estimates (R09). A new top floorplan is
  the next step.
- Channels are 12.024 um, 24 nm over the 12 um limit: the partition width
  and channel were chosen as whole M7 strap pitches with M5 tracks aligned
  in mirrored copies. The floorplan check on the final top fails on it.
- Partition: setup -7.8 ps on one port input and hold -2.7 ps on one scan
  input (ECO planned), port-register skew 64 ps against 47 ps.
- The rtl check pairs 34 partition registers wrongly: Yosys's memory passes
  pack the words of two unpacked arrays into wider words. Running `memory
  -nowiden` ahead of synthesis keeps the names (27 more cells); it reruns
  every stage and waits for the next pass.
- Hold repair adds about 4,000 buffers to the partition, mostly on scan
  inputs, because chains are stitched before the clock tree (R07).
- Top IR: VDD 2.37%, VSS 5.82% against 1.6%. The VSS M9 straps stop short
  of the north row of VSS bumps, so the strip is fed from 25 um further
  south; the hot-spot scan fails there (VSS 6.3% in the worst window).
- Flat timing across both levels fails with the top (setup -530 ps, hold
  -204 ps).
- The top's rtl check fails because synthesis recodes the APB state
  machine to one-hot under the same register names. With `-nofsm` the
  check pairs every register (run on a scratch netlist); equiv and gatesim
  pass.
- Power and IR ran at sign-off's typical corner in the full runs. A run of
  power and ir alone at SS gives nearly the same percentages (partition
  0.72%, top 2.54% VDD and 6.15% VSS); the configurations do not set the
  corner yet.
- Top size: 36,971 instances at synthesis against the plan's 15,000 (size
  bar 45,000); the block has 173,525 standard cells after routing against
  about 119,000 planned, of which about 16,000 are the partitions' hold
  buffers.
- Mutant survivors are listed in `runs/r06_mutants.rst`; one (a valid-flag
  bit of one bank word) is not explained.

## Targets

The table compares the requirements' targets with what has been measured.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, partition | 941.17 ps, met in func and shift at SS and FF | setup -7.8 ps at SS (1 of 13,423 endpoints), +169 ps at FF; hold -2.7 ps in shift at SS (1 endpoint), +3.7 ps func FF | R08, sign-off |
| Core clock at SS, top | same | setup -412 ps at SS, hold -202 ps at FF (first pass, no repair after global routing); flat with both levels -530 ps and -204 ps | R10 |
| APB and scan clocks | 100 MHz each, asynchronous | partition shift setup +1.8 ns at SS; APB at the top is within the core misses above | sign-off |
| Port budgets | posting 470 ps, embedding 425 ps, results 375 ps, APB 5 ns | in the SDC through at_mean_arrival; partition port skew 64 ps against 47 ps | sign-off clocks |
| SLVT share | at most 32% of instances | 5.3% of the block (9,262 of 173,525 standard cells, every partition copy counted), final netlists | `make slvt_share` |
| Utilization at the start | 53% | 52.9% partition, 46.4% top at the floorplan (the strip is at its least height); 64.7% partition after routing | `make check_layout` |
| Channels | at most 12 um | 12.024 um, a miss | floorplan check |
| Layers | partition M1-M6, top M1-M7, M8/M9 power | partition passes on the routed layout; top passes (no signal above M7, M8 and M9 supply only) | `make check_layout` |
| Scan chains | at most 800 flops | 646 partition, 621 top; shift simulation passes all 10 partition chains on the final netlist, and all 50 chains of the top with its four partitions | `make scan_sim` |
| Keep-out | 30 x 30 um NE, no cells, no M1-M7 routing, no bump | no cell, wire or bump in it on the routed top | `make check_layout` |
| Dense phase | 131,072 cycles x lanes (16,384 at 8) | 16,371 cycles | bench test=workload |
| Query interval | within 2% of the dense phase | 16,453 cycles (1.0042) | bench test=workload |
| Posting latency | at most 9 cycles | 7 cycles | `tests/latency_tb.sv` |
| MAC lanes | 8 to 16 (8 or 16 divide 128) | 8, nearest to 26,000 instances | R01 |
| Static IR at 1.25 x virus power | 3% per rail (0.8% partition, 1.6% top at virus power) | at sign-off's typical corner: partition 0.71% (4.98 mV of 0.70 V), top VDD 2.37% and VSS 5.82% against 1.6% (R10); at SS (0.63 V, power and ir alone with power.corner = "SS"): partition 0.72%, top 2.54% and 6.15% | sign-off ir |
| Hot spots at virus power | 2.4% per 10 x 10 um window | fails: VSS 39.7 mV (6.3%) in the worst window at the strip's north edge; VDD windows 2.0% | `make hotspot` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20, partition 26 of 30 and 18 of 20 | CI, R06 |

## Building

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage
with a database after each, driven by make.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off of the RTL and bench at both levels (coverage and mutants included), own tests, the partition through placement, early sign-off of both levels, the floorplan check |
| `make test` | model self-test, bench, unit tests, latency, sweep-loss and four-state tests |
| `make LEVEL=rfe_shard final abstract` | partition: synthesis, floorplan, grid, scan, placement, clock tree, routing, extraction and GDS in `build/rfe_shard/`, then its LEF and a Liberty view per corner from the final database |
| `make LEVEL=rfe final` | top level to GDS in `build/rfe/` |
| `make signoff` | both levels from the sources to GDS, `signoff run` at each level, then every own check below; hours, outside CI |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, grid, bumps, virus activity and IR maps in `build/handoff/` |
| `make scan_sim`, `flat_timing`, `slvt_share`, `check_layout`, `ir_map`, `hotspot` | the own checks: scan shift through every chain, flat timing across both levels, SLVT share, floorplan and layout rules, IR maps and the combined hot-spot scan; each has a `_test` target that shows it failing on a bad input |

Stages are `1_synth`, `2_floorplan`, `3_pdn`, `4_scan`, `5_place`,
`6_cts`, `7_route`, `8_final` and `9_abstract`. A stage is redone when the
content of its inputs changes, not their dates. `THREADS` (default 4) pins
the thread count and is part of each stage's inputs, since runs repeat
exactly only at a fixed count. `build/` may be a link to a cache folder.
`make ci` took 10 to 12 minutes on clean checkouts of commits 7bb062c and a759777 at
`THREADS=8`.

## Tools

The project needs, on the path: `signoff` (the sign-off command, configured
in `signoff/rfe.toml` and `signoff/rfe_shard.toml`; only its SIGNOFF PASS is
a sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog,
Python 3 with NumPy, KLayout (GDS merge, with the platform's
`def2stream.py`), and the ASAP7 platform of OpenROAD-flow-scripts at
`/opt/orfs/flow/platforms/asap7`, read in place.
