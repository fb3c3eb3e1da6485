.. ==========================================================================
.. interface.rst
.. Ports, registers and behaviour at the block boundary
.. ==========================================================================

=============================
Banister-RFE interface
=============================

.. sectnum::

Banister-RFE takes one query at a time, scores its 4,096 candidates and
returns the best 16. This document gives everything that is seen at the
ports and registers of the top level ``rfe`` and of the hardened partition
``rfe_shard``. It is written to be verified from. The reference model
``model/rfe_model.py`` implements sections 3 to 5 bit for bit.

Conventions
===========

All buses are little-endian: byte ``k`` of a bus is bits ``[8k+7:8k]``.
A stream transfer takes place on a rising edge of ``clk`` at which both
``valid`` and ``ready`` are 1, as in AXI4-Stream. A sender must hold data,
``last`` and ``valid`` until the transfer, and ``valid`` must not wait for
``ready``. ``clk`` runs at 1.0625 GHz (941.17 ps). Cycle counts are
``clk`` cycles unless stated.

Top-level ports
===============

The top-level ports are listed below by interface. Every stream port is
synchronous to ``clk``, and every APB port to ``pclk``.

======================  =====  =====  ================================================
Port                    Dir    Width  Function
======================  =====  =====  ================================================
``clk``                 in     1      core clock, 941.17 ps
``rst_n``               in     1      core reset, active low, asynchronous
``scan_clk``            in     1      scan shift clock, 10 ns
``scan_mode``           in     1      1 selects the shift mode
``scan_en``             in     1      scan shift enable, free in the shift mode
``scan_in``             in     50     scan chain inputs
``scan_out``            out    50     scan chain outputs
``post{s}_data``        in     64     posting stream ``s`` (0 to 3), header or posting beat
``post{s}_valid``       in     1
``post{s}_last``        in     1      last beat of a list or an end-of-query header
``post{s}_ready``       out    1
``emb{s}_data``         in     128    embedding stream ``s`` (0 to 3)
``emb{s}_valid``        in     1
``emb{s}_last``         in     1      last beat of the frame or of a candidate
``emb{s}_ready``        out    1
``res_data``            out    64     result beat
``res_valid``           out    1
``res_last``            out    1      16th result of a query
``res_ready``           in     1
``pclk``                in     1      APB clock, 10 ns, asynchronous to ``clk``
``presetn``             in     1      APB reset, active low, asynchronous
``paddr``               in     12     byte address
``psel``                in     1
``penable``             in     1      not used (section 8.1)
``pwrite``              in     1
``pwdata``              in     32     write data, bits ``[15:0]`` used
``pstrb``               in     4      byte write strobes, bits ``[1:0]`` used
``prdata``              out    32
``pready``              out    1
``pslverr``             out    1
======================  =====  =====  ================================================

In the functional mode ``scan_mode`` and ``scan_en`` are 0. In the shift
mode ``scan_mode`` is 1, every register is clocked by ``scan_clk``, both
resets are held inactive, and ``scan_en`` selects shifting. Chains 0 to 9
belong to partition 0, 10 to 19 to partition 1, 20 to 29 to partition 2,
30 to 39 to partition 3 and 40 to 49 to the top. No chain holds more than
800 registers. The scan cell has an inverting output, so a chain may
invert its data; the scan shift test reads each chain's parity from the
netlist. SRAMs are not in the chains.

Query data
==========

Candidates and shards
---------------------

A query scores 4,096 candidates with doc IDs 0 to 4,095. Doc ID ``d``
belongs to shard ``d[1:0]`` and has local index ``c = d[11:2]`` there.

Query frame
-----------

Every query opens with a frame of 64 words of 256 bits, split over the four
embedding streams. Stream ``s`` carries words ``16s`` to ``16s+15`` in its
first 32 beats of the query. Word ``w`` is beat ``2*(w mod 16)`` (bits
``[127:0]``) followed by beat ``2*(w mod 16)+1`` (bits ``[255:128]``).
The frame's contents are given in the next table.

=========  ==========================================================
Words      Contents
=========  ==========================================================
0 to 3     query vector: dimension ``i`` is signed byte ``i mod 32`` of word ``i/32``
4          byte 0 ``w_dense`` and byte 1 ``w_sparse``, unsigned; other bytes unused
5 to 31    unused
32 to 63   term weights: term ``t`` is unsigned byte ``t mod 32`` of word ``32 + t/32``
=========  ==========================================================

Embedding streams
-----------------

