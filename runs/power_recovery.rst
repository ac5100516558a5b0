Power recovery for release 1.1
==============================

Cause
-----

Sign-off's power check read 48.3 mW on the workload at TT on the layout of
release 1.0, of which 26.4 mW is the macros' figure, so the standard cells
took 21.9 mW. ``flow/power_groups.py`` sums the check's instance table
(``power/instances.tsv``) by kind of cell and by unit. The run was
``signoff run signoff/tlb_stage.toml --only power`` on a rebuild of commit
7804060, whose routed DEF had the release's SHA-256 (980baaa6...).

============================  =======  =======
Kind                          Cells    mW
============================  =======  =======
Flops                         13,582   13.31
Clock buffers                 874      6.29
Logic and hold buffers        88,841   2.21
Clock gates                   123      0.07
============================  =======  =======

The flops split in two. Those behind the 123 clock gates read under 0.3 uW
each, and those on the free clock about 1.5 uW, almost all of it clock-pin
power. The largest groups on the free clock were these.

==============================  =====  =====
Unit                            Flops  mW
==============================  =====  =====
Update log                      3,066  4.61
Staging state                   1,547  2.34
Lookup checks (both)            1,006  1.50
Walk cache                      715    1.08
==============================  =====  =====

Most of these flops hold their value in most cycles. The staging state's
valid, pending and promoted bits change only on a fill, a promotion, a row
clear or a clear of every row. The log's key registers load only for the next
free chunk, its two record entries only when they take or pass on a record,
and the walk cache's capture register only in the cycle after a read. The
lookup checks' stage registers load in every cycle, also when their stage is
empty, so gating them would change what they hold, and they were left alone.

Attempts
--------

Trials 1 to 4 started from commit 7804060 and trial 5 from the RTL of that
commit with commits ebb0865 and ce66347, and each ran the whole flow. Power is
sign-off's, less the macros' 26.4 mW. Skew is the project's clock report on
the final layout, against 30 ps.

=====  ===========================================  =======  ===========  ===========  ==========  =======
Trial  Clock gates added                            Cells    Leaf         Routed       Final       Skew
                                                    power    buffers      setup        setup
=====  ===========================================  =======  ===========  ===========  ==========  =======
1.0    none (123 in the RTL)                        21.9 mW  733          +22.2 ps     +22.5 ps    23.7 ps
1      785 inferred by synthesis (8 bits or more)   14.5 mW  1,820        -25.6 ps     -21.7 ps    40.8 ps
       and 16 on the staging state
2      16 staging state, 32 log key (one a chunk),  13.7 mW  1,110        -44.8 ps     -30.4 ps    34.5 ps
       2 log record, 1 walk cache capture
3      as 2, with 8 log key gates (four chunks)     n/a      992          -29.4 ps     -23.0 ps    26.3 ps
4      16 staging state, 2 log record, 1 capture    18.4 mW  1,000        +21.5 ps     +28.2 ps    29.3 ps
5      84 inferred by synthesis (64 bits or more),  16.9 mW  1,346        +23.1 ps     +32.3 ps    28.5 ps
       RTL as frozen
=====  ===========================================  =======  ===========  ===========  ==========  =======

Trial 1 added synthesis's own clock gating to the staging state's RTL gates.
It put one ICGx1 on every enabled set of eight bits or more, so the tree builder
hung most leaves behind a gate of their own and the tree grew from 733 to
1,820 leaf buffers and from 241 to 258 ps of insertion to 290 to 341 ps. With
larger gates (16 bits or more, at most 128 behind a gate) synthesis's own
estimate missed the clock by 266 ps and gave up on the period (FLOW-042), so
that form was not laid out.

In trials 1 to 3 the worst path ran from the ROB tag of a lookup port through
the squash compare into the increment of the squash-drop counter, 19 to 25
levels, with the counter's gated branch 25 to 45 ps before the tree's mean.
Release 1.0 met that path by 22.9 ps. Each added set of gated branches moved
the tree (34 to 41 ps of skew in trials 1 and 2), and the 32 or 8 log key gates
cost that path its margin. Trial 4 keeps the log keys on the free clock. Its
tree (250 to 277 ps at the tree stage, 26.0 ps) and its routed slack are
those of release 1.0. Its power figures are those of its layout with the SLVT
step (commit 24733bb), which passed every check of a whole sign-off run but
the mutant runs. Those caught 25 of the 30 mutants drawn over its RTL, against
27 in release 1.0: the draw follows the text of the RTL, and the staging
state's new form moved it. Two of the five survivors were new, a compare in
``walk_slot`` (rtl/walk_slot.sv, line 427, in an unchanged file) and entry 16
of each group of 32 staging entries set valid by a reset or a clear of every
row. The bench is locked for this release, so neither could get a test.

