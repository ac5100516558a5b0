Third whole sign-off run of A0
==============================

This whole run of ``signoff run signoff/tlb_stage.toml --record`` judged the
layout of commit 1a721c9, which straps M5 every 5.4 um, with the bench of
commit 0d3b34a. It took 62 minutes at six jobs and ended ``SIGNOFF PASS`` with
28 checks passed. ``runs/signoff.csv`` holds the 19 figures that this run wrote
with ``--record``.

===========  ======  ==========================================================
Check        Result  Figures
===========  ======  ==========================================================
slack        pass    setup +16.3 ps (func, SS), hold +11.9 ps (func, FF), shift setup +167.2 ps
clocks       pass    port registers within 8.2 ps of the mean arrival, clock slew 31.2 ps
ir           pass    VDD 1.07% at the clock root, VSS 0.96%
power        pass    48.3 mW on the workload at TT, of which 26.4 mW in the macros
routing      pass    0 opens, 0 shorts, 0 rule violations
drc          pass    0 markers outside the 13 rules that stock blocks break
lvs          pass    SRAMs as black boxes (no layout in the kit)
bench        pass    16 of 16 items
coverage     pass    lines 99.5%, branches 98.9%
mutants      pass    27 of 30 caught, and 19 of 20 in control logic
gatesim      pass    24 of 24 items
goals        pass    2.0 lookups a cycle, 6-cycle hits, 13.87 cycles a walk at 12 slots,
                     die 24,990 um2, aspect 2.0
===========  ======  ==========================================================

Lines from the report::

    PASS  ir           2 of 2 items passed, 2205 s
    PASS  mutants      2 of 2 items passed, 2746 s
    SIGNOFF PASS tlb_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The survivors are those listed in the record of the second run, less the one
in port 1's squash compare, which the bench of 0d3b34a kills.

The project's own checks on the same layout (``make checks``, ``make
flow-check``, ``make check-targets`` and ``make equivalence``) passed but for
the clock report, which read 30.2 ps of skew on ``clk`` against the 30 ps that
the tree is built for. The flops alone spread 29.6 ps and the SRAM clock pins
22.3 ps. That check stands in ``signoff/pending``, so A0 is not signed off by
the project's rule that the sign-off and its own scripts pass together.

The DRC deck ran on the windows that sign-off draws, and power and IR drop
rest on the specification's macro figures and the typical-only SRAM views, so
they are estimates.