After its 32 frame beats, stream ``s`` carries the 1,024 candidates of
shard ``s`` in local index order, 8 beats each. Byte ``j`` of beat ``k``
of a candidate is its signed dimension ``16k + j``. ``emb{s}_last`` is 1
on frame beat 31 and on beat 7 of every candidate, and 0 elsewhere. A query
on one stream is therefore 8,224 beats.

Posting streams
---------------

A posting stream is a sequence of lists, and every query ends with an
end-of-query header on every stream, also on a stream that carries no list
for it. A list is a header beat followed by ``ceil(N/4)`` posting beats,
where ``N`` is the posting count in the header. The header beat is laid out
as below.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[63:62]    kind: 0 list header, 1 end-of-query header, 2 and 3 reserved
[61:44]    unused
[43:32]    posting count ``N``, 0 to 4,095
[31:28]    unused
[27:16]    base doc ID
[15:10]    unused
[9:0]      term ID
=========  ==========================================================

Posting ``k`` of a posting beat (``k`` = 0 to 3) is bits ``[16k+15:16k]``:
its delta in ``[15:8]`` and its impact in ``[7:0]``. Posting ``i`` of a
list is slot ``i mod 4`` of posting beat ``i/4``. Slots past ``N`` in the
last beat are ignored.

``post{s}_last`` is 1 on the last beat of every list (on the header itself
when ``N`` is 0), on every end-of-query header and on a reserved header,
and 0 elsewhere. An end-of-query header is one beat, and its fields other
than the kind are ignored.

Delta decode gives doc IDs ``d(0) = base + delta(0)`` and
``d(i) = d(i-1) + delta(i)``, without wrap. A posting with impact 0 is not
accumulated, but its delta counts, so it serves as padding and as a skip
longer than 255.

Scoring
=======

The scores of one query are computed as follows, all in exact integer
arithmetic.

* Dense score ``D(c)`` of candidate ``c`` of a shard: the sum over 128
  dimensions of query byte times candidate byte, both signed. It lies in
  -2,080,768 to 2,097,152.
* Sparse score ``S(d)``: starts at 0 for every doc ID in every query. Each
  accumulated posting adds ``impact * weight(term)``, unsigned, and the sum
  saturates at 65,535. Because every term is positive, the result does not
  depend on the order of the postings.
* Fused score ``F(d) = w_dense * D + w_sparse * S``, a signed value that
  always fits in 32 bits.
* Ranking: a higher ``F`` ranks first, and of two equal scores the lower
  doc ID ranks first. The 16 best of the 4,096 candidates are returned.

Result stream
=============

Every query returns 16 result beats, best first, in the order in which the
queries' frames were taken. Each beat has the fields below, and
``res_last`` is 1 on rank 15.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[31:0]     fused score ``F``, two's complement
[43:32]    doc ID
[47:44]    rank, 0 for the best
[63:48]    query number, counted from 0 after the core reset, modulo 65,536
=========  ==========================================================

The result FIFO holds 256 beats (16 queries). A query's 16 results are
written only when 16 entries are free, so a query that is held off by
``res_ready`` stalls the queries behind it, then the sweeps, the dense
stores and finally ``emb{s}_ready``. No result is lost or reordered by
back-pressure.

Sequencing and ordering
=======================

Phases
------

A query goes through its frame, the dense phase, the sparse phase, the
sweep and the merge. Frame ``n`` loads into query buffer ``n mod 2``. It
can start once buffer ``n mod 2`` is free, which is when every posting
stream has ended query ``n-2`` and the query data of ``n-2`` has been sent
to the partitions. Until then ``emb{s}_ready`` is 0 for the frame beats.

The buffer takes one 256-bit word a cycle, so a frame takes at least 64
cycles and each stream is ready about every other cycle during it. Once
the frame is complete, words 0 to 4 are sent to each partition ahead of its
candidates, which costs about 18 cycles more. The four embedding streams
need not be in step.

The dense phase takes 131,072/``MAC_LANES`` cycles when the streams do not
stall: one candidate beat per cycle at 16 lanes and one every two cycles at
8 lanes. ``MAC_LANES`` is read from the ID register.

A posting stream's first header of query ``n+1`` is held until every
stream has ended query ``n`` and frame ``n+1`` is complete. A stream has
ended a query when its end-of-query header has passed the posting router,
which is after its last posting of that query. The router then sends an
end-of-query mark on each of the 16 bank lanes behind the last posting of
the query, so that every bank sees the postings of consecutive queries in
order.

The sweep of query ``n`` in a partition starts when its dense phase is done,
the end-of-query mark of ``n`` has left the accumulator pipeline of all four
banks, and the partition's results of query ``n-1`` have been merged. It
reads one candidate a cycle and takes 1,024 cycles when no bank holds it
off. The merge then takes the 16 best of the four partitions into the
result FIFO.

