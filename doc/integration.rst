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

Give ``clk`` the core clock (1.3 GHz, or 1.2 GHz in the slower grade) and ``pclk`` the 100 MHz APB clock. The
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

Hold ``presetn`` low for at least three rising edges of ``pclk``, with ``pclk``
running, before ``rst_n`` is first released, and hold each reset low for at
least three rising edges of its own clock. The APB request flops power up at
a random value, and a core released before them acts on it. It can write CTRL
with a random value, and a four-state simulation then shows every control
output unknown.

Hold ``rst_n`` low for at least four ``pclk`` periods, with both clocks
running. The APB side sees the core reset only through a synchronizer in
``pclk``, so a shorter core reset can be missed by an APB access that is
waiting. That access then completes without an error, and its write is
carried out again after the reset. Keep ``clk`` running while a core-domain
register is accessed, because the access waits with ``pready`` low while
``clk`` is stopped.

The core side does not use ``pclk``. Once ``presetn`` has been applied at
power-up as above, ``pclk`` may stop between APB accesses.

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
  offers no fill that the invalidation matches, except in A0 through the
  erratum (see below).
* The L1 TLBs apply a broadcast invalidation to every lookup response that
  they take up to and including the cycle in which ``inv_ack`` rises. They
  apply it at ``inv_ack``, or apply it earlier and also drop every matching
  response while ``inv_valid`` is high. A lookup that hits before the staging
  sweep reaches its row still returns the old translation before ``inv_ack``.
  The core reports the broadcast complete only after its L1 TLBs have done
  this.
* An invalidation of a mapping larger than 4 KiB (a 2 MiB or 1 GiB page)
  reaches the unit as kind 2, 1 or 0, never as kind 3 or 4. The unit keeps a
  large page as 4 KiB pieces, each under the VPN of the address that was
  walked, and ``l2tlb_fill_data`` carries no page size. Kinds 3 and 4 remove
  only the piece of ``inv_vpn`` and leave the pieces of the other 4 KiB pages
  inside the large page. This limit holds for A0 and B0 alike. Removing it
  needs the leaf's level in every log chunk, so that each of the 32 chunks
  compares the VPN masked by that level, and a lookup response whose meaning
  lets the L1 TLBs apply the same rule. That is a change for a later base
  revision, not for an ECO with frozen pins (*Design review*, DR-16).
* An invalidation of host-stage translations reaches the unit as kind 1 (or
  0). Every kind compares only the guest VA, the ASID and the VMID, so kinds
  2 to 4 can miss two-stage translations whose host stage has changed.
* The core completes a broadcast invalidation only after every uncommitted
  load and store that used a translation which the invalidation removes has
  been squashed or replayed. A load or store counts as committed here as the
  next section states.
* The ROB never moves the head backwards, never squashes a tag older than the
  head, and keeps at most one lookup outstanding per tag.
* The ROB reuses a squashed tag for a new lookup no earlier than three cycles
  after ``rob_squash_valid``. An earlier lookup with that tag is dropped with
  the squashed one and gets no response.
* The L1 TLBs discard a lookup response whose tag they have squashed. Such a
  response can still leave in the two cycles after ``rob_squash_valid``.
* After ``rst_n`` is released, the unit takes tag 0 as the ROB head until the
  first commit broadcast, so the ROB restarts at tag 0.
* A walk makes progress only if the gap between two broadcast invalidations
  that match it is longer than the walk. That is 167 cycles for a
  single-stage four-level walk that misses the walk cache at a 40-cycle L2,
  and 987 cycles for a two-stage walk of 24 reads, more when the L2 answers
  later. Matching invalidations sent back to back retry the ROB head's walk
  without end, in both revisions.
* At most 255 domain switches and FLUSH writes fall within the life of one
  walk, because the domain generation is 8 bits. A two-stage walk at the L2's
  longest response time lasts up to 3 + 24 x 251 = 6,027 cycles.

A squash of the head's tag, for an exception or interrupt, does not undo the
accessed/dirty write or the walk-cache fill of a walk that the head made with
the last free tracker entry or chunk. Its translation reaches the L2 TLB only
when the walk took the last tracker entry (*Staging unit interface*, Requests
that meet).

Accessed and dirty writes after a PTE change
--------------------------------------------

The unit sets the A bit of a PTE, and the D bit for a store, only after the
load or store that needs it has committed, with an atomic set at the PTE's
address (``l2_req_op`` 1). The set of a walk that takes the last tracker
entry or chunk for the ROB head counts as committed at once. The set does not
look at the word that it changes. It sets bit 6, and bit 7 for a store, in
whatever the word holds when the L2 performs it.

