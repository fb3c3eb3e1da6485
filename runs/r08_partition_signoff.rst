.. ==========================================================================
.. r08_partition_signoff.rst
.. Run record: partition routed and signed off for the first time
.. ==========================================================================

========================================
R08 Partition routed, first full sign-off
========================================

The partition was routed from the R07 clock tree with ``make LEVEL=rfe_shard
final`` (flow scripts of commit d22e14b, eight threads) and then run through
``signoff run signoff/rfe_shard.toml`` complete. Global routing left no
overflow. Detailed routing took 33 minutes and ended clean::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DPL-0001] Placed 35028 filler instances.
  flow: 8_final: worst setup slack -12.8 ps, tns -12.8 ps, worst hold slack 3.6 ps

.. image:: img/rfe_shard_final.png
   :width: 350

Sign-off passed 23 checks, among them bench, gatesim, coverage (100% of
lines and branches), mutants, equiv, crossings, placement, routing (no
router marker), drc, lvs, power and electrical. Four failed, each now on the
pending list::

  FAIL  slack   setup/func/SS: -0.007814 ns, eb_data[58] to eb_data_q[58]$_DFF_P_/D
                hold/shift/SS: -0.002664 ns, scan_in[9] to u_fusion.sparse_byte0[7]$_DFF_P_/SI
  FAIL  clocks  port_skew/func/SS/core_clk: 0.064122 ns (at most 0.047059)
  FAIL  rtl     registers: 34 of 6518 registers' next states differ from the RTL
  FAIL  ir      drop/VDD: 1.588 % (at most 0.8), drop/VSS: 2.3504 % (at most 0.8)

The setup miss is a port input that hold repair gave two HB4 cells, one more
than it needs once the wires are extracted. The hold miss is the first flop
of chain 9, clocked late against a scan input that arrives at the mean
clock edge. Both are a few ps and are left for an ECO on the routed
database. The port skew comes from port registers on different leaf
branches; nine of 304 are more than 47 ps from the mean.

The rtl failure is one of names, not of function: equiv and gatesim pass.
Yosys's memory passes merge the eight 16-bit words of ``u_dense.product``
into two 64-bit words (``opt_mem_widen``), and the flops are then named
after the packed words, so ``product[0][16]`` holds lane 1 bit 0. Running
``memory -nowiden`` ahead of synthesis keeps the RTL names for 27 more
cells; that change reruns every stage and waits for the next pass.

The IR drop sat at the bank SRAMs. Sign-off adds the specification's SRAM
power (power.macro_mw) to what each SRAM's Liberty view states, and the
kit's views carry about 5 mW of internal power each. With a run-time copy of
each view without its power tables, power and IR were run again
(``--only power,ir``):

===============================  =============  =============
Figure                           Kit views      Power tables removed
===============================  =============  =============
Power at the virus window        49.7 mW        23.3 mW
SRAM power                       35.4 mW        9.0 mW
Worst drop                       16.5 mV (VSS)  4.98 mV
Worst drop, % of supply          2.35%          0.71% (limit 0.8%)
===============================  =============  =============

Figures from the full run: 31,861 placed cells (23,579 logic cells at
synthesis count), cell area 5,208 um2, utilization 64.7%, wire length
157,157 um, setup slack at FF +169 ps and TT +116 ps, clock latency 399 ps,
clock skew 110 ps, clock pin slew 26 ps. Power and IR ran at signoff's
default corner, typical (0.70 V); the drop is the percentage of that supply.
Not checked here: flat timing with the top, which needs the routed top.

A second complete run at commit 7bb062c, on the same layout with the SRAM
views without power tables, gave SIGNOFF OPEN: 24 checks pass, and slack,
clocks and rtl are open on the pending list with the figures above. Its
main figures are recorded in signoff.csv.