Throughput and latency
----------------------

The following figures hold without back-pressure and without bank
conflicts.

* A posting is written into its accumulator at most 9 cycles after the
  cycle in which its beat was taken at ``post{s}_data``.
* Each partition accumulates one posting per bank per cycle, 16 a cycle over
  the block, when the four postings that a beat carries, and those of the
  four streams in one cycle, fall in different banks. A bank is given by
  ``d[1:0]`` (partition) and ``d[3:2]``.
* The query interval, measured from the first frame beat of a query to
  that of the next, is the dense phase plus the frame, the query beats and
  the pipeline. It is within 2% of 131,072/``MAC_LANES`` when every
  posting of query ``n+1`` trails the sweep of query ``n``.
* The sweep of query ``n`` and the postings of query ``n+1`` share the bank
  read ports. The sweep reads a bank word in a cycle in which the bank has no
  posting, and takes the port after 16 cycles of waiting, so a stream at
  full rate loses at most one posting slot per bank in 16 cycles during the
  sweep.
* A posting of query ``n+1`` waits at its bank until the sweep of query ``n``
  has read its bank word (``d[11:6]``). The sweep reaches doc ID ``d`` about
  ``d/4`` cycles after it starts. Senders that must hold full rate across the
  query boundary therefore split lists by doc-ID range and send the ranges
  in rising order, so that the postings trail the sweep. A stream whose first
  lists after the boundary reach across all doc IDs stalls for up to the
  length of the sweep, about 1,040 cycles, and the query interval grows by
  that much when the postings are the longer phase.
* The embedding sender and the posting sender must not wait for each other,
  and the result stream must be read. Under these conditions every query
  completes.

Requests on one address or resource
-----------------------------------

Where two requests meet on one address or resource, the outcome is as
listed below.

=================================================  ==============================================================
Case                                               Outcome
=================================================  ==============================================================
Postings to one bank word in consecutive cycles    Each is added to the value that includes the one before it
                                                   (the merged word is forwarded). None is lost.
Postings to one bank in one cycle                  They are taken one a cycle in an order that is free. The sum
                                                   does not depend on it. The beats wait meanwhile.
Sweep of query ``n`` against postings of ``n+1``   The posting waits until the sweep has read its bank word.
                                                   The sweep sees only query ``n``, and the posting starts from 0.
Sweep of query ``n`` against dense scores of       The score waits until the sweep has read its store word, and
``n+1``                                            ``emb{s}_ready`` falls while it waits.
Term weight reads of four streams on one buffer    One read a cycle, in an order that is free, and a stream
                                                   waits a cycle for each read ahead of its own. Results do
                                                   not depend on the order.
Result FIFO read and write on one port             The read for the output stage goes first, and the merge waits.
                                                   Results and their order are unaffected.
APB clear of an ERROR bit against its setting in   The bit stays set. A clear affects only bits set before it.
the same cycle
=================================================  ==============================================================

Malformed input
===============

The block frames every stream by its counts and checks ``last`` against
them. Malformed input never stops the block, and each case sets a bit in
the ERROR register.

=============================================  =========================================================
Input                                          Response
=============================================  =========================================================
``post{s}_last`` not where the count puts it   ERROR.POST_LAST[s]. Framing follows the count.
(early, missing, or a wrong count)
Doc ID past 4,095, whatever the impact         The posting is dropped and counted in DROP_COUNT.
                                               ERROR.POST_DOCID[s].
Reserved header kind (2 or 3)                  The beat is dropped as a list of no postings.
                                               ERROR.POST_KIND[s].
``emb{s}_last`` not where the count puts it    ERROR.EMB_LAST[s]. Framing follows the count.
=============================================  =========================================================

Registers
=========

The registers are 32 bits wide at word-aligned addresses. A read or write of
an address that is not in the map, an address with ``paddr[1:0]`` not 0, or
a write to a read-only register, completes with ``pslverr`` = 1, and a read
then returns 0. ID is held on the APB side. The other registers are in the
core clock domain, and an access to them passes a request and an
acknowledge through two-register synchronizers each way.

=======  ===========  ======  ================================================================
Offset   Name         Access  Fields
=======  ===========  ======  ================================================================
0x000    ID           RO      [31:16] 0x5246, [15:8] revision 0x01, [7:0] ``MAC_LANES``
0x004    STATUS       RO      [8:0] beats written by the merge and not yet taken at ``res_data``,
                              256 with 16 queries held, [19:16] queries in flight
