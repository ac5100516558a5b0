Release 1.1 from a clean clone
==============================

A clone of the repository at commit c472e5d, with ``build`` linked to an
empty folder and ``HOME`` empty, ran ``make signoff THREADS=8`` as one
command (``SIGNOFF_JOBS`` at its default of 6). It rebuilt both revisions
from the RTL to GDS and views, then ran the whole sign-off of A0 and A0's own
checks, and the whole sign-off of B0 and B0's own checks, one after the other.
The clone stood beside the locked limits and bench, so the lock check
compared them. The command took 233 minutes (3 h 52 min 34 s of wall time,
14.3 GB of memory at most) and exited with status 0. No other layout or sign-off run
was made on the machine beside it.

::

    SIGNOFF PASS tlb_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: PASS
    targets: PASS
    SIGNOFF PASS tlb_stage_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    checks: PASS
    compare: PASS

Routed databases
----------------

The rebuild gave the same files as the builds that the whole sign-off runs
of release 1.1 judged. You can compare a rebuild with these SHA-256 sums.

==========================  ================================================================
File                        SHA-256
==========================  ================================================================
A0 ``5_route.def``          9e494f04f1c832c94b56367af780da491d7c7cb3936b5fa92e3be76d61d19bb5
B0 ``5_route.def``          77333bd5083124d66442749c61dc71a478641374d9d535830fbf28c2c8818f11
A0 ``6_final.def``          578bc0ead4859101d3f3d6ac44a9faa0de43e21175cf62b900156dd83591d957
B0 ``6_final.def``          859770a1e6b736c1bfb5d8e8a52da886ed98a92af8590d5c40dc088d72e26d85
A0 ``6_final.gds``          620bc4e97ba20a0915da35fe3b812ed8fc648dc99b5c1e4604145cef75f4f4af
B0 ``6_final.gds``          af52b31c6f3c1666a1f1fa73abbb3e22fba789e0c89142bae0a2b70fe88bfb01
==========================  ================================================================

A0
--

Sign-off of A0 took 6,594 s. Every check passed: lock (3 of 3, the limits
and the bench unchanged from their locked copies), size (80,726 cells),
placement, grid, structure, design, equiv, crossings, lvs, rtl, power,
macros, bench, parasitics, electrical, slack, corners, coverage, ir,
routing, gatesim, drc, mutants, constrained, clocks, exceptions, sdc, goals
and record (22 of 22 figures within their tolerance of ``signoff.csv``).

::

    figures: ... cell_area_um2=11952 wire_length_um=7.882e+05 power_mw=43.366
      setup_slack_ns=0.032338 hold_slack_ns=0.011138 cell_power_mw=16.939 ...

The project's checks then passed: scan shift through all eight chains,
four-state reset on the RTL and the netlist, the clock report (28.5 ps of
skew against 30 ps, mean insertion 289.1 ps at SS), the macro channels (no
overflow, 2,118 SRAM pins reached), the B0 design-in, and the floorplan and
scan targets.

B0
--

B0 was built from the committed netlist patch in ``eco/patch/``, which make
applied to A0's routed netlist and proved against B0's synthesized netlist
again, and the ECO stage on A0's routed database. Sign-off of B0 took
5,413 s. Every check passed: lock (2 of 2), size (80,870 cells), placement,
structure, design, crossings, equiv, frozen (10 of 10, with the two new
flops as the allowed clock-tree changes), lvs, rtl, electrical, parasitics,
slack, corners, grid, bench (with the B0 bench patch), power, macros,
coverage, routing, ir, gatesim, drc, mutants, constrained, clocks,
exceptions, sdc, goals (8 of 8, ``eco_cells_changed`` 126 of at most 300)
and record (23 of 23).

::

    figures: ... cell_area_um2=11974 wire_length_um=7.9285e+05 power_mw=43.379
      setup_slack_ns=0.028659 hold_slack_ns=0.010943 eco_cells_changed=126
      cell_power_mw=16.952 ...

The project's checks on B0 then passed: scan shift through all eight chains
(chain 4 with 1,940 flops), four-state reset on the patched RTL and the
netlist, the clock report (28.8 ps against 30 ps, mean insertion 289.0 ps),
the macro channels (overflow 0 in the channels and in all), the equivalence
of B0's final netlist with the patched RTL, and the layout comparison with
A0's routed database (supply straps on M1 to M7 and the 18 macros
unchanged; 333 cells added, 106 removed, 72 moved, 54 resized).

Figures
-------

Every figure equals that of the whole runs of release 1.1
(`A0 <signoff_a1_second_whole_run.rst>`_, `B0 <signoff_b1_whole_run.rst>`_).

========================  ==============  ==============
Figure                    A0              B0
========================  ==============  ==============
Setup slack, SS           +32.3 ps        +28.7 ps
Hold slack, FF            +11.1 ps        +10.9 ps
Power on the workload     43.37 mW        43.38 mW
Standard-cell power       16.94 mW        16.95 mW
Cell area                 11,951.6 um2    11,974.2 um2
A0 cells changed          n/a             126
========================  ==============  ==============

Not run: the release bars of sign-off (``signoff run --release``) were not
run on release 1.1.
