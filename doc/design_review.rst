.. _design_review:

Design review
=============

The plan of the staging unit, the first form of its specification, was reviewed
before any design work by reviewers who had no part in it and had only the
requirements and the plan. Each finding below was shown with a concrete failing
case, and the plan was changed as stated. Findings R2-1 to R2-6 came from a
second pass over the same plan. They were held, and each is settled by a rule
of *Speculative translation staging unit*. Findings M-1 to M-5 came from the
protocol models, which checked the fixed plan's ordering rules, and each
changed the specification as stated. The A0 erratum is kept on purpose and is
listed for its tests. Findings DR-12 to DR-27 came from a later change of
rule 7 and are listed at the end.

The last column names the bench run (``+test=NAME``), model run or check that
covers each finding, with its last recorded result. A bench run marked passes
ended with BENCH PASS in the last recorded run of the testbench on the RTL
before the change for DR-12 (A0, four walk slots). A model run marked as expected ended as
``make model`` requires, which for a run with one rule turned off means that
it failed on the property that the rule protects. A bench run named without a
result has no recorded run yet on the RTL as changed for DR-12.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Load 105 misses. A squash of 100 reaches the slot groups in the cycle in
       which 105 allocates its slot, so the slot is never squashed. After the
       rewind, tag 105 is reused and commits, and the dead walk drains its
       accessed/dirty writes and promotes. The fill buffer and an owner
       rewrite fail the same way.
     - critical
     - Every register that holds a ROB tag is a squash consumer, and every
       allocation compares its tag with the squashes still in the broadcast
       stages.
     - ``+test=squash_pipeline`` passes, ``messages_dr1`` as expected
   * - DR-2
     - Load A (tag 40) stages row i. Wrong-path load B (tag 60) misses a VA
       with the same VA[20:12] and overwrites row i. A commits and promotes
       B's translation. Forbidding the overwrite instead deadlocks the ROB
       head.
     - critical
     - A fill clears the row link of every other tracker entry with that
       index. Such an entry drains its chunk but promotes nothing and clears
       nothing on a squash (rule 4).
     - ``+test=alias_row`` passes, ``messages_dr2`` as expected
   * - DR-3
     - Store 0x005 is committed (head 0x007) but not promoted. A squash of
       0x106 in the same cycle counts it as younger, because the wrap bits
       differ, and drops its dirty write.
     - critical
     - Tracker entries and chunks latch a committed bit and leave every
       squash and age compare. Commit is applied before a squash in one cycle,
       and ownership passes only among uncommitted users (rule 2).
     - ``+test=tag_wrap`` passes, ``messages_dr3`` and
       ``messages_commit_first`` as expected
   * - DR-4
     - A slot hands its walk to the fill buffer in the cycle in which the
       invalidation is matched, so neither match sees it. A promotion held on
       ``l2tlb_fill`` with ready low, and a walk-cache drain word, escape too.
     - critical
     - The invalidation stays active until ``inv_ack`` and is matched every
       cycle against the slots (hand-off cycle included), fill-buffer inputs,
       chunks, the held fill (withdrawn) and the drain register (rule 7).
     - ``+test=inv_handoff`` passes, ``messages_dr4_handoff``,
       ``messages_dr4_held`` and ``messages_dr4_drain`` as expected
   * - DR-5
     - Two lookups to one bank and an aged fill give a hit latency of 7
       cycles. Alternating same-bank streams also give 7, and stacked forced
       cycles for a fill, a sweep and a promotion give up to 9.
     - high
     - A lookup that lost once wins next, a port's ready is low in the cycle
       its accepted request waits, and fills, sweeps and promotions share one
       forced cycle per bank behind a ready bubble (rule 11).
     - ``+test=workload`` passes, ``FIGURE hit_latency_cycles`` 6 with
       same-bank traffic, fills, promotions and a sweep
   * - DR-6
     - Port 0 streams hits, each owning its response cycle. A finished walk
       for port 0 waits without bound and holds its slot.
     - high
     - The fill-buffer entry asks for a ready bubble and takes the response
       cycle it leaves empty (rule 11).
     - ``+test=walk_response`` passes
   * - DR-7
     - The walk-cache read took three cycles before the first L2 request, and
       the slot freed a cycle after the last response, so a walk held its slot
       at least 169 cycles and 12 slots gave 14.08 cycles per walk or more.
     - high
     - Walk-cache address in the allocating cycle, last PTE straight to the
       fill buffer and log, slot reallocated in its release cycle, level
       requests ahead of drains. A walk takes 167 cycles, 13.92 per walk.
     - ``+test=workload`` passes, ``FIGURE walk_interval_cycles`` 41.62 at
       four slots (13.87 scaled) after the walk request table was given two
       rows beyond the slots. An earlier run measured 42.06 (14.02)
   * - DR-8
     - The kit's abstract Liberty charges a placeholder energy on every clock
       edge of every macro, enabled or not, more than twice the
       specification's 26.4 mW for the 18 macros, and sign-off adds the
       specification's figure on top.
     - high
     - Each macro gets a timing view without the Liberty power groups, so it
       counts only the specification's figure.
     - Power and IR sign-off checks with the views without power groups:
       power passes, and IR drop is 1.8% on VDD and 2.1% on VSS on the grid
       that straps every macro up to M8 (``--only`` runs)
   * - DR-9
     - A 10 um staging-pair channel holds 265 flops (97 um2) and the hold
       buffers of 146 inputs (53 um2) in 216 um2, with 276 pins on M4, before
       the clock tree and growth, and the B0 room was planned there too.
     - medium
     - The pair channel is 16 um (50% full), and the fill buffer and the B0
       region sit in the channel between the staging rows.
     - ``macro-channels`` check passes on the placed run's layout (overflow 0
       in 24 channels)
   * - DR-10
     - Slot 0 sends tag 0, ``rst_n`` pulses, a new miss reuses slot 0 and tag
       0, and the old response is taken as its first PTE.
     - high
     - No L2 request for 256 cycles after the release of ``rst_n``, responses
       in that window discarded, and the L2's longest response time of 250
       cycles made an integration limit.
     - ``+test=reset_core`` and ``+test=reset_apb`` pass
   * - DR-11
     - A first outline of 230 x 115 um did not give 62% utilization by the
       plan's own definition.
     - low
     - The outline is derived step by step, and the flow derives it again
       from each synthesis (223.56 x 111.78 um die, 62.0% planned, 64.2% as
       placed in the placed run on commit 9194592).
     - Utilization figure of the floorplan script, and the target check on
       the placed layout passes (63.3% at commit 4ca45eb)
   * - R2-1
     - A hit or promotion already being read survives the clearing of its row
       by a sweep or squash, so ``inv_ack`` can rise while a stale translation
       is still in flight.
     - critical
     - Held. A clear after the read turns a lookup into retry and cancels a
       promotion, and ``inv_ack`` waits for such reads to leave (rule 8).
     - ``+test=inv_handoff`` passes, ``messages_case1`` as expected
   * - R2-2
     - A commit promotes another load's speculative translation when a tracker
       entry is linked to a row whose own fill was suppressed or delayed.
     - critical
     - Held. The link is set only in the cycle of the entry's own fill, and a
       suppressed or dropped fill promotes nothing (rule 9).
     - ``+test=owner_store`` passes, ``messages_case2`` as expected
   * - R2-3
     - ``inv_ack`` does not wait for committed dirty writes, so modified pages
       can be lost.
     - critical
     - Held. ``inv_ack`` waits for the L2 response of every committed
       accessed/dirty write whose page matches (rule 10).
     - ``+test=inv_handoff`` passes, ``messages_case3`` as expected
   * - R2-4
     - Lowering ready for one cycle does not free a contested bank, so fills
       and sweeps can starve, and a walk's response cycle can be taken by a
       hit.
     - high
     - Held. Both readies stay low until the forced cycle is had, and a walk's
       response cycle is reserved after the delayed lookups are counted
       (rule 11).
     - ``+test=walk_response`` passes
   * - R2-5
     - An older load's commit writes the dirty bit of a younger store that is
       later squashed.
     - critical
     - Held. An older hit on an entry with pending updates of a younger owner
       is a miss that logs its own updates (rule 12).
     - ``+test=owner_store`` passes, ``messages_case5`` as expected
   * - R2-6
     - Asynchronous reset assertion into flops with synchronous reset can send
       a corrupt L2 write.
     - high
     - Held. Reset reaches the logic through two more flops, so assertion is
       on a clock edge, and the synchronizer forces the valids low at once
       (rule 13).
     - ``+test=reset_core`` and ``+test=reset_apb`` pass
   * - A0 erratum
     - A finished walk already waiting in the fill buffer when an
       invalidation becomes active is never compared with it, and if it is
       written after the sweep has read its row it stays staged after
       ``inv_ack``.
     - critical
     - Kept in A0, where firmware flushes staging and then invalidates the L2
       TLB and after it the L1 TLBs locally after every broadcast invalidation
       (M-1, DR-14, DR-18, DR-19). B0 adds one flag per fill-buffer entry
       (DR-12, DR-13).
     - ``fill_pipeline_a0``, ``messages_a0``, ``fill_pipeline_a0_only``,
       ``fill_pipeline_b0`` and ``messages_a0_only`` as expected, and the
       runs of DR-12
   * - M-1
     - In A0, load L walks page P and commits while its fill waits in the fill
       buffer. An invalidation of P is acknowledged, then the fill is written
       and links L's tracker entry, which promotes the stale translation to
       the L2 TLB before the firmware's staging flush.
     - critical
     - The A0 workaround also invalidates the L2 TLB locally after the flush
       (rule 7).
     - ``messages_a0_promoted`` as expected, replay in ``+test=erratum_a0``
   * - M-2
     - Load L, with a logged accessed write, is committed at the pins in the
       cycle in which ``inv_valid`` for its page rises. The log compares
       before the commit reaches it, finds the chunk uncommitted and voids
       the write, so a retired load loses its update.
     - critical
     - A commit in the broadcast stages counts as done. The invalidation
       voids only chunks still uncommitted three cycles after it is
       registered, and ``inv_ack`` waits for the others' writes (rule 10).
     - ``messages_inv_commit`` as expected, replay in ``+test=inv_handoff``
       passes
   * - M-3
     - After a core reset the ROB restarts at tag 0 and sends no commit.
       Younger walks take every chunk but the last, and tag 0's walk is
       refused the last one because no head is known, so it retries for ever.
     - high
     - Tag 0 is the head until the first commit broadcast (rule 5).
     - ``messages_reset_head`` as expected, replay in ``+test=reset_core``
       passes
   * - M-4
     - A committed entry's fill is held on ``l2tlb_fill`` with ready low when
       a domain switch clears staging. The L2 TLB then takes a translation of
       the old generation after the switch.
     - critical
     - A switch or staging flush withdraws the held fill (rule 6).
     - ``messages_switch`` as expected, ``+test=inv_handoff`` passes (switch
       against the held fill)
   * - M-5
     - In B0, a flagged fill-buffer entry dropped with its response leaves its
       lookup without an answer, and the load waits for ever.
     - high
     - The flagged entry writes nothing and answers retry (rule 7).
     - ``make model-test`` (replays of ``murphi_erratum_a0`` and
       ``murphi_b0_armed_write`` answer retry in B0)