A committed set can reach the L2 at any time after its commit. When a
broadcast invalidation matches the page of its walk, the set has reached the
L2 and been answered before that invalidation's ``inv_ack``, which waits for
every such set. A load or store counts as committed here when its commit
reaches the ROB pins no later than three cycles after the invalidation is
registered. The set of a later one is voided and never sent.

The set cannot be made atomic with its store, in either revision. The
requirements put the accessed/dirty writes after commit, and the ROB
interface has no path back to hold a commit until its set has been answered.
The unit therefore relies on two limits, one of the core and one of the
operating system, and needs no RTL change (*Design review*, DR-27).

The core keeps the limit on completion in the list above. A load or store
whose set was voided has used a translation that the invalidation removes, so
it is squashed or replayed and never commits on it. A replayed access walks
again and reads the PTE as the operating system has left it.

The operating system changes a PTE that may be in use in this order:

1. Clear V in the PTE.
2. Send the broadcast invalidation.
3. Wait until every core has completed it.
4. Read A and D from the PTE.
5. Write the new PTE, for example a swap entry.

Every set of a committed access has been answered by step 3, because
``inv_ack`` waits for it and each core completes the broadcast only after
``inv_ack``. Every uncommitted access that used the old translation has been
squashed or replayed by then, and an access that walks after step 1 finds V
clear and faults. No set can
therefore reach the word after step 3, so the D bit read in step 4 holds every
committed store, and the word written in step 5 keeps the bits that the
operating system gives it. A set that lands between steps 1 and 3 only sets
bits 6 and 7 of the invalid word, which step 4 reads. Do not take a page as
clean from a D bit read before step 3, and do not write the new PTE before
step 4.

In A0 the core's completion also waits for the firmware's workaround below,
so step 3 ends after it.

Broadcast invalidation in A0 and B0
-----------------------------------

In A0, a finished walk that is already waiting in the fill buffer when a
broadcast invalidation becomes active is never compared with it. If the walk
is written after the staging sweep has read its row, the stale translation
stays staged after ``inv_ack``. This needs no unusual timing. When the sweep
reads row 0 of a bank in the first active cycle, a waiting walk for that row
that is written a few cycles later stays. Until staging is flushed, lookups
can hit the stale translation, the walk's own response carries it, and its
owner's commit can promote it to the L2 TLB. The A0 firmware therefore follows every
broadcast invalidation with this sequence, in exactly this order.

1. Wait for ``inv_ack``.
2. Write FLUSH with bit 0 set (and ``pstrb[0]`` set).
3. Read STATUS until bit 0 is clear.
4. Invalidate the same entries again in the L2 TLB and after it in the core's
   L1 TLBs, locally, without sending the invalidation to this unit again.

Step 4 must come after step 3. Until the FLUSH write has crossed from
``pclk`` and every lookup that read staging before the clear has left, a
lookup can still hit the stale row, and an L1 TLB that had already applied the
broadcast would install the stale translation again. The flush cannot reach a
translation that was already promoted, so step 4 covers the L2 TLB as well.
Within step 4 the L2 TLB comes first, because an L1 TLB miss between the two
would otherwise refill the L1 TLB from the stale L2 TLB. The flush clears
every staged translation, so the lookups that follow walk again.

The core must hold its completion of each broadcast invalidation until step 4
has ended, since the stale translation can be used until then. Start the
sequence from the core's own receipt of the broadcast, or from a change of the
Invalidations counter, which counts only while CTRL bit 1 is set. Do not start
it by polling STATUS bit 1. That bit is set only while the invalidation is
active, often little more than 128 cycles (about 110 ns), and a read through
the APB crossing can miss it.

If ``presetn`` is asserted during step 2 or 3, go back to step 2. A FLUSH
write cut short by the APB reset may not have taken effect, and STATUS bit 0
then reads clear although staging was not flushed.

B0 adds a flag to each fill-buffer entry, set in the invalidation's first
active cycle for each entry then waiting whose VMID equals ``inv_vmid``, or
for every waiting entry when the kind targets all VMIDs. A flagged entry
writes nothing and answers retry, whether its walk gave a hit or a fault, so
the L1 TLB offers the lookup again and it walks. Walks that finish later were
compared exactly at the hand-off and are staged as usual. ID reads
0x5453_00B0 instead of 0x5453_00A0, and firmware that reads it may skip the
sequence above. The flush still works in B0 and is harmless there. Pins,
macros, clock tree, power grid, timing budgets and the abstract are the same
in both revisions, and the ports differ only as *Staging unit interface*
lists under Revisions A0 and B0.

