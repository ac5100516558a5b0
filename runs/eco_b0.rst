Revision B0 on the A0 database
==============================

Release 1.1
-----------

For release 1.1 the ECO was made again on A0's routed database of commit
ce66347, whose netlist has synthesis's clock gates and the RTL of release
1.0. ``make eco-patch`` searched a new netlist patch in three rounds. Round 1
missed bit 4 of the ID value and round 2 bit 28 of the fault counter; the
third was proved register by register against the synthesized B0 netlist
(80,888 cells). The patch, committed in ``eco/patch/``, adds 194 cells with
the two flag registers, moves 60 pins and removes 106 cells. ``make
b0-final`` applied it, proved it again, and ran the ECO stage and the three
routed repair sessions at eight threads.

The first search stopped with a combinational loop. A move whose proof failed
was taken back pin by pin from the patch's list of moves, which leaves out
the pins of cells that earlier moves had added, so a loop through such a cell
stayed (9c1c21d).

The ECO stage added 296 cells, 103 of them in the B0 room, and moved or
resized none of A0's. After routing, setup missed by 125.4 ps at SS on 30
endpoints. The worst path ran from the fill buffer's ROB tag through the
squash compare and the response status into the patch's copy of the fault
counter's increment, whose carry the patch copies bit by bit from the
synthesized B0 netlist, to ``u_registers.g_counter[4].count[31]``. The
counter's gated clock arrived at 262 ps against the fill buffer's 307 ps, so
45 ps of the miss came from the frozen clock tree. The slow-corner repair
session stopped at once, since with its default rounds a miss that far from
the target is not worth new wires (``-136 ps``, router's extraction). The
ECO's repair sessions now take their own router settings
(``tools/eco_hooks.tcl``), which repair for any gain and hold every clock net
and its driver, so that no register's clock moves. The slow session then
reached -0.8 ps in its first round and +21.5 ps in its second, by 21 buffers
and 14 resized cells, and the final report read +28.7 ps (7780e05, 6d80de3).

=====================================  ===================  ===================  ===================
Figure                                 1.0 (on 1669da9)     trial 4 (24733bb)    1.1 (on ce66347)
=====================================  ===================  ===================  ===================
Patch cells (flag registers)           138 (2)              220 (2)              194 (2)
Cells added by the ECO                 289                  331                  333
A0 cells removed, moved, resized       52, 31, 30           122, 0, 0            106, 72, 54
Setup slack, SS (sign-off)             +23.1 ps             -90.7 ps             +28.7 ps
Hold slack, FF (sign-off)              +12.8 ps             +11.4 ps             +10.9 ps
Standard-cell power (sign-off)         21.9 mW              18.4 mW              16.95 mW
Supply straps M1 to M7, macros         unchanged            unchanged            unchanged
Equivalence with the patched RTL       passes               passes               passes
=====================================  ===================  ===================  ===================

Of A0's cells, 16 were both moved and resized, so 110 cells changed in all,
against the bound of 300. The routed DEF (``5_route.def``) has the SHA-256
77333bd5083124d6... B0's whole sign-off run of release 1.1 passed every check
(`record <signoff_b1_whole_run.rst>`_).

Release 1.0
-----------

Revision B0 was made by the ECO on the routed A0 database of commit 1669da9
(``build/flow/5_route.odb`` of ``make final`` at 8 threads), with the RTL and
bench patches of ``eco/`` applied to a copy, by ``make eco b0-views`` at 8
threads on commit 1beadba while A0's release run of sign-off ran beside it.
The netlist patch of that run is committed in ``eco/patch/``. ``make eco
b0-views`` applies it to A0's routed netlist, proves the result against the
synthesized B0 netlist again, and runs the ECO stage; on commit f1b9571 this
gave a routed B0 database identical to the signed-off one (the same SHA-256
for ``5_route.odb`` and ``5_route.def``), in under three minutes to the routed
database. ``make eco-patch`` searches a new patch, which is needed only when
A0's routed database or the patched RTL changes; ``ECO_START`` names another A0
routed database. An earlier run of the same scripts on the closure database
of f9d3bd8, before the denser M5 straps and the tighter clock tree, gave 230
cells added, 4 A0 cells moved and 14 resized, setup +21.7 ps and hold
+13.7 ps.

Netlist patch
-------------

Synthesis of the patched RTL, with A0's settings, gave 84,181 cells. Against
the routed A0 netlist, 166 endpoints differ: the two new flags, the staging
write terms, the fill buffer's entries, the lookup responses, the event
counters of the register block and the ID register. The patch keeps every A0
net that the solver proves to carry the value of a net of the B0 netlist, and
copies B0 gates only where none does.

Two moves carry most of the change. The net of each entry's generation check
now passes a gate that joins it with that entry's flag, so every load of the
check sees the flag as the RTL's ``entry_void`` does. The other moves take the B0 logic of the response status
(a flagged entry that faulted answers retry), of the fault and retry counters
and of the ID value. Each move was proved on every endpoint downstream that
random patterns found equal; the flags' next-state logic is B0's, as
synthesized. The first round missed the ID value's bit 4, which random
patterns never select. The proof of the patched netlist against the
synthesized B0 netlist, register by register, found it, and the second round
took that difference's input values among its patterns.

============================================  =========
Patch                                         Count
============================================  =========
endpoints that differ from A0                 166
cells added (2 flops, 136 gates)              138
A0 pins moved to new nets                     31
A0 cells left without loads and removed       52
nets proved equal by the solver               313
candidates refuted by the solver              64
rounds of the proof against the B0 netlist    2
============================================  =========

Layout
------

The new cells stand at the middle of the cells that they connect. Those whose
logic lies within 10 um of the B0 room between the staging rows are kept in
it and join the fill buffer's group: 127 of them, the flags and their compare
among them. The gates of the generation check stand at that check's driver.
The others (response, counter and ID logic) stand beside the units they
serve. Every A0 cell was locked while the new cells were legalized.

The copied gates are the weakest sizes that synthesis gave them for its own
placement, and the first try, with no sizing, missed setup by 432 ps: the
fault counter's path from the fill buffer through the lookup check gained five
weak gates and a long wire to the register block. The ECO stage now sizes and
buffers the new logic on estimated wires with every A0 cell and every
untouched net held, and then runs A0's routed repair, hold, setup and hold,
one corner a session. The new flops hang on the leaf ``clkbuf_leaf_244_clk``,
which had 22 sinks, 16.9 and 14.2 um away, and join scan chain 4 ahead of
``u_fill_buffer.g_entry[1].vpn_q[8]``. Incremental global routing and detailed
routing took the 457 touched nets with no router violation. New cells were
legalized at most 47.1 um from where they were aimed.

Before and after
----------------

Setup is at the slow corner, hold at the fast one, both from the final report,
which extracts and times as sign-off does. Moved and resized cells, and nets
rerouted, are the layout comparison's (``make b0-compare``) against the start.

=====================================  =================  =================
Figure                                 A0 (1669da9)       B0
=====================================  =================  =================
standard cells, taps and fill aside    103,420            103,657
cell area, taps and fill aside         12,101.7 um2       12,120.8 um2
cells added                                               289
cells removed                                             52
A0 cells moved                                            31
A0 cells resized                                          30
signal nets rerouted or new                               1,091
setup, func                            +22.5 ps           +23.1 ps
hold, func                             +12.4 ps           +12.8 ps
setup, shift                           +172.4 ps          +172.1 ps
hold, shift                            +12.4 ps           +12.8 ps
clock skew of ``clk`` (clock report)   23.7 ps            23.8 ps
router violations after fill           0                  0
DRC markers (sign-off's deck)          0                  0
scan chain 4                           1,938 flops        1,940 flops
scan flops on all chains               13,575             13,577
=====================================  =================  =================

The ECO stage's own count (282 cells added, none of A0's moved or resized)
is taken before the routed repair, which sizes and moves cells in A0's way;
the comparison counts after it. Cells counted here come from the final DEFs,
without taps, fill and macros.

Checks
------

=========================================================  ======================================
Check                                                      Result
=========================================================  ======================================
proof of the patched netlist against synthesized B0        equivalent, register by register
``make b0-equivalence`` (A0's method, scan held off)       equivalent, 29 s
``make b0-compare``                                        supply wiring on M1 to M7 and the 18
                                                           macros unchanged, 61 cells moved or
                                                           resized of at most 300
``make b0-checks``                                         scan shift through every chain,
                                                           four-state reset on the patched RTL
                                                           and B0's netlist, clock skew 23.8 ps
                                                           of 30: all pass. Macro channels
                                                           were added later (below).
=========================================================  ======================================

The layout comparison was seen to fail three times: on a copy of the B0 DEF with
one staging macro moved by 1 um (the macro and its places printed, exit 1),
on a copy with one M5 strap cut out (the lost shape printed, exit 1), and with
``--max-changed 10`` on the real B0 DEF (24 cells over 10, exit 1), all three
on the layout of commit cda1cb5.

Sign-off's whole run of B0 is in `the record of B0's whole run
<signoff_b0_whole_run.rst>`_, with its frozen and goals checks (61 cells moved
or resized by its count too, 1,143 nets rerouted) and its slack check, which
read the final report's figures. A0's DRC figure is its release run's.

Run times
---------

On 8 threads, with A0's release run of sign-off taking six cores beside it,
``make eco b0-views`` took 40 minutes: the netlist patch two rounds of 10.5 and
15 minutes, the ECO stage 22 s, the three repair sessions 47 s, fill 4 s, and
the final reports, GDS, picture and views the rest. The equivalence of the
final netlist took half a minute.

Macro channels on B0
--------------------

The macro channel check first ran on B0 when it joined ``make b0-checks``, on a
B0 rebuilt by ``make eco`` from the scripts of commit 7804060 at 4 threads.
That ECO gave the release's counts (289 cells added, 52 removed, 31 moved, 30
resized, 1,091 nets rerouted or new). The check reads the router's report of
the ECO stage's detailed route, ``7_1_route_drc.rpt``, which holds no marker,
as A0's reads the route stage's.

It failed on its first run:

.. code-block:: text

   macro: channel g_bank\[3\].u_bank.u_low.u_macro | g_bank\[1\].u_bank.u_low.u_macro      16.7 um x   21.6 um  overflow 3
   macro: global-route overflow: 3 in the macro channels (bound 0), 14 in all  FAIL

The router's own summary of that route gave no congestion on any layer, and
warned that the route stored no congestion markers, so the report held 14 old
ones. B0's database carries 14 congestion markers from its first routed repair
(hold, at the fast corner), each a gcell one track over, 12 of them at x 171
to 196 um and y 49 to 66 um, and two at x 25 um. A0's database carries none. The
repair's own detailed routing then left no violation, and the final stage's
check of the router finds none either. The check now drops the markers of an
earlier global route before its own, and passes.

==============================================  ============  ============
Figure                                          Before        After
==============================================  ============  ============
overflow in the macro channels                  3             0
overflow in all                                 14            0
SRAM pins reached, of 2,118 connected           2,118         2,118
router markers within 1 um of an SRAM pin       0             0
==============================================  ============  ============

The spoiled inputs that the check was then seen to fail on are listed in
*Project checks*. The 14 gcells of the repair's global route are not a figure
of the target, which the check measures on a fresh route of the final
placement, but they show where B0's routing is tightest.

Open points
-----------

* The patch is 138 cells and the layout adds 289, against about 60 gates in
  the plan. The flags' VMID compare takes synthesis's mapping of its own, with
  many of the smallest inverters, and the fault and retry counters and the
  response status are copied from B0 where A0 has no net of the same old
  value. The rest of the added cells are buffers and sizing of the new logic.
* The patch search takes most of the ECO's time, above all the proofs of the
  moves with about 2,500 endpoints downstream. The second round is needed only
  for the ID value's bit 4, which random patterns do not reach.
* Two searches on the same inputs gave different patches: 127 and 138 cells in
  their first round, and 138 cells with 52 A0 cells removed against 129 with 46 at
  the end (the second from a clean clone of 5eed79a, which then moved 37 and
  resized 39 of A0's cells). Both were proved equivalent; the cause was not
  traced. The committed patch makes B0's build repeatable.
