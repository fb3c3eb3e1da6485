.. ==========================================================================
.. integration.rst
.. What the chip needs to place and connect the engine
.. ==========================================================================

==============================
Banister-RFE integration notes
==============================

.. sectnum::

The block
=========

Banister-RFE is delivered as one hard macro, ``rfe``, in ASAP7. It contains
four placements of the hardened partition ``rfe_shard`` and is timed for
1.0625 GHz at the SS corner (0.63 V, 100 C). The partition is 85.224 um
wide (nine M7 strap pitches less the 11.976 um channel) and about 138 um
tall in the present floorplan, and it takes the embeddings over a 64-bit
lane, two half beats for each 128-bit stream beat. The top's die is two
partitions and a channel wide with 2.16 um core margins, about 186.8 um,
and its height is set by the north strip in the top's floorplan. The last
routed top (run R10) was 208.332 x 333.720 um with the earlier, wider
partitions, so the size to use is the one in the delivered LEF.

The ports, formats, registers and resets are defined in Banister-RFE
interface, the design, floorplan and budgets in Banister-RFE specification,
and the supply grid, bumps and IR figures in Banister-RFE power grid.

Hand-off views
==============

``make handoff`` gathers the views below into build/handoff/ from the final
databases and the last sign-off run of each level. It first runs ``make
LEVEL=rfe abstract``, which brings the top up to date through its abstract
views, and remakes nothing of the partition or of sign-off, so those views
are the ones that the last ``make rfe`` and ``make signoff`` left behind.
It runs no check of its own, and it stops when the IR maps or the virus
activity of a level are missing. The checks named below are those that ``make signoff`` runs:
``signoff run`` at each level, then the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - View
     - Files
     - Made by
     - Checked by
   * - GDS
     - rfe/rfe.gds, rfe_shard/rfe_shard.gds
     - Final stage (``make LEVEL=rfe_shard final``, ``make LEVEL=rfe
       final``). The top's routed DEF is streamed with the kit's cells and
       the partition's own GDS merged in.
     - Sign-off drc (the GDS is the database's, and the kit's deck finds
       nothing in it) and lvs, at each level.
   * - LEF
     - rfe/rfe.lef, rfe_shard/rfe_shard.lef
     - Abstract stage (``make LEVEL=... abstract``) from the final
       database, in its SS session.
     - The partition's by the top's sign-off macros check (the LEF that the
       top was built with, pins agreeing with Liberty and RTL). No check
       reads the top's LEF.
   * - Liberty
     - rfe_shard/rfe_shard_SS.lib, _TT.lib, _FF.lib, and rfe/rfe_SS.lib,
       _TT.lib, _FF.lib
     - Abstract stage, one session a corner, from the final database and
       its SPEF.
     - The partition's by the top's macros check (pins) and by the top's
       sign-off timing, which uses them at the slow, typical and fast
       corners. No check compares their arcs with flat timing, and none
       reads the top's.
   * - Netlist
     - rfe/rfe.v, rfe_shard/rfe_shard.v
     - Final stage, with scan chains and the flow's buffers.
     - Sign-off equiv (against synthesis), rtl (against the RTL), gatesim
       and structure at each level. ``make scan_sim SCAN_STAGE=8_final`` at
       both levels, ``make flat_timing`` and ``make slvt_share``.
   * - SPEF
     - rfe/rfe_SS.spef, _TT.spef, _FF.spef, and rfe_shard/rfe_shard_SS.spef,
       _TT.spef, _FF.spef
     - Sign-off's extraction of the final layout at each corner, the files
       its timing read. The kit has one set of extraction rules, so the
       three files of a level hold the same parasitics.
     - Sign-off timing at each corner and ``make flat_timing``, which read
       these files. The final stage's own SPEF, from the same rules, is
       read only by the abstract stage.
   * - SDC
     - rfe.func.sdc, rfe.shift.sdc, rfe_shard.func.sdc,
       rfe_shard.shift.sdc
     - Written by hand, copied from constraints/.
     - Sign-off sdc, constrained, exceptions, corners and slack at each
       level. ``make gate`` checks the partition's on its placed database
       in CI.
   * - Grid description
     - rfe/grid.tcl
     - The top's grid script (flow/rfe/grid.tcl), run in the pdn stage.
       Its settings and the partition's grid are given in Banister-RFE
       power grid.
     - Sign-off grid at each level (every supply pin on its net, each net
       in one piece and fed).
   * - Bump list
     - rfe/rfe.bumps.toml
     - The top's pdn stage (``make LEVEL=rfe pdn``), which writes it to
       signoff/.
     - Sign-off ir feeds the top at these points. ``make LEVEL=rfe
       check_layout`` holds the list to the lattice and each point to an M9
       strap of its net.
   * - Virus activity
     - rfe/virus_activity/, rfe_shard/virus_activity/
     - Sign-off power check, which simulates the bench's ``+test=virus`` run
       on the final netlist. ``signoff run signoff/LEVEL.toml --only
       power`` remakes it.
     - Sign-off power: 95% of the pins annotated, and the clocks at the
       signed-off periods. activity.tcl gives each pin's toggle rate and
       share of time high over the virus window.
   * - IR maps
     - rfe.VDD.png, rfe.VSS.png, rfe_shard.VDD.png, rfe_shard.VSS.png
     - ``make LEVEL=rfe_shard ir_map`` and ``make LEVEL=rfe ir_map``, from
       sign-off's ir output, scaled to the level's limit (0.8% and 1.6% of
       0.63 V).
     - Drawn, not judged. The drop itself is judged by sign-off ir at each
       level. The maps fail only on missing or unreadable input.
   * - Hot-spot map
     - VDD.combined.png, VSS.combined.png and the window maps beside them
     - ``make hotspot``, from both levels' ir output and DEF.
     - The scan itself: every 10 x 10 um window and every pin of the
       combined drop against 2.4% of 0.63 V. ``make hotspot_test`` holds
       the scan to a clean case and four damaged ones.

