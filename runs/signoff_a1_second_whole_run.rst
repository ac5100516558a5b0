Second whole sign-off run of A0, release 1.1
============================================

``signoff run signoff/tlb_stage.toml --record -j 6`` ran on the layout of
commit ce66347, built by ``make final`` at eight threads: the RTL of release
1.0, synthesis's clock gates on register sets of 64 bits or more, and the
SLVT step. The routed DEF (``5_route.def``) has the SHA-256
9e494f04f1c832c9... It took 7,080 s, most of it in the clock, constraint and
SDC checks, while the ECO patch search and B0's build ran beside it.

::

    PASS  bench        16 of 16 items passed, 1725 s
    PASS  coverage     3 of 3 items passed, 1559 s
    PASS  mutants      2 of 2 items passed, 3590 s
    PASS  slack        42 of 42 items passed, 2004 s
    PASS  power        4 of 4 items passed, 2064 s
    PASS  ir           2 of 2 items passed, 2364 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS tlb_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: lock, design, bench, coverage (99.5% of lines, 98.9% of
branches), mutants, gatesim, size (80,726 cells), equiv, rtl, structure,
crossings, placement, macros, grid, routing, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and
goals. ``signoff/pending`` held only B0's setup row of the earlier ECO.

========================  ==============  ==============  ==============
Figure                    1.0 (1669da9)   trial 4         1.1 (ce66347)
                                          (24733bb)
========================  ==============  ==============  ==============
Setup slack, SS           +22.5 ps        +28.3 ps        +32.3 ps
Hold slack, FF            +12.4 ps        +11.9 ps        +11.1 ps
Shift setup, SS           +172.4 ps       +149.0 ps       +193.1 ps
Power on the workload     48.31 mW        44.80 mW        43.37 mW
Standard-cell power       21.88 mW        18.37 mW        16.94 mW
Static IR drop            1.40%           1.12%           1.05%
Cell area                 12,101.7 um2    12,287.6 um2    11,951.6 um2
Wire length               796,306 um      787,319 um      788,203 um
Synthesized cells         84,440          85,326          80,726
Mutants (all, control)    27/30, 19/20    25/30, 20/20    27/30, 19/20
========================  ==============  ==============  ==============

The static drop is 0.91% on VDD and 1.05% on VSS, both at the leaf buffer
``clkbuf_leaf_200_clk`` near the north edge. Sign-off's own clock figures
read 27.8 ps of skew and a mean insertion of 283 ps at SS; the project's
clock report reads 28.5 ps against 30 ps.

Mutants
-------

The RTL is release 1.0's, so the draw is that release's. Three of the 30
survive (``staging_state.sv:72``, the promoted bit in a fill;
``apb_registers.sv:196``, the APB acknowledge in a core reset;
``staging_bank.sv:78``, ``read_pending`` of bank 3), and one of the 20 in
control logic (``apb_registers.sv:272``, bit 28 of a counter, which no short
run reaches). Mutants 12 and 25 were set aside by sign-off's rule and
redrawn.

The project's own checks on this layout passed: scan shift through all eight
chains, with the 84 inferred gates opened by ``scan_en``, four-state reset,
the clock report, the macro channels, the B0 design-in, the flow check, the
floorplan and scan targets, and ``make equivalence`` (the final netlist equal
to the RTL, 57 s).
