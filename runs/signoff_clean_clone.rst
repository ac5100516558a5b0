Both revisions from a clean clone
=================================

A clone of the repository at commit 5eed79a, with ``build`` linked to an empty
folder and ``HOME`` empty, at 8 threads:

1. ``make check``, the test command. A first start without the machine's
   environment (``FLOW_HOME`` unset) passed the model tests, bench, coverage
   and mutants and then stopped at the first layout step, which needs the
   flow's platform folder. The rest of the command was then run in the same
   clone with the environment (``make place final flow-check check-targets
   signoff-early equivalence eco signoff-bench-b0``) and passed in 49 minutes,
   with sign-off runs beside it. A0's routed database came out
   identical to the released one (the same SHA-256 of ``5_route.def``). At
   that commit the ECO still searched its patch, and this search gave another
   proved patch than the released one (129 cells against 138).
2. ``make signoff-a0 SIGNOFF_JOBS=6``, the first half of ``make signoff``: the
   views, the whole sign-off of A0 and A0's own checks. It took 65 minutes
   and ended ``SIGNOFF PASS`` with 29 checks passed, the record check among
   them (21 of 21 figures within 2% of ``runs/signoff.csv``); ``make checks``
   and ``make check-targets`` passed, with 23.7 ps of clock skew.


The clone was then moved to commit a2cebe8, whose only changes from 5eed79a
are the committed ECO patch, its use by make, records and documents, and:

3. ``make signoff-b0 SIGNOFF_JOBS=6``, the second half of ``make signoff``:
   the committed patch was applied to A0's routed netlist and proved against
   B0's synthesized netlist again, the ECO stage rebuilt B0's routed database
   identical to the released one (the same SHA-256 of ``5_route.def``), and
   then B0's final layout, views, whole sign-off and own checks ran.
   It took 59 minutes. Sign-off ended ``SIGNOFF PASS`` with 30 checks passed,
   frozen and the record check among them (22 of 22 figures within 2%, cells
   moved plus resized 61), and ``make b0-checks`` passed: scan shift,
   four-state reset, the clock report (23.8 ps of skew), the layout comparison
   (289 cells added, 31 moved, 30 resized, supply straps and macros unchanged)
   and the equivalence of B0's final netlist with the patched RTL.

``make signoff`` runs these two halves one after the other, after building
both revisions' final layouts and views; it was not run as one command.