The kit's SRAMs have no layout, so the GDS holds the SRAM instances
(``fakeram7_64x256``, ``fakeram_256x64``, ``fakeram_256x128`` and
``fakeregfile_64x64``) as empty cells. The sum of both levels' drop at 1.25
times virus power is made by ``make ir_scaled`` from the two sign-off
reports (Banister-RFE power grid, section IR budget).

Each Liberty file is written in a session that loads only its own corner,
so that no view carries the delays of the slow corner. The partition's
views are written without a driving cell on their inputs, because the top
counts its own drivers into every arc. The top's views carry the driver and
load given in section Port timing.

Pins
====

Pins are placed by interface on the edges listed below. Their exact
positions are in the delivered LEF.

===================  ==============================================  =====  ======  ================================
Interface            Ports                                           Edge   Layers  Span
===================  ==============================================  =====  ======  ================================
Posting streams      ``post*``                                       west   M4, M6  beside the north strip
Embedding streams    ``emb*``                                        west   M4, M6  beside the north strip
Result stream        ``res_*``                                       east   M4, M6  beside the north strip, below
                                                                                    the keep-out
APB                  ``pclk``, ``presetn``, ``p*``                   south  M5      at the foot of the vertical channel
Clock, reset, scan   ``clk``, ``rst_n``, ``scan_*``                  north  M5      west of the keep-out
===================  ==============================================  =====  ======  ================================

Clocks
======

The block takes the three clocks listed below. None has a phase relation to
another, and the block needs none. Uncertainty in the constraints is 28 ps
for setup and 8 ps for hold on each.

============  ===========  ==========  ===========================================================
Port          SDC clock    Frequency   Requirement
============  ===========  ==========  ===========================================================
``clk``       core_clk     1.0625 GHz  core clock. It must run during a core reset and during any
                                       APB access to a core register.
``pclk``      apb_clk      100 MHz     APB clock, asynchronous to ``clk``. It runs at 10 ns, and
                                       must run during either reset.
``scan_clk``  scan_clk     100 MHz     scan shift clock, used only in the shift mode. It may be
                                       stopped in the functional mode.
============  ===========  ==========  ===========================================================

Each clock root inside the block has a mux that selects ``scan_clk`` when
``scan_mode`` is 1, so the chip supplies no test clock mux of its own.

Port timing
===========

Every port is registered inside the block. The delay that the chip may
spend outside the block on each interface is listed below. It is counted
from the clock edge at the block's port registers (their mean arrival), and
every minimum is 0.

===================  ======  =========  ==============
Interface            Mode    Clock      Outside delay
===================  ======  =========  ==============
Posting streams      func    core_clk   470 ps
Embedding streams    func    core_clk   425 ps
Result stream        func    core_clk   375 ps
APB                  func    apb_clk    5 ns
Every port           shift   scan_clk   3 ns
===================  ======  =========  ==============

