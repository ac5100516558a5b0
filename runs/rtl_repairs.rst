Repairs of five faults
======================

Five faults were seen at the ports in B0, at 4, 12 and 16 walk slots, in
modules that A0 shares. Commit 231de18 mends them in the RTL of both
revisions, and adds a bench run for each that fails on the RTL before the
repair and passes after it. A0 was then laid out again from synthesis, B0
made again by the ECO on the new A0 routed database, and both revisions went
through a whole sign-off run.

Faults, causes and repairs
--------------------------

Refused hand-off (``promotion_tracker``)
   The tracker wrote the payload of the entry under its free pointer on every
   hand-off, before the allocation was decided. With no entry free the
   pointer rests on entry 0, which is valid, so a refused hand-off rewrote its
   row, owner and chunk. The payload is now written only into an entry that
   is not valid. ``tests/promotion_tb.sv +test=refused_handoff`` stages 96
   committed pieces of one 2 MiB page with the L2 TLB held off, lets the 97th
   walk be refused, and checks every fill at ``l2tlb_fill``.

Lookup in the cycle of its row's transfer (``l2tlb_port``, ``staging_state``)
   The row is marked promoted, and its tracker entry leaves, a cycle after the
   transfer. A lookup whose bank cycle was that cycle read the pending flag
   still set and found no owner a cycle later, so it missed and walked. The
   flag read now applies the marking of its own cycle. A clear of the row in
   that cycle disturbs such a lookup anyway, so the term leaves the clears
   out. ``+test=transfer_lookup`` offers a lookup every cycle across a
   one-cycle ready pulse at eight offsets and wants a hit at +5 from each.

Level-to-level reads behind a stalled port (``l2_arbiter``)
   A response that meets a stalled port cannot take the direct path, so its
   next read goes through the round robin. A first read or drain already in
   the candidate register, or offered from the walk-cache compare, was loaded
   ahead of it. A level request now takes the candidate register from a first
   read or drain, and first reads and other candidates wait while a level
   request is on its way: in the two cycles after a stalled step, and while
   one was seen in the round robin the cycle before. All of these terms come
   from registers, away from the pin paths that bind this unit.
   ``tests/l2_port_tb.sv +test=level_priority`` covers stalls of 1 to 7
   cycles against first reads and drains at 37 alignments.

Reads of squashed slots (``l2_arbiter``)
   A slot was told of its grant a cycle after the pick into the candidate
   register, and the read was loaded whenever the port freed, also after the
   slot was squashed. A slot is now told a cycle after its read is loaded, so
   a slot squashed before that has sent nothing and leaves, and a candidate
   whose slot has stopped asking is dropped. ``+test=squashed_read`` squashes
   at 42 alignments against waiting first reads and reads held behind
   back-pressure, and fails on any read of a squashed slot presented from
   q+3 on.

APB write begun as ``presetn`` falls (``apb_registers``)
   ``pready`` fell at once, but the request state was cleared only by the
   retimed reset, two ``pclk`` edges later. An access set up in those edges
   raised its request, the core did the write, and after the release the same
   access started again. The request side now takes the reset as soon as it
   is asserted. ``tests/apb_reset_tb.sv +test=apb_reset_write`` runs 30 FLUSH
   writes and 30 counter clears over five fall phases, three setup edges and
   resets of 20 to 60 ns.

Lines from the runs on the RTL before the repair (Verilator)::

    [7260] ERROR: pass 1: committed translation of VPN 008080201 (row 1, walk of tag 001) never reached the L2 TLB
    [12201] ERROR: L2 TLB fill of VPN 008080214 (row 20) a second time, first sent in cycle 5258
    [512] ERROR: case 0: lookup of tag 003 accepted in cycle 457 (fill transfer in cycle 457) answered hit in cycle 511, expected hit in cycle 462
    [518] ERROR: first read of tag 2 (ROB tag 00b) presented while the level-1 read of tag 1 (ROB tag 00a) has waited since cycle 516
    [9547] ERROR: level-1 read of ROB tag 151 presented on tag 0 in cycle 9547, 422 cycles after its squash at the pins in cycle 9125
    [649] ERROR: flush case 0 (fall 0.6 ns after a pclk edge, setup at edge 1, reset 20 ns): generation 3 after the write, expected 2, so 2 flushes

=====================  ===================  ===================
Run                    RTL before           RTL after
=====================  ===================  ===================
``refused_handoff``    FAIL, 5 errors       PASS, 877 checks
``transfer_lookup``    FAIL, 16 errors      PASS, 256 checks
``level_priority``     FAIL, 15 errors      PASS, 716 checks
``squashed_read``      FAIL, 17 errors      PASS, 1,564 checks
``apb_reset_write``    FAIL, 20 errors      PASS, 120 checks
=====================  ===================  ===================

The same verdicts came from the four-state simulator. The counter-clear half
of ``apb_reset_write`` passes on both RTLs, because the single clear of the
repaired RTL falls where the faulty RTL made its second one; only the flush
half tells them apart. The new runs are extra benches of both sign-off
configurations, and B0's configuration now runs ``walk_squash_tb`` too.

