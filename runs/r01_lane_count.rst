.. ==========================================================================
.. r01_lane_count.rst
.. Run record: MAC lane count from the first synthesis
.. ==========================================================================

=======================================
R01 Lane count from the first synthesis
=======================================

The partition was synthesized at both lane counts that the specification
allows, from the RTL of commit bd40466 with only ``MAC_LANES`` changed in
``rfe_pkg``, with ``make synth LEVEL=rfe_shard`` (flow/synth.tcl, SS corner,
LVT, RVT and SLVT). The counts below are the flow's own cell report
(``1_synth.cells.txt``).

=========  =========  ======  ===========  =========  ==========
Lanes      Instances  Flops   Clock gates  Area um2   SLVT share
=========  =========  ======  ===========  =========  ==========
16         28,228     6,738   65           6,566.5    7.0%
8          25,041     6,454   65           6,159.0    7.2%
=========  =========  ======  ===========  =========  ==========

The plan sizes a partition at 26,000 instances. Eight lanes come within
959 of it and sixteen within 2,228, so ``MAC_LANES`` is 8. The dense phase
then takes 16,384 cycles a query, which is the limit of 131,072/8.

The same synthesis of the top gave 36,548 instances without the
partitions (5,614 flops), against a plan estimate of 15,000. The top's
limit of 30,000 planned cells allows 45,000 at synthesis, so the count is
within the size bar, and the strip is sized from it rather than from the
estimate. A breakdown by unit was not made: the synthesis is flat.