Hand-off views
--------------

Both revisions are built by make from a clean checkout. ``make final`` ends
A0's layout with the GDS and the final netlist, and ``make views`` writes A0's
other views from its final database into ``build/flow/views``. ``make eco``
applies the B0 ECO to A0's routed database (``build/flow/5_route.odb``),
proves its netlist equivalent to the patched RTL and compares its layout with
A0's, and ``make b0-views`` writes B0's final layout and views by A0's own
rules into ``build/b0/flow`` and ``build/b0/flow/views``. ``make signoff``
builds both and judges both.

=========  ================================  ==========================================  ===================  =========
View       File                              Content                                     make target          A0 and B0
=========  ================================  ==========================================  ===================  =========
GDS        ``6_final.gds``                   The final layout, with the kit's cells as   ``final``,           Differ
                                             instances of the kit's layouts. The SRAMs   ``b0-final``
                                             are empty cells, since the kit has no
                                             layout for them.
LEF        ``views/tlb_stage.lef``           Abstract with the outline and pins, and     ``views``,           Same pins
                                             every layer that the block uses blocked     ``b0-views``         and
                                             over it                                                          outline
Liberty    ``views/tlb_stage_slow.lib``,     Timing model of the functional mode at      ``views``,           Differ
           ``views/tlb_stage_fast.lib``      each corner, each written in a session      ``b0-views``
                                             that holds that corner alone, timed on the
                                             extracted wires, without the port drivers,
                                             which the parent times itself
Netlist    ``views/tlb_stage.v``             The final gate netlist with the scan        ``views``,           Differ
                                             chains and macro instances                  ``b0-views``
SPEF       ``views/tlb_stage_slow.spef``,    Extracted parasitics, one file per corner.  ``views``,           Differ
           ``views/tlb_stage_fast.spef``     The kit has one set of extraction rules,    ``b0-views``
                                             so both files hold the same values.
SDC        ``views/tlb_stage_func.sdc``,     The constraints of each mode with the port  ``views``,           Same
           ``views/tlb_stage_shift.sdc``     delays, as they stand behind the built      ``b0-views``
                                             tree
=========  ================================  ==========================================  ===================  =========

A0's files lie under ``build/flow`` and B0's under ``build/b0/flow``. The flow
has no typical corner for the standard cells, so there is no typical timing
model. The shift mode has constraints but no timing model of its own: its
clocks run at 10 ns and its paths close with a wide margin.

Every figure that rests on the macros' typical-only timing view is an estimate:
every path into or out of an SRAM, the timing models' arcs through them, and
the power and IR-drop figures, which count the specification's power figure for
each macro. The timing models carry the macros' 10% derate. A revision's views
are signed off only once that revision has passed sign-off; the README's
status says which have.

A0 and B0 at the ports and in timing
------------------------------------

The two revisions have the same pins, pin places, pin order, outline, macros,
clock tree and supply grid; B0's two new flops are added sinks of a clock leaf
of the fill buffer and sit on scan chains 4 and 5, one each, which grow from
1,941 to 1,942 flops. At the ports they differ only in the ID value and in the response of a
walk that was waiting in the fill buffer when a matching invalidation became
active: hit or fault in A0, retry in B0 (*Staging unit interface*, Revisions
A0 and B0).

In timing, both meet the same port budgets and constraints at every corner in
sign-off. Their timing models differ by the ECO's changes near the fill buffer
and the register block, so a parent is timed with the model of the revision it
holds. The figures come from sign-off's slack and clocks checks in the whole
runs of both revisions (run record *Repairs of five faults*), in the
functional mode:

===========================  ==================  ==================
Figure                       A0                  B0
===========================  ==================  ==================
setup slack, SS              +17.3 ps            +17.3 ps
hold slack, FF               +13.2 ps            +13.2 ps
shift-mode setup slack, SS   +154.2 ps           +154.3 ps
clock insertion at SS        279.3 ps (mean)     279.6 ps (mean)
===========================  ==================  ==================

Paths into and out of the SRAMs rest on their typical-only timing view, so the
slacks of those paths and the timing models' arcs through the SRAMs are
estimates.

Scan
----

The unit has eight scan chains. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``pclk``. To shift, hold both resets high, set ``scan_en`` and run
both clocks at 100 MHz. Every scan flop has only an inverting output, so each
chain inverts once per flop, and the test patterns must follow the parity of
each position. The chain lengths and orders come with the hand-off views.
``scan_en`` also opens every clock gate. The flops that scan leaves out are
listed in the specification's section Clocking and scan, and the SRAM macros
have no test access other than through the unit's functions.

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
