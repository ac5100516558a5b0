Release run of B0
=================

This run of ``signoff run signoff/tlb_stage_b0.toml --release`` judged the same
B0 build as the whole run (``make eco b0-views`` on commit 1beadba, from A0's
routed database of 1669da9), from a clean worktree of commit ff876f1, which
holds B0's recorded figures. It took 58 minutes at six jobs and ended
``SIGNOFF PASS`` as a release, with 30 checks passed and nothing pending. The
record check compared the run's 22 main figures with ``runs/signoff.csv`` and
all lay within 2%; the figures equal the whole run's.

===========  ======  ==========================================================
Check        Result  Figures
===========  ======  ==========================================================
frozen       pass    ports, pins, pin order, outline, clock tree, M8, M9, V7 and V8
                     unchanged against A0's routed DEF; 289 cells added, 52 removed,
                     31 moved, 30 resized, 1,143 nets rerouted
goals        pass    cells moved plus resized 61 (at most 300), and A0's goals
slack        pass    setup +23.1 ps (func, SS), hold +12.8 ps (func, FF), shift setup +172.1 ps
clocks       pass    clock skew 26.3 ps, port skew 13.1 ps, clock slew 30.5 ps at TT
ir           pass    VDD 1.40%, VSS 1.08%
drc          pass    0 markers outside the rules that stock blocks break
coverage     pass    lines 99.5%, branches 98.8%
record       pass    22 of 22 figures within 2% of the record
===========  ======  ==========================================================

Lines from the report::

    PASS  frozen       10 of 10 items passed, 367 s
    PASS  slack        42 of 42 items passed, 1149 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tlb_stage_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every other check (bench, gate-level simulation, mutants, equivalence and rtl
against the patched RTL, crossings, routing, LVS, power, constraints) passed
as in the whole run. Between 1beadba and ff876f1 only records changed, so the
B0 build that both runs judged is the one that ff876f1 makes.