Walk interval
-------------

The locked bench's workload run, built with ``WALK_SLOTS`` changed in a copy
of the RTL outside the repository, gave the same figures before and after the
repairs: 41.62 cycles between walks at 4 slots, 13.92 at 12 and 10.44 at 16
(13.87, 13.92 and 13.92 scaled to 12 slots). Hit latency stayed at 6 cycles
and two lookups a cycle.

Layout
------

A0 was laid out from synthesis at eight threads (``make final`` at 231de18).
Synthesis gave 81,627 cells, 447 more than before. The routed design read
+14.0 ps of setup on the router's extraction, and the final report +17.3 ps at
SS and +13.2 ps of hold at FF, with the fill-buffer paths to the write-enable
term at +46.0 ps against their 15 ps extra margin. The worst paths are still
the L2 response pins into the arbiter's next-read registers
(``l2_rsp_valid`` to ``u_l2_arbiter.port_table[13]``, 13 levels), which the
repairs do not touch. The routed step that gives SLVT cells with slack back
to LVT tried 500 swaps and took them all back, since they left setup below its
margin (``vt: took back 500 swaps, which left 14.7 ps of setup slack``), so
SLVT is 19.2% of 105,897 cells (15.1% before), under the 25% limit.

The ECO's patch search (``make eco-patch``) proved a patch in its second
round: 95 cells, 2 of them the flag registers, 3 cells removed (commit
4796965). The ECO stage moved and resized nothing. Its routed repair then
moved 13 and resized 53 of A0's cells, 66 of the 300 allowed; 141 cells were
added in all and 3 removed, and 1,082 signal nets rerouted. The supply straps
on M1 to M7 and the 18 macros are unchanged. The flags sit on chains 4 and 5,
which grow from 1,941 to 1,942 flops.

Sign-off
--------

``signoff run signoff/tlb_stage.toml -j 6 --record`` on A0::

    PASS  mutants      2 of 2 items passed, 3640 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tlb_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/tlb_stage_b0.toml -j 6 --record`` on B0::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tlb_stage_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

B0's goals read ``eco_cells_changed: 66 (at most 300)`` and
``cell_power_mw: 19.05 (at most 20.1)``. At the 1.2 GHz grade (``make
grade-1-2``, ``make b0-grade-1-2``) both read +49.4 ps of setup at SS and
+13.2 ps of hold at FF.

=====================================  ===================  ===================  ===================
Figure                                 A0 before (65dbcbd)  A0 after             B0 after
=====================================  ===================  ===================  ===================
Setup, SS                              +27.6 ps             +17.3 ps             +17.3 ps
Hold, FF                               +13.1 ps             +13.2 ps             +13.2 ps
Standard-cell power, workload at TT    19.11 mW             19.04 mW             19.05 mW
Static IR drop, VDD and VSS            1.15%, 1.44%         1.14%, 1.29%         1.14%, 1.29%
Cell area                              12,144 um2           12,214 um2           12,225 um2
SLVT share of cells                    15.1%                19.2%                19.2%
Utilization placed, target check       61.9%                62.3%                unchanged placement
Clock skew, project clock report       24.2 ps              28.8 ps              29.0 ps
Mutants (all, control)                 27/30, 19/20         27/30, 18/20         27/30, 18/20
=====================================  ===================  ===================  ===================

The routed DEFs have the SHA-256 881ae7715264257024c5... (A0) and the final
DEFs b85ca7fd123d318daed3... (A0) and a0a5cfb392125c9b7f46... (B0).

The project's own checks passed on both: scan shift through all eight chains
(A0 13,597 scan flops, chains of 1,941 x 6, 1,936 and 15; B0 1,942 on chains 4
and 5), four-state reset on RTL and netlist, the clock report, the macro
channels, the floorplan and scan targets and the B0 design-in on A0, and B0's
equivalence with its RTL and its layout comparison with A0.

Mutants: the draw moved with the new code. Survivor 94 in control logic is
``u_registers.prst_early`` stuck at 0. Synthesis folds the term into the start
condition as the synchronizer output itself, so the mutant reaches only the
early clear of the request state, not the gate on a new request. Its one
effect is that a request raised before ``presetn`` fell stays up two
``pclk`` edges longer, and at any ``clk`` that the integration notes allow the
core has taken that request already, so no test at the ports tells it apart.
It stays listed as a survivor. The others are those of the earlier draw
(``staging_state.sv:73``, ``apb_registers.sv:201``, ``staging_bank.sv:78``,
and bit 28 of a counter).

Not done, and open
------------------

* The placed utilization by the target check is 62.3%, over the 62% that the
  1.3 GHz grade states; the check's own tolerance passes it. The repairs
  added 447 synthesized cells.
* The clock report's skew is 28.8 ps (A0) and 29.0 ps (B0), 1.2 and 1.0 ps
  under its 30 ps bound.
* No ``make signoff`` from a clean clone and no release bars were run on these
  layouts. The whole runs were made on the working build.