Trial 5 leaves the RTL as frozen at release 1.0 and lets synthesis gate only
sets of 64 bits or more that share an enable (commit ebb0865), 84 gates for
3,147 bits. The log's key registers get 64 of them, two a chunk, since
synthesis halves sets whose enable lies on a critical path. The record
entries, the fill word, the walk cache's capture, the lookup port queues and
the walk engine's finished-walk registers get the other 20. The staging
state, which has no enable in the RTL, stays on the free clock (2.3 mW). Its
tree has 1,346 leaf buffers, 285 to 308 ps of insertion at the tree stage
(22.6 ps), and 28.5 ps of skew on the final layout. The port-to-counter path
of trials 1 to 3 met setup by 25.3 ps after routing, from
``lookup0_req_rob_tag[1]`` to ``u_registers.g_counter[9]``. The gates tie their
test enable low, so the scan stage connects it to ``scan_en`` (commit
ce66347); the shift run passes through all eight chains.

Trial 5 was kept, and its figures in the table are those of its layout with
the SLVT step. Sign-off's mutant run on its RTL (``--only mutants``)
catches 27 of 30 and 19 of 20, as in release 1.0, and every run of the locked
bench passes.

SLVT cells
----------

Synthesis leaves more SLVT cells than release 1.0 had (15.0% in trial 4,
15.3% in trial 5, against 14.1%), and over 5,000 of them have 100 ps of setup
slack or more. Commit 24733bb gives SLVT cells with at least 100 ps back to
LVT after the routed setup repair, in batches of 500 that are taken back if
setup falls under the 20 ps margin, down to 13.0%. LVT and SLVT cells share
footprint and pins, so the routed wires stay. In trial 5 it swapped 2,338 of
15,661 SLVT cells, and the routed setup slack stayed at +23.1 ps.

Result
------

A0 is trial 5 with the SLVT step, built at eight threads on commit ce66347.
Power is from sign-off's power check on that layout
(``signoff run signoff/tlb_stage.toml --only power``), summed by
``flow/power_groups.py`` on its instance table.

============================  =================  =================  =================
Kind                          1.0 (7804060)      trial 4 (24733bb)  1.1 A0 (ce66347)
============================  =================  =================  =================
Flops                         13.31 mW           10.27 mW           9.02 mW
Clock buffers                 6.29 mW (874)      5.93 mW (1,223)    5.70 mW (1,641)
Logic and hold buffers        2.21 mW            2.09 mW            2.09 mW
Clock gates                   0.07 mW (123)      0.08 mW (142)      0.13 mW (207)
Standard cells                21.9 mW            18.4 mW            16.9 mW
============================  =================  =================  =================

The update log fell from 4.61 to 1.15 mW, since 2,305 of its 3,066 flops now
rest in most cycles, and the walk cache from 1.08 to 0.59 mW. The staging
state keeps its 2.32 mW and the lookup checks their 1.48 mW. The reduction is
22.6%, against the 15% asked for, with 1.7 mW to spare.

Sign-off's own groups, from its report of the same runs:

============================  ==========  ==========  ==========
Figure                        1.0 A0      trial 4     1.1 A0
============================  ==========  ==========  ==========
``sequential_power_mw``       13.31       10.27       9.02
``clock_power_mw``            6.36        6.01        5.83
``combinational_power_mw``    2.21        2.09        2.09
``leakage_power_mw``          0.20        0.19        0.18
``power_mw``                  48.31       44.80       43.37
``power_mw`` less macros      21.88       18.37       16.94
============================  ==========  ==========  ==========

B0 on the new A0 read 16.95 mW of standard-cell power (43.38 mW in all) in
its whole sign-off run, and its standard-cell area is 11,974.2 um2. The goal
on ``power_mw - macro_power_mw`` (at most 18.6 mW) passed in both revisions.

In A0's second whole sign-off run, setup slack at the slow corner is
+32.3 ps and hold at the fast corner +11.1 ps (1.0: +22.5 and +12.4 ps). The
project's clock report reads 28.5 ps of skew against 30 ps (1.0: 23.7 ps).
SLVT cells are 13.0% of the final netlist (1.0: 14.0%). Standard-cell area
fell from 12,101.7 to 11,951.6 um2 (1.2%), since a gate takes the place of
the enable multiplexers of its registers. The 18 macros stand at the places
of 1.0 (the same coordinates and orientations in both routed DEFs).

What failed and what was not checked
------------------------------------

* Trial 4's RTL gates moved the mutant draw, and the locked bench caught 25
  of 30 of that draw, so trial 4 was not kept. Its survivors in
  ``walk_slot`` and ``staging_state`` are weaknesses of the bench that a
  later bench change can answer; the draw of release 1.0's RTL does not
  select them.
* The staging state (2.3 mW) and the lookup checks' stage registers (1.5 mW)
  stay on the free clock. The staging state has no enable in the RTL, and
  gating it needs an RTL change.
* Trial 3 was not run through sign-off's power check, so the table
  says n/a there.