0x008    ERROR        RW1C    [3:0] POST_LAST, [7:4] POST_DOCID, [11:8] POST_KIND, [15:12] EMB_LAST
0x00C    QUERY_COUNT  RO      queries whose results have entered the result FIFO, wrapping
0x010    DROP_COUNT   RO      postings dropped for a doc ID past 4,095, wrapping
=======  ===========  ======  ================================================================

Bits outside the listed fields read 0. A query is in flight from the first
beat of its frame until its results have entered the result FIFO. ERROR bits are cleared by writing 1, per byte lane
as ``pstrb`` enables it. No register has a writable bit above bit 15, and
``pwdata[31:16]`` and ``pstrb[3:2]`` are therefore not used.

APB transfers
-------------

Transfers follow the AMBA APB Protocol Specification.
``penable`` is not used, and the APB side finds a transfer from ``psel``
and its own state. It starts an access in a cycle in which ``psel`` is 1
while it is idle, takes ``paddr``, ``pwrite``, ``pwdata`` and ``pstrb`` at
the rising edge of ``pclk`` that ends that cycle, and is idle again in the
cycle after the one with ``pready`` = 1. Under the operating states of the
protocol (section 4.1, Operating states) that cycle is always the setup
phase. A transfer opens with one cycle of ``psel`` = 1 and ``penable`` = 0,
the requester holds the address, direction, data and strobes until
``pready`` is 1, and the cycle after ``pready`` is either idle or the setup
phase of the next transfer, also when ``psel`` stays 1 between the two.
``penable`` therefore carries nothing that the APB side needs.

``pready`` is 1 in one cycle of each transfer, the last of its access
phase, and ``prdata`` and ``pslverr`` are valid in that cycle. ``pready`` is
0 in every other cycle, except for the late ``pready`` of an access whose
``psel`` fell early. The wait
states (cycles of the access phase with ``pready`` = 0) are given in the
next table. The counts hold at the clock periods of section 2 for any phase
between ``clk`` and ``pclk``, back to back as well as after an idle cycle.
Accesses that meet a reset, and the first access after an APB reset, are
described in section 9.

=============================================  ===========  ============================================
Access                                         Wait states  Reason
=============================================  ===========  ============================================
ID read                                        0            answered on the APB side
Access refused for its address or direction    0            answered on the APB side
STATUS, ERROR, QUERY_COUNT or DROP_COUNT       4            request and acknowledge cross to ``clk`` and
                                                            back through the synchronizers
=============================================  ===========  ============================================

A requester that breaks the protocol sees the following. Without a setup
phase (``psel`` and ``penable`` rising together) every transfer takes one
wait state more and is otherwise correct. Changes of ``paddr``, ``pwrite``,
``pwdata`` or ``pstrb`` after the setup phase are ignored. If ``psel`` and
``penable`` stay 1 after ``pready``, a second access to the same address
starts, which repeats a write. Dropping ``psel`` before ``pready`` does not
end an access. Its ``pready`` then comes later and completes whatever
transfer is in its access phase at that time with the old response, and that
transfer is lost. A late ``pready`` that falls in the setup cycle of the
next transfer ends nothing, and that transfer completes with one wait state
more. Only an APB reset ends an access early.

Resets
======

Each reset passes a two-register synchronizer in its own domain and is held
inactive in the shift mode. The minimum lengths below assume that ``clk``
runs and that ``pclk`` runs at 10 ns.

===========  ===========================  ========================================================
Reset        Minimum length               Reason
===========  ===========================  ========================================================
``rst_n``    40 ns (43 ``clk`` cycles)    The APB side must see the core in reset, through its
                                          synchronizer, to end an access that waits on the core.
``presetn``  3 ``pclk`` cycles            Two synchronizer stages and one cycle of reset.
===========  ===========================  ========================================================

Core reset
----------

A core reset clears every stream pipeline, both query buffers (marked
empty), every partial sum (by the valid flags, with no SRAM write), the
partitions' state, the result FIFO and its results, the query number, the
core's ERROR bits, QUERY_COUNT and DROP_COUNT. The block holds its internal
core reset for 16 cycles after the synchronized ``rst_n`` rises, which
covers the reset pipeline to the partitions and their credit returns.
No stream transfer takes place from the fourth ``clk`` edge after ``rst_n``
falls, and an input beat taken before then is discarded by the reset.
While the internal reset is asserted, ``post{s}_ready``, ``emb{s}_ready``
and ``res_valid`` are 0, and an APB access to a core register completes with
``pslverr`` = 1 and ``prdata`` = 0, without effect. A read that the core
served before its internal reset completes with the served value. ID reads
normally. The first transfer on any stream can take place in the first
cycle after the internal reset ends. An access to a core register whose
setup cycle starts within two ``pclk`` cycles after the internal reset ends
can still complete with ``pslverr`` = 1. The first frame after a core reset
is query 0.

