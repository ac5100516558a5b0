Release run of A0
=================

This run of ``signoff run signoff/tlb_stage.toml --release`` judged the layout
of commit 1669da9, built by ``make final views`` at 8 threads, whose clock tree
the builder builds to a 20 ps limit. The RTL and bench are those of the third
whole run. It took 59 minutes at six jobs and ended ``SIGNOFF PASS`` as a
release, with 29 checks passed and nothing pending. The record check compared
the run's 21 main figures with ``runs/signoff.csv`` as the third whole run had
written it, and all lay within 2%.

===========  ======  ==========================================================
Check        Result  Figures
===========  ======  ==========================================================
slack        pass    setup +22.5 ps (func, SS), hold +12.4 ps (func, FF), shift setup +172.4 ps
clocks       pass    clock skew 26.2 ps, port registers within 8.5 ps of the mean arrival,
                     clock slew 30.4 ps at TT (at most 60)
ir           pass    VDD 1.40% at a clock buffer of the tree, VSS 1.08%
power        pass    48.3 mW on the workload at TT, of which 26.4 mW in the macros
routing      pass    0 opens, 0 shorts, 0 rule violations, 796,306 um of signal wire
drc          pass    0 markers outside the 14 rules that stock blocks break
lvs          pass    SRAMs as black boxes (no layout in the kit)
bench        pass    16 of 16 items
coverage     pass    lines 99.5%, branches 98.9%
mutants      pass    27 of 30 caught, and 19 of 20 in control logic
gatesim      pass    24 of 24 items
goals        pass    2.0 lookups a cycle, 6-cycle hits, 13.87 cycles a walk at 12 slots,
                     die 24,990 um2, aspect 2.0
record       pass    21 of 21 figures within 2% of the record
===========  ======  ==========================================================

Lines from the report::

    PASS  slack        42 of 42 items passed, 643 s
    PASS  ir           2 of 2 items passed, 1818 s
    PASS  drc          3 of 3 items passed, 2346 s
    PASS  clocks       16 of 16 items passed, 3178 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tlb_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The survivors of the mutant runs are the four listed in the record of the
second whole run, with their reasons.

The project's own checks on the same layout (``make checks``, ``make
flow-check`` and ``make check-targets``) all passed: the clock report read
23.7 ps of skew on ``clk`` against 30 ps, the design-in check found room for B0
in the fill-buffer region (850.5 um2 under the density limit, at most 26.9% of
the tracks used) and on its clock leaf (40.4 ps of slew with the two B0 flops),
and every scan chain shifted. ``make equivalence`` proved the final netlist
equivalent to the RTL, with scan held off, in 27 s.

The clock check's 26.2 ps and the clock report's 23.7 ps differ in what they
count: sign-off's skew includes the timing derates, the project's report takes
them off and reads the slow corner's nominal arrivals.

The DRC deck ran on the windows that sign-off draws, and power and IR drop
rest on the specification's macro figures and the typical-only SRAM views, so
they are estimates.
