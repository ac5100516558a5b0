Whole sign-off run of B0, release 1.1
=====================================

``signoff run signoff/tlb_stage_b0.toml --record -j 6`` ran on B0 of commit
6d80de3: the committed netlist patch and the ECO stage on A0's routed
database of ce66347, with the ECO's own routed repair sessions, built by
``make b0-final b0-views`` at eight threads. The routed DEF (``5_route.def``)
has the SHA-256 77333bd5083124d6... It took about 5,600 s, while a clean
clone ran ``make check`` beside it.

::

    PASS  frozen       10 of 10 items passed, 522 s
    PASS  slack        42 of 42 items passed, 824 s
    PASS  bench        16 of 16 items passed, 2246 s
    PASS  power        4 of 4 items passed, 2267 s
    PASS  mutants      2 of 2 items passed, 3660 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS tlb_stage_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed: lock, placement, size (80,870 cells), grid, structure,
design, frozen, lvs, electrical, parasitics, slack, corners, equiv, crossings,
rtl, macros, bench (with the B0 bench patch), power, coverage (99.5% of lines,
98.8% of branches), routing, ir, gatesim, drc, mutants, constrained, clocks,
exceptions, sdc and goals. The frozen check found no change to the ports,
pins, pin order, outline, clock tree or the M8 and M9 grid, and the goals
check counted 126 of A0's cells moved or resized (at most 300).
``signoff/pending`` was empty.

========================  ==============  ==============
Figure                    1.0 (1beadba)   1.1 (6d80de3)
========================  ==============  ==============
Setup slack, SS           +23.1 ps        +28.7 ps
Hold slack, FF            +12.8 ps        +10.9 ps
Shift setup, SS           +172.1 ps       +193.7 ps
Power on the workload     48.3 mW         43.38 mW
Standard-cell power       21.9 mW         16.95 mW
Static IR drop            n/a             1.06%
Cell area                 12,120.8 um2    11,974.2 um2
Wire length               n/a             792,853 um
Synthesized cells         84,181          80,870
A0 cells moved, resized   31, 30          72, 54
Mutants (all, control)    27/30, 19/20    27/30, 19/20
========================  ==============  ==============

The static drop is 0.91% on VDD and 1.06% on VSS, at the same leaf buffer as
in A0. The survivors of the mutant runs are A0's: the patch does not change
the lines that the draw selects.

The project's own checks on this layout passed: the layout comparison with
A0 (supply straps on M1 to M7 and the 18 macros unchanged), scan shift
through all eight chains with the flags in chain 4, four-state reset, the
clock report (28.8 ps against 30 ps), the macro channels, and ``make
b0-equivalence`` (the final netlist equal to the patched RTL).