APB reset
---------

An APB reset clears the APB side only: an access in progress is dropped, and
``pready``, ``pslverr`` and ``prdata`` are 0 while it lasts. A write to a core
register that was in progress when ``presetn`` fell may or may not take
effect. The streams and the core registers are not affected. The APB side
leaves its reset at the second ``pclk`` edge after ``presetn`` rises, and an
access whose setup cycle starts before then takes one wait state more. The
first access to a core register waits, also when ID reads or refused
accesses come before it, until the core side has dropped the acknowledge of
the dropped access, at most 4 ``clk`` cycles after ``clk`` runs.

Partition interface
===================

The partition ``rfe_shard`` is hardened once and placed four times. Each of
its ports is registered inside it. The top drives a posting lane and the
embedding lane under credits: the partition holds 8 entries for each lane
and returns one credit pulse for each entry that it frees. A credit spent
in cycle ``t`` can be spent again in cycle ``t+5``, so a registered path in
both directions keeps the full rate of one entry a cycle with 3 entries to
spare.

The embedding lane is ``8 x MAC_LANES`` bits wide, one slice of the dense
array a cycle. Only ``MAC_LANES`` = 8 is built and tested, so ``eb_data``
is 64 bits and every 128-bit beat of the embedding stream crosses as two
half beats, bits ``[63:0]`` first. The ports are listed below.

================  =====  =====  ==================================================================
Port              Dir    Width  Function
================  =====  =====  ==================================================================
``clk``           in     1      core clock
``rst_n``         in     1      core reset, active low, synchronous to ``clk``
``scan_clk``      in     1
``scan_mode``     in     1
``scan_en``       in     1
``scan_in``       in     10     scan chain inputs
``scan_out``      out    10     scan chain outputs
``pl_valid``      in     4      posting lane ``b`` carries an entry for bank ``b``
``pl_eoq``        in     4      the entry is an end-of-query mark
``pl_word``       in     24     bank word ``c[9:4]``, 6 bits a lane
``pl_field``      in     8      field ``c[3:2]``, 2 bits a lane
``pl_value``      in     64     product, 16 bits a lane
``pl_credit``     out    4      one entry of lane ``b`` freed
``eb_valid``      in     1      embedding lane entry, one half beat
``eb_query``      in     1      the entry is part of a query beat
``eb_data``       in     64     half beat, ``8 x MAC_LANES`` bits
``eb_credit``     out    1      one entry freed
``rs_valid``      out    1      the 16 results of the last sweep are held
``rs_index``      out    10     local index of the best result not yet taken
``rs_score``      out    32     its fused score
``rs_pop``        in     1      take the current best result
``rs_release``    in     1      drop the held results and free the top-16 for the next sweep
================  =====  =====  ==================================================================

A query crosses the embedding lane as 17 query entries followed by 16,384
candidate entries, in the order below. Query beats 0 to 7 hold words 0 to 3
of the frame, bits ``[127:0]`` of a word first, and cross whole. Query beat 8 holds bits
``[127:0]`` of word 4, and only its lower half crosses, since the upper
half carries no field.

==================  ============  ======================================================================
Entry               ``eb_query``  ``eb_data``
==================  ============  ======================================================================
``e`` = 0 to 15     1             query vector bits ``[64e+63:64e]``, dimensions ``8e`` to ``8e+7``
16                  1             word 4 bits ``[63:0]``, ``w_dense`` in ``[7:0]`` and ``w_sparse`` in ``[15:8]``
17 + ``16c + h``    0             candidate ``c``, bits ``[63:0]`` of its beat ``h/2`` for even ``h`` and
                                  bits ``[127:64]`` for odd ``h``, dimensions ``8h`` to ``8h+7``
==================  ============  ======================================================================

Entry 16 of query ``n`` is taken only after the sweep of query ``n-2`` has
ended, since the partition keeps two sets of fusion weights. The top
issues query beats at most every other cycle, so the lane carries one entry
a cycle through the query entries as well. After a pop in cycle ``t`` at
its pin, ``rs_index`` and ``rs_score`` show the next result from cycle
``t+2``, and the top leaves at least 3 cycles between pops. The top pulses
``rs_release`` once the merge has taken what it needs, and ``rs_valid`` is
0 from the second cycle after the pulse at the pin. In the partition, bank ``b`` word ``w`` holds the
accumulators of local indices ``16w + 4f + b`` in field ``f``, and dense
store word ``k`` holds the scores of ``4k`` to ``4k+3``.
