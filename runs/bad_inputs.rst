Project checks on bad inputs
============================

Every check that the project writes was run once on an input spoiled on
purpose, to see it fail. The checks under ``checks/`` have their own table in
*Project checks* (``checks/README.rst``). This page records the others.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Spoiled input
     - Result
   * - Floorplan and scan targets (``flow/check_targets.py``)
     - The placed DEF of the first full pass with the low macro of staging
       bank 0 flipped to FN and the ``inv_ack`` pin moved to the west edge
     - ``FAIL pins/sides: 1 pins on a wrong side ['inv_ack (west, expected
       east)']`` and ``FAIL macros/orientation: 1 macros face a wall
       ['g_bank\[0\].u_bank.u_low.u_macro faces east with 2.0 um']``, exit 1.
       The same DEF unchanged passed every item.
   * - Flow check (``flow/flow_check.py``)
     - A copy of the final reports with the slow setup line of the functional
       report changed to ``setup slow WNS -12.3 ps, TNS -40.2 ps``
     - ``FAIL flow_setup_slack: func: slow WNS -12.3 ps TNS -40.2 ps``, exit 1.
       With the shift report deleted it failed on the missing report, and with
       a pending row ``flow_setup_slack`` the miss showed as pending.
   * - Flow check, for real
     - The final reports of a run before the shift-mode reset constraints were
       mended
     - Failed on a shift-mode hold miss of 57 ps at the first flop of each
       chain, which the constraints then fixed.
   * - Equivalence (``make equivalence``)
     - A copy of the final netlist with one gate changed
     - NOT-EQUIVALENT, exit 1, after 108 s.
   * - Equivalence with release 1.0 (``make equivalence-base``)
     - The RTL of ``staging_state`` with the promotion term taken out of the
       group clock gates' enable, so that a promotion into a group that
       nothing else writes in that cycle is lost
     - The proof of the module's netlist against the RTL as it stands passed,
       and the proof against the RTL of f1b9571 gave NOT-EQUIVALENT, exit 1.
       With the RTL unchanged all six proofs passed. The target went with
       the RTL clock gates (commit ebb0865), since the RTL is again release
       1.0's.
   * - Steady walk rate (``make walk-rate``, ``tests/walk_rate_tb.sv``)
     - The 12-slot bench with the L2 round trip one cycle longer
       (``+latency=41 +bound=14.0``); and a copy of the bench, outside the
       repository, whose leaf PTEs have A clear (``LEAF_PERM`` 0x97)
     - ``ERROR: walk interval 14.28 x 12 / 12 = 14.28, bound 14.00`` and
       ``BENCH FAIL``. The copy failed every hit on its permission byte
       (``perm d7, expected ... perm 97``) and ended ``ERROR: 50
       accessed/dirty writes for pages with A and D set``, ``BENCH FAIL``.
       The bench as committed passed every run of the table.