Later change of the plan
------------------------

DR-12 changed rule 7. A review of the changed rule against the requirements,
the plan and the specification as it stood then found DR-13 to DR-15, and
rule 7 was changed again as stated. The model runs are those of ``make
model`` on the changed rule, with the full sweep of 128 rows.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-12
     - A finished walk waits in the fill buffer for its bank when a matching
       invalidation arrives. It is written about 11 cycles later, inside the
       128-cycle sweep, and the write-enable compare with the active
       invalidation suppresses it. The erratum then needs a fill written
       after ``inv_ack``, so A0 does not stage the stale translation that the
       requirements describe, and the B0 ECO fixes nothing that A0 shows.
     - high
     - The write-enable compare is removed. In A0 an entry already waiting in
       the fill buffer when an invalidation becomes active is never compared
       with it, walks that finish while it is active are still dropped at the
       slot and hand-off compare, and a fill written between the sweep's read
       of its row and the clear keeps the row (DR-15). B0's flag applies the
       invalidation to the entries waiting when it becomes active (rule 7).
     - ``+test=erratum_a0`` (A0 stages the stale translation and the
       workaround removes it). ``fill_pipeline_a0`` as expected, with the
       stale translation written in the cycle after the sweep read its row
       and still staged at ``inv_ack``, and ``fill_pipeline_b0`` passes
   * - DR-13
     - The B0 flag, set in every active cycle by VMID, drops walks that the
       exact hand-off compare passed. A page invalidation in VMID 5 is
       active, and a walk of another page in VMID 5 hands off 20 cycles
       later, is flagged and answers retry. Back-to-back invalidations from
       other cores then retry the ROB head's miss without end (rule 5), and on
       a single-VM machine every walk that finishes during any invalidation
       is repeated.
     - serious
     - The flag is set only in the invalidation's first active cycle, for
       the entries waiting then (rule 7).
     - ``fill_pipeline_b0_every_cycle`` as expected (a walk that passed the
       hand-off compare is flagged), ``fill_pipeline_b0`` passes, the replay
       of ``murphi_dr13_same_vmid_walk`` in ``make model-test``, and
       ``+test=erratum_a0`` in both revisions (a walk of another page of the
       same VMID finishing during the invalidation is staged and hits, and
       the ROB head's miss completes under back-to-back invalidations of
       other pages)
   * - DR-14
     - The A0 workaround (FLUSH, then a local L2 TLB invalidation) leaves the
       stale translation in an L1 TLB. After ``inv_ack``, a lookup hits the
       stale row before the FLUSH write has crossed from ``pclk``, and the L1
       installs it after it has applied the broadcast.
     - serious
     - The workaround's order is fixed. Wait for ``inv_ack``, write FLUSH,
       wait for STATUS bit 0 to clear, then invalidate the L2 TLB and after
       it the L1 TLBs locally (*Integration notes*, with the order of the two
       TLBs from DR-19).
     - *Integration notes*, and ``+test=erratum_a0``, which applies the
       workaround in this order
   * - DR-15
     - A fill that does not match, written between the sweep's read of its
       row and the clear, is lost. The sweep reads row 0 in cycle s and the
       old entry matches, a passed fill of another VMID writes row 0 in
       s+1, and the clear in s+3 removes it. No stale data is left, but the
       fill's hit is wasted and the interface says that the fill stays valid.
     - minor
     - A fill written at any time between the sweep's read and its clear
       cancels the clear of that row (rule 7).
     - ``+test=inv_handoff`` (a fill into a row in each cycle around its
       read-to-clear window), ``fill_pipeline_b0_no_cancel`` as expected (the
       sweep clears a translation that the invalidation does not match), and
       the replay of ``murphi_dr15_sweep_window`` in ``make model-test``

