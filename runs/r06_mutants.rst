.. ==========================================================================
.. r06_mutants.rst
.. Run record: mutant survivors at both levels
.. ==========================================================================

=============================
R06 Mutant survivors
=============================

``signoff run --only lock,design,bench,mutants`` was run by CI on a clean
checkout of commit c65a796 at both levels. Both pass the bars (85% of 30
drawn over all modules, 70% of 20 in control logic).

=========  ==============  ==============
Level      All modules     Control logic
=========  ==============  ==============
rfe        29 of 30        19 of 20
rfe_shard  26 of 30        18 of 20
=========  ==============  ==============

Each survivor got a look for a better test. The survivors left, with the
reason why no test of the specified behaviour shows them, are listed
below.

* rfe, ``rfe_counter`` upper byte of QUERY_COUNT: needs 256 queries, over a
  minute of simulation, against the bench's 40 s.
* rfe, the sweep's wait counter with ``sweep_request`` stuck at 1: it moves
  one forced sweep read a cycle earlier after the sweep buffer was full.
  The same words are read and the lane buffers absorb the shift; port
  traces with lists of 60, a list of 800 and both mixed were identical.
* rfe_shard, lost reset on ``rs_pop_q`` and on ``rmw_sweep``: the first
  copies ``rs_pop`` every cycle, which the top holds at 0 through its
  reset of at least 16 cycles. The second was not examined.
* rfe_shard, the partition clock mux with ``func_clk`` inverted: the
  partition then runs on the falling edge, which only shortens its latency
  at the registered ports; the interface gives upper bounds only. Timing
  analysis, not simulation, sees it.
* rfe_shard, ``insert_valid & better[i]`` stuck at 1 in the top-16 shift
  (two draws): in a sorted list a candidate that beats entry i-1 beats
  entry i too, so the shift differs only when no candidate is inserted,
  and no specified outcome was found that shows it.
* rfe_shard, bit 28 of the valid-flag update of bank 1: a query after one
  with a posting to every doc ID, with no postings and a zero query vector,
  still returns doc IDs 0 to 15 with the mutant in. The cause was not found
  and the survivor stays listed as a weakness of the bench.
