Revision B0 on the A0 closure database
======================================

Revision B0 was made by the ECO on the routed A0 database of the closure run
(commit f9d3bd8, ``build/flow/5_route.odb`` of that run, copied before the flow
moved on), with the RTL patch of commit a4fa718 and the bench patch of commit
ca3dbb5 applied to a copy. The scripts are those of commit ffbf299. You repeat
the run with ``make eco ECO_START=<A0 routed database>`` and
``make b0-final b0-views``; with no ``ECO_START`` the ECO starts from
``build/flow/5_route.odb``.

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
cells added (2 flops, 133 gates)              135
A0 pins moved to new nets                     25
A0 cells left without loads and removed       46
nets proved equal by the solver               301
candidates refuted by the solver              91
rounds of the proof against the B0 netlist    2
============================================  =========

Layout
------

The new cells stand at the middle of the cells that they connect. Those whose
logic lies within 10 um of the B0 room between the staging rows are kept in
it and join the fill buffer's group: 107 of them, the flags and their compare
among them. The gates of the generation check stand at that check's driver.
The others (response, counter and ID logic) stand beside the units they
serve. Every A0 cell was locked while the new cells were legalized.

The copied gates are the weakest sizes that synthesis gave them for its own
placement, and the first try, with no sizing, missed setup by 432 ps: the
fault counter's path from the fill buffer through the lookup check gained five
weak gates and a long wire to the register block. The ECO stage now sizes and
buffers the new logic on estimated wires with every A0 cell and every
untouched net held, and then runs A0's routed repair, hold, setup and hold,
one corner a session. The new flops hang on the leaf ``clkbuf_leaf_138_clk``,
which had 22 sinks, and join scan chain 4 ahead of
``u_fill_buffer.g_entry[1].vpn_q[8]``. Incremental global routing and detailed
routing took the 369 touched nets with no router violation.

Before and after
----------------

Setup is at the slow corner, hold at the fast one, both from the final report,
which extracts and times as sign-off does. Sign-off's own slack check read the
same (+21.7 ps setup, +13.7 ps hold).

=====================================  =================  =================
Figure                                 A0 (f9d3bd8)       B0
=====================================  =================  =================
standard cells, taps and fill aside    103,630            103,814
cell area, taps and fill aside         12,080.6 um2       12,095.2 um2
cells added                                               230
cells removed                                             46
A0 cells moved                                            4
A0 cells resized                                          14
nets rerouted (sign-off's figure)                         647
setup, func                            +22.9 ps           +21.7 ps
hold, func                             +12.8 ps           +13.7 ps
setup, shift                           +132.4 ps          +132.2 ps
hold, shift                            +12.8 ps           +13.7 ps
router violations after fill           0                  0
scan chain 4                           1,938 flops        1,940 flops
scan flops on all chains               13,575             13,577
=====================================  =================  =================

Checks
------

=========================================================  ======================================
Check                                                      Result
=========================================================  ======================================
proof of the patched netlist against synthesized B0        equivalent, register by register
``make b0-equivalence`` (A0's method, scan held off)       equivalent, 21 s
sign-off ``--only lock,design,structure,equiv,rtl,slack``  all pass; rtl (against the patched
                                                           RTL) 6 of 6 items in 406 s
sign-off ``--only frozen,goals``                           frozen pass (10 of 10), cells moved
                                                           plus resized 18 of at most 300
``make b0-compare``                                        supply wiring on M1 to M7 and the 18
                                                           macros unchanged, 18 cells changed
``make b0-scan-shift``                                     every chain shifts
=========================================================  ======================================

The layout comparison was seen to fail three times: on a copy of the B0 DEF with
one staging macro moved by 1 um (the macro and its places printed, exit 1),
on a copy with one M5 strap cut out (the lost shape printed, exit 1), and with
``--max-changed 10`` on the real B0 DEF (24 cells over 10, exit 1), all three
on the layout of commit cda1cb5.

Sign-off's goals check ran with only the frozen figures, so the bench and
outline goals read as not measured there. The bench, coverage, gate-level
simulation, crossings and every layout and deck check have not been run on B0
yet.

Run times
---------

On 4 threads, from B0's synthesis to the proved netlist: synthesis 23 s, the
start's netlist and DEF under half a minute, the netlist patch 15 minutes (two
rounds of about 7.5 minutes, each with a proof of about 10 s), the ECO stage
17 s, the three repair sessions 45 s, fill and the final checks 10 s, and the
equivalence about half a minute. ``make eco`` took 16.5 minutes with synthesis
already done, so a clean run takes about 17 minutes on top of A0's flow. The
same patch took 22 minutes while sign-off ran beside it. The final reports,
GDS and pictures (``make b0-final``) take about 10 minutes more, and the views
half a minute.

Open points
-----------

* The patch is 135 cells and the layout 230, against about 60 gates in the
  plan. The flags' VMID compare takes synthesis's mapping of its own, with 34
  of the smallest inverters, and the fault and retry counters and the response
  status are copied from B0 where A0 has no net of the same old value.
* The netlist patch takes most of the ECO's time, above all the proofs of the
  moves with about 2,500 endpoints downstream. The second round is needed only
  for the ID value, which random patterns do not reach.
* This run started from the closure database of f9d3bd8. Commit 1a721c9 has
  since changed A0's supply grid, so the ECO must be run again on A0's next
  routed database.
