Whole sign-off run of A0 at 1.3 GHz
===================================

``make signoff-a0`` ran on the layout of commit 65dbcbd (trial 4 of *Closing
A0 at 1.3 GHz*, routed DEF 4e6b3e139ce6e8a3...), built at eight threads, with
the limits of the 1.3 GHz grade copied from the lock. It took 57 minutes, of which sign-off took 55.

::

    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       17 of 22 items passed, 0 s
            fail cell_power_mw: 19.107, recorded as 16.939 (within 0.339)
            fail period_ns: 0.7692, recorded as 0.8333 (within 0.0167)
            fail power_mw: 45.525, recorded as 43.366 (within 0.867)
            fail excepted_endpoints: 1820, recorded as 1764 (within 0.02)
            fail wire_length_um: 8.077e+05, recorded as 7.882e+05 (within 1.58e+04)
    SIGNOFF FAIL tlb_stage (not signed off): 28 passed; failed: record

Every check but the record passed. The record check compares the main
figures with ``runs/signoff.csv``, which still held release 1.1's at 1.2 GHz,
and the run was made without ``--record``.

A second whole run on the same layout, ``signoff run signoff/tlb_stage.toml
-j 6 --record``, ended as follows, with the same figures as the first, and
wrote A0's figures into ``runs/signoff.csv``::

    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tlb_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The final DEF that both runs judged has the SHA-256 2805a655c073b74d...

=====================================  ===================  ===================
Figure                                 1.1 A0 (1.2 GHz)     1.2 A0 (1.3 GHz)
=====================================  ===================  ===================
Setup, SS                              +32.3 ps             +27.6 ps
Hold, worst corner                     +11.1 ps (FF)        +13.1 ps (FF)
Standard-cell power, workload at TT    16.94 mW             19.11 mW
Total power, with the macros           43.37 mW             45.53 mW
Static IR drop, VDD and VSS            0.91%, 1.05%         1.15%, 1.44%
Cell area                              11,952 um2           12,144 um2
Wire length                            788,203 um           807,700 um
Mutants (all, control)                 27/30, 19/20         27/30, 19/20
=====================================  ===================  ===================

The worst setup path runs from ``l2_rsp_valid`` into
``u_l2_arbiter.next_index[7]``, and the worst hold path from
``lookup0_req_va[45]`` into the lookup port's entry register. The port skew
check reads 12.0 ps at SS against 38.5 ps. The locked goal of the hit latency
reads ``bench_hit_latency_cycles: 6 (at most 6)``. The goals check of release
1.1 is not at hand, since its report was on a machine that is gone and its
records do not quote that line. This run's figures also hold
``bench_max_hit_latency_cycles`` = 6.0, the maximum that sign-off takes over
the runs, so the old name does name a figure that sign-off makes. That is
read from this run only.

Mutants: three of the 30 survive (``staging_state.sv:72``,
``apb_registers.sv:197``, ``staging_bank.sv:78``), as in release 1.1 with
the line of the second moved by the counter change, and one of the 20 in
control logic (``apb_registers.sv:287``, bit 28 of a counter). The locked
bench alone catches 18 of the 20: mutant 109 (``walk_engine.sv:492``) is
caught by the extra bench ``walk_squash_tb`` only, which counts here and not
at a release. Coverage is 99.6% of lines and 99.1% of branches.

The project's own checks passed on this layout: scan shift through all eight
chains, four-state reset on the RTL and the netlist, the clock report (24.2 ps
against 30 ps), the macro channels (no overflow, every SRAM pin reached), the
B0 design-in (852 um2 of room against 6 um2), the flow check and the target
check (61.9% utilization placed).