The changed rule was then read again against the requirements, with concrete
cases worked through it, and the table below is the result. In it, q is the
cycle in which ``inv_valid`` is first high at the pins, and q+1 the first
active cycle. DR-16 and DR-27 lie outside the changed rule. The RTL is frozen
and A0 and B0 ship as built, so no finding changes the RTL. Each is fixed in
the documents, most by an integration limit.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-16
     - A walk of one 4 KiB page inside a 2 MiB page stages that piece under
       its own VPN, and ``l2tlb_fill_data`` carries no page size. A kind-4
       invalidation for the large page's base VPN compares the whole VPN, so
       it misses the piece, and the slot and log compares miss it the same
       way. Both revisions.
     - critical
     - No RTL change. An integration limit sends an invalidation of a
       mapping larger than 4 KiB to the unit as kind 2, 1 or 0, never 3 or
       4, and the interface states that kinds 3 and 4 remove only the 4 KiB
       piece of ``inv_vpn``. It stays a limit in A0 and B0. A complete fix
       keeps the leaf's level in every log chunk, so that each of the 32
       chunks compares the VPN masked by that level, and changes what a
       lookup response means, so that the L1 TLBs can apply the same rule.
       That is work for a later base revision, not for an ECO with frozen
       pins.
     - *Integration notes* (no run)
   * - DR-17
     - A lookup hits page P before the sweep reaches its row and returns the
       old translation before ``inv_ack``. The L1 TLB, which has already
       applied the broadcast, installs it and keeps it.
     - serious
     - An integration limit. The L1 TLBs apply a broadcast invalidation to
       every lookup response up to the cycle in which ``inv_ack`` rises, and
       the core reports the broadcast complete only after that.
     - *Integration notes* (no run)
   * - DR-18
     - In A0 the core reports the broadcast complete at ``inv_ack``, before
       the FLUSH of the workaround, while the stale translation is still
       staged. Firmware that polls STATUS bit 1 to start the workaround can
       miss the invalidation, which is active for about 110 ns.
     - serious
     - In A0 the core holds its completion of each broadcast invalidation
       until step 4 of the workaround has ended. The firmware is started by
       the core's own receipt of the broadcast or by the Invalidations
       counter, not by STATUS bit 1.
     - *Integration notes*, and ``+test=erratum_a0``, which applies the
       workaround in order
   * - DR-19
     - Step 4 of the workaround invalidated the L1 TLBs before the L2 TLB.
       An L1 TLB miss between the two refills the L1 TLB from the stale L2
       TLB.
     - high
     - The workaround waits for ``inv_ack``, writes FLUSH, waits for STATUS
       bit 0 to clear, and then invalidates the L2 TLB and after it the L1
       TLBs locally, in every document.
     - *Integration notes*. ``+test=erratum_a0`` invalidates the L2 TLB
       model and then the L1 TLB models, but its L1 model never refills from
       the L2 TLB model, so the run cannot show why the order matters.
   * - DR-20
     - Invalidations that match the ROB head's walk come back to back, each
       active for about 136 cycles with gaps of about 5 cycles. The head's
       walk takes 167 cycles, is matched by each of them and retried, and
       never finishes. Both revisions.
     - medium
     - No RTL change. The specification and the integration notes state the
       limit. A walk that matches needs a gap between matching invalidations
       longer than the walk (167 cycles for a single-stage four-level walk
       that misses the walk cache at a 40-cycle L2, 987 for a two-stage walk
       of 24 reads). The verification need on the head's progress covers
       invalidations that do not match its walk.
     - Specification and *Integration notes* (no run). ``+test=erratum_a0``
       checks the head's progress under back-to-back kind-3 and kind-4
       invalidations of other pages of its VM.
   * - DR-21
     - The interface said that an invalidation and a fill at one bank in one
       cycle are resolved in that cycle at the bank write enable. In A0 and
       B0 a write granted in cycle q+1 goes ahead, and the sweep, which
       reads that row later, clears it if it matches.
     - minor
     - The interface row says so. The requirements' known risk of an
       invalidation that meets a staging fill in the same cycle is met this
       way. The write-enable term holds the generation check and, in B0, the
       flag, and a write in the first active cycle is removed by the sweep.
       In A0 a waiting entry is not compared at all, which is the erratum.
     - ``fill_pipeline_b0`` passes, with fills granted in every active cycle,
       the first included
   * - DR-22
     - The documents said that an older generation turns a waiting walk's
       answer into retry and that the B0 flag acts exactly as an older
       generation does. In the RTL an older generation turns only a hit into
       retry, so a faulted walk waiting in the fill buffer at a domain switch
       still answers fault, while the B0 flag turns a hit or a fault into
       retry.
     - low
     - The documents follow the RTL. An older generation turns a hit into
       retry and a fault stands. The B0 flag turns a hit or a fault into
       retry, and the entry writes nothing.
     - The wording only (no run)
   * - DR-23
     - DR-15 and the specification's verification needs named
       ``+test=sweep_window``, which is not a run of the testbench.
     - low
     - Both name the run that contains the case.
     - ``+test=inv_handoff``
   * - DR-24
     - The specification's B0 design-in said that the flow keeps no spare
       fanout on the fill buffer's clock leaf buffers, which the two B0
       flops must join.
     - low
     - The flow reserves room for two more sinks on each leaf buffer that
       serves the fill-buffer entries, and sizes up a leaf that would break
       the slew or skew bound with them. The specification says so.
     - The flow's design-in report at the clock tree stage, whose figures go
       into the run record of the closing A0 run
   * - DR-25
     - ``presetn`` is asserted during steps 2 and 3 of the workaround. The
       FLUSH write is lost, STATUS bit 0 reads clear, and step 4 runs with
       the stale translation still staged.
     - low
     - Step 2 is repeated if ``presetn`` was asserted during steps 2 and 3.
     - *Integration notes* (no run)
   * - DR-26
     - A host-stage mapping changes. Kinds 2 to 4 compare only the guest VA,
       ASID and VMID, so they leave the two-stage translations that used the
       old host mapping.
     - low
     - An integration limit sends host-stage invalidations to the unit as
       kind 1 (or 0).
     - *Integration notes* (no run)
   * - DR-27
     - Store S commits, and its dirty-bit set waits in the log. The
       operating system replaces the PTE with a swap entry, reads D clear,
       and sends the broadcast invalidation. The set reaches the L2 before
       ``inv_ack`` and sets bits 6 and 7 in the swap entry, and the page,
       taken as clean, is dropped with S's data.
     - critical
     - No RTL change, in either revision. The requirements send the
       accessed/dirty sets after commit, and the ROB interface has no path
       back to hold a commit, so a set cannot be made atomic with its store.
       Two limits settle it. The core completes a broadcast invalidation only
       after every uncommitted load and store that used a translation it
       removes has been squashed or replayed. The operating system reads A
       and D of a PTE that it changes only after that completion (clear V,
       broadcast, wait for completion, read A and D, write the new PTE).
       ``inv_ack`` waits for every committed set of the page, so no dirty
       store is lost (*Integration notes*, Accessed and dirty writes after a
       PTE change).
     - ``+test=inv_handoff`` passes on A0's RTL as released and on B0's
       patched RTL and bench. In its case of committed dirty writes, the D
       sets of 16 committed stores are still at a slow L2 when invalidations
       of their pages arrive, and the run reports that ``inv_ack`` waited for
       all 16. The testbench fails any ``inv_ack`` that rises while a set of
       a matching committed page is open. The core's and the operating
       system's limits have no run.

