Release 1.2 from a clean clone
==============================

A clone of the repository at commit fd69295, with ``build`` linked to an
empty folder and ``HOME`` empty, ran ``make signoff THREADS=8`` as one
command (``SIGNOFF_JOBS`` at its default of 6). It rebuilt both revisions
from the RTL to GDS and views, then ran the whole sign-off of A0 and A0's own
checks, and the whole sign-off of B0 and B0's own checks, one after the other.
The clone stood beside the locked limits and bench, so the lock check
compared them. The command took 137 minutes (2 h 17 min 5 s of wall time,
12.3 GB of memory at most) and exited with status 0. The steady walk-rate
runs (a few minutes at four threads) ran beside it, and no other layout or
sign-off run.

::

    SIGNOFF PASS tlb_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    checks: PASS
    targets: PASS
    SIGNOFF PASS tlb_stage_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    checks: PASS
    compare: PASS

Synthesis started at 17:58 and A0's final database was written at 18:05. The
layouts and views of both revisions were done by 18:21. The two sign-off runs
took 3,301 s and 3,447 s.

Routed databases
----------------

The rebuild gave the same files as the working build that the whole sign-off
runs of the repaired RTL judged (run record *Repairs of five faults*). You can
compare a rebuild with these SHA-256 sums.

==========================  ================================================================
File                        SHA-256
==========================  ================================================================
A0 ``5_route.def``          881ae7715264257024c53707d7a00f6a64e98441cce64894663725d360dddd4a
B0 ``5_route.def``          ffc4731dab0bc3cba34378aadfe403fd4b89a1b4ca31bbc85206edce4980c407
A0 ``6_final.def``          b85ca7fd123d318daed349092da8fd2d11e03b338b1e4afb565f627f60241500
B0 ``6_final.def``          a0a5cfb392125c9b7f46e9655be9e3de961c2d3a0980ec1d99dc579ff76e0de8
A0 ``6_final.gds``          4b58764d6009017ca3db1cd661741db4558c5ccd2a04dfb519aab3c737c3137f
B0 ``6_final.gds``          044e5e38c9c4ac039f788adf91716d119927b7bbb63e9247fc1324d0a2137b77
==========================  ================================================================

A0
--

Every check passed, the record among them (22 of 22 figures within their
tolerance of ``signoff.csv``), and the mutants caught 27 of 30, 18 of 20 in
control logic.

::

    figures: ... cell_area_um2=12214 wire_length_um=8.37e+05 power_mw=45.454
      setup_slack_ns=0.017306 hold_slack_ns=0.013209 cell_power_mw=19.038 ...

The project's checks then passed: scan shift through all eight chains
(13,597 flops), four-state reset on the RTL and the netlist, the clock report
(28.8 ps of skew against 30 ps, mean insertion 285.2 ps at SS), the macro
channels, the B0 design-in (848.6 um2 of room under the density limit), and
the floorplan and scan targets.

B0
--

B0 was built from the committed netlist patch in ``eco/patch/``, which make
applied to A0's routed netlist and proved against B0's synthesized netlist
again, and the ECO stage on A0's routed database. Every check passed, frozen
(10 of 10) and the record (23 of 23) among them, with ``eco_cells_changed`` 66
of at most 300.

::

    figures: ... cell_area_um2=12225 wire_length_um=8.409e+05 power_mw=45.466
      setup_slack_ns=0.017265 hold_slack_ns=0.013208 cell_power_mw=19.05
      eco_cells_changed=66

B0's checks passed: scan shift, four-state reset, the clock report (29.0 ps
of skew), the macro channels, the layout comparison (141 cells added, 3
removed, 13 moved, 53 resized, supply straps on M1 to M7 and the 18 macros
unchanged) and the equivalence of B0's final netlist with the patched RTL.

Release bars
------------

After ``make signoff``, ``signoff run --release`` judged the same build in
the clone, each revision with its own ``--out``, one after the other:

::

    SIGNOFF PASS tlb_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tlb_stage_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give the verdict PASS as a release (``"release": true``), with
nothing pending. A0's run took 3,113 s and B0's 3,072 s. The record checks
passed (22 of 22 and 23 of 23), and the mutant survivors were those of the
whole runs: 5, 17 and 20 of all mutants, and 94 and 109 in control logic, so
27 of 30 and 18 of 20 were caught (the release bar in control logic is 14 of
20).

Commits after the build
-----------------------

Release 1.2 is commit fd69295. The commits after it add the steady walk-rate
testbench (``tests/walk_rate_tb.sv``, ``tests/walk_rate.py`` and ``make
walk-rate``) and its record, the specification's walk-interval text, one
interface row and this record. The Makefile gained only the ``walk-rate``
target, and no file that ``make signoff`` builds from or judges changed
(``git diff --stat fd69295`` lists the Makefile, README, documents, records
and the two new files under ``tests/``).