The constraints and the top's Liberty views assume a BUFx4_ASAP7_75t_R
driver and a 10 fF load on every port. ``rst_n`` and ``presetn`` are
asynchronous (section Resets). The scan ports carry nothing in the
functional mode.

Resets
======

``rst_n`` and ``presetn`` are active low and may be asserted and released
asynchronously, since each passes a synchronizer inside the block. Each
resets only its own domain. The minimum lengths, what each reset clears and
how the ports behave during and after a reset are given in Banister-RFE
interface, section Resets. Both synchronizers act on their clock, so a
reset takes effect only while its clock runs.

The shift mode leaves the registers and the SRAMs in an arbitrary state.
Both resets must be applied after the shift mode, before any traffic or APB
access.

Senders and receivers
=====================

The block completes every query when its neighbours follow the rules below:

* The embedding sender and the posting sender must not wait for each other.
  The block holds off each stream kind at query boundaries until the other
  has made progress, so a sender that waits for the other can hang both.
* Every posting stream closes every query with an end-of-query header, also
  when it carries no list for that query.
* The result stream must be read. While ``res_ready`` is low the block
  keeps up to 16 queries of results and then holds off its input
  streams. No result is lost.
* For full rate across a query boundary, posting lists are split by doc-ID
  range and the ranges are sent in rising order. A stream whose first lists
  of a query reach across all doc IDs can stall for up to about 1,040
  cycles at the boundary.
* The postings that arrive in one cycle reach full rate only when they fall
  in different banks, as Banister-RFE interface, section Sequencing and
  ordering describes.

The block is built with 8 MAC lanes, which the ID register reports, so the
dense phase of a query takes 131,072 / 8 = 16,384 cycles.

Scan and modes
==============

The block has two modes, selected as listed below.

=====  =============  ==========================================
Mode   ``scan_mode``  ``scan_en``
=====  =============  ==========================================
func   0              0
shift  1              driven by the test controller on scan_clk
=====  =============  ==========================================

The block has 50 scan chains on ``scan_in[49:0]`` and ``scan_out[49:0]``,
each of at most 800 flops. Chains 0 to 39 run through the four partitions
and chains 40 to 49 through the top. The scan flops have an inverting
output, so a chain may invert its data. The length and the inversion of
each chain are read from the delivered netlist. The SRAMs are not in the
chains.

Supply and power
================

The block is fed by VDD and VSS bumps on M9. Each rail lies on its own
50 um lattice, and the VDD lattice is offset from the VSS lattice by 25 um
in x and in y (Banister-RFE power grid, section Bumps). Each bump is taken
as a pad 16 um across on the Pad layer, joined by V9 to the M9 straps of
its own rail only. The block's layout ends at M9: the pads and their V9
cuts are the chip's to draw, and the package must confirm the pad size,
because a smaller pad raises the block's drop (Banister-RFE power grid,
section Grid repair at the strip's west end). Sign-off feeds a bump at the
15 points where its pad lies over the M9 straps of its rail, and
rfe.bumps.toml lists those points in the block's coordinates.

The block's power on the virus run at SS (0.63 V, 100 C) is listed below.
The four partition copies are included in the top's figure, each at its
own sign-off figure.

=====================  ========  =========================================
Level                  Power     Run
=====================  ========  =========================================
``rfe``, whole block   111.2 mW  R22, commit 67e244e (release 1.1)
``rfe_shard``, alone   20.34 mW  R22, commit 67e244e (release 1.1)
=====================  ========  =========================================

SRAM power is the specification's figure for each macro, so these are
estimates. The static drop of the block is signed off at 3% a rail at 1.25
times its virus power, measured from the bump pads. On trial Q5 both
levels together reach 2.65% (VDD) and 2.21% (VSS) at 1.25 times
(Banister-RFE power grid, section Grid repair at the strip's west end).
Drop in the package and in the bumps themselves is the chip's.

Keep-out and layers
===================

The block leaves a keep-out of 30 x 30 um at the northeast corner of its
die for the chip's thermal sensor and process monitor. It holds no cells of
the block, no routing on M1 to M7 and no bump. The block's M8 and M9 supply
straps are not blocked there.

The block routes signals on M1 to M7 and carries its power on M8 and M9
over the whole die. Its LEF obstructs M1 to M7 over the whole die, but for
a cut-out of two tracks around each signal pin. The chip must not route
across the block on M1 to M9. The block uses nothing above M9.
