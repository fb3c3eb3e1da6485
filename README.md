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

![Top level after placement](runs/img/rfe_place_small.png)

The design is specified in `doc/` (start with `doc/index.rst`). The
interface document is the contract for the ports, formats and registers.

## Status

The block is at its trial netlist: specification, reference model, full RTL
at both levels, self-checking bench, constraints by mode and level, and the
flow through placement at both levels. Clock tree, routing, GDS and the
full sign-off run have not been run yet, so the block is **not signed off**,
and no SIGNOFF PASS exists at either level. `signoff run --only
lock,design,bench,mutants` passes (SIGNOFF PARTIAL) at both levels, and
`signoff run --early` passes (PARTIAL) on the placed partition and on the
top's synthesized netlist in CI (and on the placed top of run R04 by hand).

Figures below come from commit effae07 and the runs in `runs/index.rst`
unless a row says otherwise. Placement figures use ideal clocks and
placement parasitics; SRAM timing rests on typical-only views with a 10%
derate, so every timing figure here is an estimate.

What is open:

- Clock tree, hold repair, routing, GDS and every layout check of the
  sign-off (power, IR, DRC, LVS, extracted timing at both corners).
- Global-route overflow at the top: 4,144 (none at the strip's west end,
  which is the plan's requirement), mostly beside the north half of the
  vertical channel, where about 5,700 top cells are packed.
- Top utilization at the floorplan: 46.4% against the 53% target. The die
  is set by the four partitions and the north strip, which is already at
  its least height of 63 um (query buffers and their 16 um routing band),
  so the top's own cells cannot fill it to 53%. After placement it is
  52.5%.
- Top-level size: 36,971 instances at synthesis against a plan estimate of
  15,000 (within the size bar of 45,000).
- Mutants: the bars pass at both levels, with 2 survivors at the top and 6
  at the partition, listed with their reasons in `runs/r06_mutants.rst`.
  One of them (a valid-flag bit of one bank word) is not explained.
- Crossing, scan shift simulation, flat timing, SLVT share, clock slew and
  hot-spot scripts: not written yet.

## Targets

The table compares the requirements' targets with what has been measured.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, placed, partition | 941.17 ps, WNS no worse than -47 ps at placement | -3.5 ps (TNS -11.4 ps) | R02, `make LEVEL=rfe_shard place` |
| Core clock at SS, placed, top | same | -2.4 ps (TNS -28.3 ps) | R05, `make rfe` |
| Clock tree, hold, routed timing | met in func and shift, SS and FF | not run | |
| APB and scan clocks | 100 MHz each, asynchronous | in the SDC; not timed after layout | `constraints/` |
| Port budgets | posting 470 ps, embedding 425 ps, results 375 ps, APB 5 ns | in the SDC through at_mean_arrival; early sign-off passes | `signoff run --early` |
| SLVT share | at most 32% of instances | 3.9% partition, 5.3% top (placed netlists of R02 and R05) | counted from `5_place.v` |
| Utilization at the start | 53% | 52.9% partition, 46.4% top at the floorplan (the strip is at its least height), 52.5% placed | `make check` |
| Channels | at most 12 um | 12.024 um (whole M7 pitches) | floorplan check |
| Layers | partition M1-M6, top M1-M7, M8/M9 power | held by the floorplan check | `make check` |
| Scan chains | at most 800 flops | 646 partition, 621 top | `make check` |
| Keep-out | 30 x 30 um NE, no cells, no M1-M7 routing, no bump | held by the floorplan check | `make check` |
| Dense phase | 131,072 cycles x lanes (16,384 at 8) | 16,371 cycles | bench test=workload |
| Query interval | within 2% of the dense phase | 16,453 cycles (1.0042) | bench test=workload |
| Posting latency | at most 9 cycles | 7 cycles | `tests/latency_tb.sv` |
| MAC lanes | 8 to 16 (8 or 16 divide 128) | 8, nearest to 26,000 instances | R01 |
| Static IR at 1.25 x virus power | 3% per rail | not run | |
| Hot spots at virus power | 2.4% per 10 x 10 um window | not run | |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 19 of 20, partition 26 of 30 and 18 of 20 | CI, R06 |

## Building

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage
with a database after each, driven by make.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off of the RTL and bench at both levels, own tests, the partition through placement, early sign-off of both levels, the floorplan check |
| `make test` | model self-test, bench, unit tests, latency, sweep-loss and four-state tests |
| `make LEVEL=rfe_shard place` | partition: synthesis, floorplan, power grid, scan, placement in `build/rfe_shard/` |
| `make LEVEL=rfe_shard abstract` | partition abstract (LEF, Liberty per corner) for the top |
| `make LEVEL=rfe place` | top level through placement in `build/rfe/` |

`make ci` took about 14 minutes on a clean checkout of commit c65a796 at
`THREADS=8`. A stage is redone when the content of its inputs changes, not
their dates.
`THREADS` (default 4) pins the thread count, since runs repeat exactly only
at a fixed count. `build/` may be a link to a cache folder.

## Tools

The project needs, on the path: `signoff` (the sign-off command, configured
in `signoff/rfe.toml` and `signoff/rfe_shard.toml`; only its SIGNOFF PASS is
a sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog,
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at
`/opt/orfs/flow/platforms/asap7`, read in place.
