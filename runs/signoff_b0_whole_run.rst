Whole sign-off run of B0
========================

This whole run of ``signoff run signoff/tlb_stage_b0.toml --record`` judged B0
as ``make eco b0-views`` built it on commit 1beadba, from A0's routed database
of commit 1669da9, with the patched RTL and bench in ``build/b0``. It took 59
minutes at six jobs and ended ``SIGNOFF PASS`` with 29 checks passed.
``runs/signoff.csv`` holds, under ``tlb_stage_b0``, the 20 figures that it
wrote with ``--record``.

===========  ======  ==========================================================
Check        Result  Figures
===========  ======  ==========================================================
frozen       pass    ports, pins, pin order, outline, clock tree, M8, M9, V7 and V8
                     unchanged against A0's routed DEF; 289 cells added, 52 removed,
                     31 moved, 30 resized, 1,143 nets rerouted
goals        pass    cells moved plus resized 61 (at most 300), and A0's goals
equiv        pass    final netlist equal to B0's synthesized one, scan held off
rtl          pass    final netlist equal to the patched RTL
slack        pass    setup +23.1 ps (func, SS), hold +12.8 ps (func, FF), shift setup +172.1 ps
clocks       pass    clock skew 26.3 ps, port registers within 8.6 ps of the mean arrival,
                     clock slew 30.5 ps at TT (at most 60)
ir           pass    VDD 1.40%, VSS 1.08%
power        pass    48.3 mW on the workload at TT, of which 26.4 mW in the macros
routing      pass    0 opens, 0 shorts, 0 rule violations, 800,735 um of signal wire
drc          pass    0 markers outside the rules that stock blocks break
lvs          pass    SRAMs as black boxes (no layout in the kit)
bench        pass    16 of 16 items, on the patched RTL and bench
coverage     pass    lines 99.5%, branches 98.8%, on the patched RTL
mutants      pass    27 of 30 caught, and 19 of 20 in control logic
gatesim      pass    24 of 24 items, on B0's synthesized and final netlists
===========  ======  ==========================================================

Lines from the report::

    PASS  frozen       10 of 10 items passed, 337 s
    PASS  slack        42 of 42 items passed, 959 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS tlb_stage_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant runs drew the same 30 and 20 mutants as A0's and left the same four
survivors, listed with their reasons in the record of A0's second whole run.
None of the drawn mutants lies in B0's new flag logic, so the mutant figures
say nothing of how well the bench guards that logic; ``+test=erratum_a0`` with
the B0 bench patch is the run that exercises it.

The project's own checks on the same build (``make b0-checks``: scan shift,
four-state reset, clock report with 23.8 ps of skew against 30 ps, the layout
comparison and the equivalence of the final netlist with the patched RTL)
passed; they are in the record of the ECO.

The DRC deck ran on the windows that sign-off draws, and power and IR drop
rest on the specification's macro figures and the typical-only SRAM views, so
they are estimates.
