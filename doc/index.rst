Staging unit documents
======================

The speculative translation staging unit keeps the translations of speculative
page walks out of the core's committed TLB and walk cache until the load that
caused them can no longer be squashed. Its documents are these:

* *Speculative translation staging unit*, the specification, with the
  pipelines, ordering rules, reset, memories, clocking, power, floorplan and
  timing budgets,
* *Staging unit interface*, the ports, handshakes, staged entry, registers and
  every case in which requests meet,
* *Integration notes*, for placing the unit in the core top level,
* *Design review*, the findings against the plan and the tests that cover
  them.
