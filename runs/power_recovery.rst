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

Each trial started from commit 7804060 and ran the whole flow. Power is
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
4      16 staging state, 2 log record, 1 capture    n/a      1,000        +21.5 ps     +28.2 ps    n/a
=====  ===========================================  =======  ===========  ===========  ==========  =======

Trial 1 is synthesis's own clock gating, which leaves the RTL as frozen. It
put one ICGx1 on every enabled set of eight bits or more, so the tree builder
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
those of release 1.0, and it was kept.

The key registers stay the largest ungated group (2,176 flops, about 3 mW).
Gating them needs a tree that balances the gated branches of the log against
the tracker's, which these trials did not reach.

SLVT cells
----------

The new synthesis left 15.0% SLVT cells (15,922 of 106,280) against release
1.0's 14.1%. Over 5,000 of them had 100 ps of setup slack or more. Commit
24733bb gives SLVT cells with at least 100 ps back to LVT after the routed
setup repair, in batches of 500 that are taken back if setup falls under the
20 ps margin, down to 13.0%. LVT and SLVT cells share footprint and pins, so
the routed wires stay. On the layout it swapped 2,106 cells, and the routed
setup slack stayed at +23.6 ps.

Result
------

A0 is trial 4 with the SLVT step, built at eight threads on commit 24733bb.
Its routed figures equal trial 4's, which ran at six. Power is from the whole
sign-off run of that layout, by ``flow/power_groups.py`` on its instance
table.

============================  =================  =================
Kind                          1.0 (7804060)      1.1 A0 (24733bb)
============================  =================  =================
Flops                         13.31 mW           10.27 mW
Clock buffers                 6.29 mW (874)      5.93 mW (1,223)
Logic and hold buffers        2.21 mW            2.09 mW
Clock gates                   0.07 mW (123)      0.08 mW (142)
Standard cells                21.9 mW            18.4 mW
============================  =================  =================

The staging state fell from 2.34 to under 0.1 mW and the walk cache from
1.08 to 0.59 mW. The update log still takes 4.39 mW, 4.61 before: its first
record entry loads in every cycle in which the queue is empty, so only the
second (133 flops) rests, and its 2,176 key flops stay on the free clock. The
reduction is 16%, against the 15% asked for, with 0.2 mW to spare.

Sign-off's own groups, from its report of the same runs:

============================  ==========  ==========
Figure                        1.0 A0      1.1 A0
============================  ==========  ==========
``sequential_power_mw``       13.31       10.27
``clock_power_mw``            6.36        6.01
``combinational_power_mw``    2.21        2.09
``leakage_power_mw``          0.20        0.19
``power_mw``                  48.31       44.80
``power_mw`` less macros      21.88       18.37
============================  ==========  ==========

B0 on the new A0 read 18.39 mW (44.81 mW in all) in its run of the power
check. The goal on ``power_mw - macro_power_mw`` (at most 18.6 mW) passed in
both. Standard-cell area grew from 12,101.7 to 12,287.6 um2 (1.5%) in A0 and
to 12,307.7 um2 in B0.

Setup slack at the slow corner is +28.3 ps and hold at the fast corner
+11.9 ps in sign-off's slack check (1.0: +22.5 and +12.4 ps). The clock report
reads 29.3 ps of skew against 30 ps (1.0: 23.7 ps). SLVT cells are 13.0%
(1.0: 14.0% in A0). The 18 macros stand at the places of 1.0 (the same
coordinates and orientations in both routed DEFs).

What failed and what was not checked
------------------------------------

* The mutant runs caught 25 of the 30 mutants drawn over the RTL of 1.1,
  against 27 in 1.0. The draw depends on the RTL, and the staging state's
  new form moved it. The bench is locked for this release, so no test was
  added, and ``signoff/pending`` lists the miss.
* The key registers of the log and the lookup checks' stage registers (about
  4.5 mW together) stay on the free clock.
* The skew margin is 0.7 ps.
