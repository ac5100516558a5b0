.. _integration:

Integration notes
=================

These notes are for you if you place ``tlb_stage`` in the core top level. The
unit is one hard block with 18 SRAM macros, pins on all four sides and power
only on M8 and M9 above its own grid. Its ports, handshakes and registers are
specified in *Staging unit interface*, and its pipelines, floorplan and
budgets in *Speculative translation staging unit*.

Clocks and resets
-----------------

Give ``clk`` the core clock (1.2 GHz) and ``pclk`` the 100 MHz APB clock. The
unit treats the two as asynchronous, so ``pclk`` may also be a divided core
clock. In that case connect the divided clock itself to ``pclk``, not its
source, because the APB ports are timed only to the clock at that port. Every
port is timed to its own clock port with the external delays of the
specification's section Timing budgets. The core top must meet those delays at
the block boundary, counting the block's clock insertion delay from its
timing model.

``rst_n`` and ``presetn`` may each be asserted alone, at any time. Assertion
drives the domain's valids, readies and ``inv_ack`` low at once, before the
next clock edge. Assert ``rst_n`` from a ``clk``-synchronous source, so that a
valid cut short in mid-cycle still meets the setup and hold of the L2, the L2
TLB and the L1 TLB miss paths. Release may be asynchronous, since each reset
is synchronized inside the unit. Hold both resets high during scan shift.

Limits the core must keep
-------------------------

The unit's outcomes hold only while the core keeps these limits.

* The L2 answers every request exactly once within 250 cycles of the request
  transfer, its longest response time. The unit's quiet window of 256 cycles
  after ``rst_n`` is released rests on this figure.
* The L2 TLB accepts every fill within a bounded time, and accepts that
  ``l2tlb_fill_valid`` can fall without a transfer. Tracker entries free only
  after their fill, so an L2 TLB that holds ready low for good ends in retries
  for every walk, the ROB head included.
* The L2 TLB applies a broadcast invalidation to every fill that it accepted
  up to the second cycle after ``inv_valid`` rose. From then on, the unit
  offers no fill that the invalidation matches.
* The ROB never moves the head backwards, never squashes a tag older than the
  head, and reuses a squashed tag for a new lookup no earlier than three
  cycles after the squash. It keeps at most one lookup outstanding per tag.
* Fewer than 256 domain switches and FLUSH writes fall within the life of one
  walk. A two-stage walk at the L2's longest response time lasts up to
  3 + 24 x 251 = 6,027 cycles.

Broadcast invalidation in A0 and B0
-----------------------------------

In A0, a finished walk that waits in the fill buffer during an invalidation is
not checked against it, and if it is written after ``inv_ack`` it stages a
stale translation. A lookup can return that translation, and its owner's
commit can promote it to the L2 TLB, until staging is flushed. The A0 firmware
therefore follows every broadcast invalidation with this sequence.

1. Wait for ``inv_ack``.
2. Write FLUSH with bit 0 set (and ``pstrb[0]`` set).
3. Read STATUS until bit 0 is clear.
4. Invalidate the same entries again in the core's L1 TLBs and in the L2 TLB,
   without sending the invalidation to this unit again, since a stale
   translation can have left the unit between steps 1 and 3.

The flush clears every staged translation, so the lookups that follow walk
again. In B0, each fill-buffer entry has a flag that any active invalidation
matching its VMID, or targeting all VMIDs, sets, and a flagged entry is
dropped and answered retry. ID reads 0x5453_00B0 instead of 0x5453_00A0, and
firmware that reads it may skip the sequence above. The flush still works in
B0 and is harmless there. Pins, macros, clock tree, power grid, timing budgets
and the abstract are the same in both revisions.

Hand-off views
--------------

The Makefile builds these views for each revision from the routed database.
A0 comes from the frozen design and B0 from the ECO applied to it.

=========  ==================================================================  =============
View       Content                                                             A0 and B0
=========  ==================================================================  =============
GDS        Full layout with the macros merged                                  Differ
LEF        Outline, pins, routing obstructions on M1 to M7, power pins on      Same
           M8 and M9
Liberty    Timing model at the slow and fast corners, functional mode          Differ
Netlist    Verilog gate netlist with the scan chains and macro instances       Differ
SPEF       Extracted parasitics at each corner                                 Differ
SDC        Constraints by mode (``func``, ``shift``), with the port delays     Same
=========  ==================================================================  =============

Every figure that rests on the macros' typical-only timing view is an estimate,
and the timing model carries the macros' 10% derate. A revision's views are
signed off only once that revision has passed sign-off, and until then they
are marked as not signed off.

Scan
----

The unit has eight scan chains. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``pclk``. To shift, hold both resets high, set ``scan_en`` and run
both clocks at 100 MHz. Every scan flop has only an inverting output, so each
chain inverts once per flop, and the test patterns must follow the parity of
each position. The chain lengths and orders come with the hand-off views.
``scan_en`` also opens every clock gate. The reset-synchronizer and
``sync_cell`` flops are not on any chain, and the SRAM macros have no test
access other than through the unit's functions.

IR-drop budget
--------------

The unit holds its static IR drop to 3% per rail, measured from the feed
points of the core grid on its M9 straps, which are ideal sources in the
block's analysis. The core grid's own drop down to those feed points adds to
that figure. The core top must therefore hold its drop at the feed points to
the chip's limit less the unit's 3%. The block analysis counts 2.0 mW for each
of the ten 128x64 macros and 0.8 mW for each of the eight 32x46 macros, 26.4 mW
in all, plus logic power from the workload activity. Those macro figures are
estimates.
