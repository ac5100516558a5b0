Whole sign-off run of B0 at 1.3 GHz
===================================

``signoff run signoff/tlb_stage_b0.toml -j 6 --record`` ran on the ECO of
commit c0df22a on A0's routed database of commit 65dbcbd, followed by ``make
-k b0-checks``. The sign-off run took 45 minutes.

::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tlb_stage_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final DEF that it judged has the SHA-256 700c48e2da95ffac...
``runs/signoff.csv`` holds B0's figures of this run.

=====================================  ===================  ===================
Figure                                 1.1 B0 (1.2 GHz)     1.2 B0 (1.3 GHz)
=====================================  ===================  ===================
Setup, SS                              +28.7 ps             +26.6 ps
Hold, worst corner                     +10.9 ps (FF)        +13.0 ps (FF)
Standard-cell power, workload at TT    16.95 mW             19.12 mW
Total power, with the macros           43.38 mW             45.54 mW
Static IR drop, VDD and VSS            0.91%, 1.06%         1.15%, 1.45%
Cell area                              11,974 um2           12,157 um2
SLVT share of cells                    13.1%                15.2%
A0 cells moved or resized              126                  0
Mutants (all, control)                 27/30, 19/20         27/30, 18/20
=====================================  ===================  ===================

The frozen check found no change to the ports, pins, pin order, outline,
clock tree (the two flag flops are the allowed new sinks), or M8, M9, V7 and
V8. The goals read ``eco_cells_changed: 0 (at most 300)``,
``cell_power_mw: 19.118 (at most 20.1)`` and
``bench_hit_latency_cycles: 6 (at most 6)``.

Mutants: the draw on B0's patched RTL is A0's with the same survivors
(``staging_state.sv:72``, ``apb_registers.sv:197``, ``staging_bank.sv:78``;
in control logic ``apb_registers.sv:287``, a counter's bit 28), and mutant
109 (``walk_engine.sv:492``) survives as well, because B0's configuration does
not run the extra bench ``walk_squash_tb`` that catches it on A0. The bar is
14 of 20.

The project's own checks on B0 passed: scan shift through all eight chains,
four-state reset on the patched RTL and the netlist, the clock report
(24.0 ps against 30 ps), the macro channels, B0's equivalence with its RTL,
and the layout comparison with A0 (192 cells added, 11 removed, none moved or
resized, supply straps on M1 to M7 and the macros unchanged).

A build step run afterwards by hand with B0's build folder as the flow's
build laid B0's RTL out from scratch into that folder and replaced the ECO
database. The ECO was then run again from an empty ECO folder with the
committed patch (``make eco b0-final b0-views``), and gave a final DEF with
the same SHA-256 as the one judged.