Faster grade at 1.3 GHz
-----------------------

The plan's section on a faster grade, closed at 1.3 GHz (769.2 ps) on the
same outline with the port budgets scaled by the period, was reviewed in the
same way against the requirements, the plan and the limits. The port
budgets, hold, the APB and scan shift, and the cycle counts were recomputed
and hold. The four faults below were found, and the last column names the run
that covers each. The runs are recorded in the run record *Closing A0 at
1.3 GHz*.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - FG-1
     - The outline is fixed at 24,990 um2 and release 1.1 already fills
       close to 62% of it. At 769.2 ps its worst path is about 32 ps short,
       and closing that by upsizing and buffering pushes utilization past
       62%.
     - major
     - Timing is closed first with changes that keep the footprint: the
       counted events registered (20 flops), the routed repair for any gain,
       the L2 arbiter drawn to its pins, and the tree balanced to a tighter
       aim. SLVT stays within 25%. Utilization stays at most 62%, measured
       by the target check, and a miss is listed, never met by a larger
       outline.
     - Target check on the placed 1.3 GHz layout: 61.9%. The final layout
       holds 12,249 um2 of cells and taps by the same definition (67.1%),
       with the repairs and the clock tree that the 14% growth of the plan
       allows for; the area is in the 1.1-to-1.2 table of the README.
   * - FG-2
     - The B0 ECO cost 3.6 ps of setup at 1.2 GHz and adds an input to the
       staging write-enable term with the clock tree frozen. An A0 closed at
       exactly +10 ps leaves B0 at about +6 ps, with only 174 of the 300
       changes left to repair it.
     - major
     - The layout flow repairs the paths from the fill-buffer entries into
       the banks, the staging state and the tracker with 15 ps beyond the
       general margin (``B0_MARGIN``), and the final report gives their
       slack. The ECO is run on the first routed 1.3 GHz A0 that meets
       timing before it is accepted.
     - Final report of A0 (B0 paths +65.6 ps, all paths +27.6 ps), and the
       B0 ECO on that A0's routed database: no A0 cell moved or resized,
       routed setup +22.2 ps on the router's extraction before any repair,
       and +26.6 ps at SS on B0's final layout (B0 paths +38.9 ps).
   * - FG-3
     - The power limit of 20.0 mW came from A0's 16.94 mW. B0's 16.95 mW
       with the same scaling and allowance is 20.02 mW and would fail.
     - minor
     - The limit is 20.1 mW, derived from B0.
     - Sign-off goals on both revisions (``cell_power_mw``).
   * - FG-4
     - The locked hit-latency goal read ``bench_max_hit_latency_cycles``,
       but the bench prints ``FIGURE hit_latency_cycles``, so the goal names
       a figure that no run makes and the 6-cycle target may go unjudged.
     - minor
     - The goal reads ``bench_hit_latency_cycles``.
     - Sign-off goals on A0 at 1.3 GHz, whose line for the goal is quoted in
       the run record.
