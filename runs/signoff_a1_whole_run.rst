Whole sign-off run of A0, release 1.1
=====================================

``signoff run signoff/tlb_stage.toml --record -j 6`` ran on the layout of
commit 24733bb, built by ``make final`` at eight threads, with the RTL clock
gates of 5647209 and the SLVT step. The routed DEF (``5_route.def``) has the
SHA-256 039b1886387d0f40... It took 7,449 s, most of it in the constraint
audit of each mode, while the ECO search and B0's build ran beside it.

::

    FAIL  mutants      1 of 2 items passed, 3991 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
    PASS  slack        42 of 42 items passed, 1953 s
    PASS  power        4 of 4 items passed, 2528 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL tlb_stage (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage (99.5% of lines,
98.5% of branches), gatesim, size (85,326 cells), equiv, rtl, structure,
crossings, placement, macros, grid, routing, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions.
``signoff/pending`` was empty when the run started; the miss was listed
afterwards, so a run now ends OPEN, not PASS.

========================  ==============  ==============
Figure                    1.0 (1669da9)   1.1 (24733bb)
========================  ==============  ==============
Setup slack, SS           +22.5 ps        +28.3 ps
Hold slack, FF            +12.4 ps        +11.9 ps
Shift setup, SS           +172.4 ps       +149.0 ps
Power on the workload     48.31 mW        44.80 mW
Standard-cell power       21.88 mW        18.37 mW
Static IR drop            1.40%           1.12%
Cell area                 12,101.7 um2    12,287.6 um2
Wire length               796,306 um      787,319 um
Synthesized cells         84,440          85,326
Mutants (all, control)    27/30, 19/20    25/30, 20/20
========================  ==============  ==============

Mutants
-------

The mutants are drawn from the RTL, so the staging state's new form moved the
draw. Five of the 30 survive.

=================================================  ============================================
Mutant                                             Reading
=================================================  ============================================
``walk_slot.sv:427`` (``compare`` in held_fill)    new in the draw; walk_slot did not change
``staging_state.sv:97`` (``promoted`` in a fill)   the value is 0 already, as for 1.0's survivor
                                                   of the same bit; not proved equivalent
``staging_state.sv:83`` (valid, bit 16 of 32)      new: entry 16 of every group is set valid by
                                                   a reset or a clear of every row; only a
                                                   lookup of a zeroed row right after reset
                                                   would show it
``apb_registers.sv:196`` (``ack`` in core reset)   a survivor of 1.0; APB wait states only
``staging_bank.sv:78`` (``read_pending``)          a survivor of 1.0; equivalent by trace then
=================================================  ============================================

The bench is locked for this release, so no test was added. Killing the new
survivors needs bench runs that the lock does not allow.

The project's own checks on this layout passed: scan shift through all eight
chains, four-state reset, the clock report (29.3 ps against 30 ps), the macro
channels (no overflow, 2,118 SRAM pins reached), the B0 design-in, the flow
check, the floorplan and scan targets, ``make equivalence`` and ``make
equivalence-base``.
