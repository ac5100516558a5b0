# Cluny-TLB speculative translation staging unit

`tlb_stage` keeps the translations of speculative page walks out of a core's
L2 TLB and walk cache until the load that caused them can no longer be
squashed, and drops them on a protection-domain switch. It serves two lookups
a cycle from 512 staged 4 KiB translations, walks guest and host page tables
in its walk slots, and holds accessed/dirty writes and walk-cache fills in a
log until commit. It is built flat in ASAP7 at 1.2 GHz with 18 SRAM macros.
This repository holds revision A0.

![A0 placement with the macros, the fill-buffer fence and the keep-out, 223.6 x 111.8 um](runs/layout_a0.png)

## Targets and results

Figures come from the first whole sign-off run (commit b85fc0c, RTL 89e51c9),
except where a later run is named. Records are in [runs/](runs/README.rst).

| target (specification) | measured | run |
|---|---|---|
| core clock 1.2 GHz at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | setup slack +20.0 ps | whole sign-off, b85fc0c |
| hold at SS and FF, 8 ps uncertainty | hold slack +5.2 ps (FF) | whole sign-off, b85fc0c |
| APB clock 100 MHz, asynchronous; scan shift 100 MHz | shift setup +232 ps, hold +5.2 ps | whole sign-off, b85fc0c |
| port budgets by side (300, 455, 415, 375 ps, APB 4 ns) | met; port registers within 10.6 ps of the mean clock arrival | whole sign-off, b85fc0c |
| about 80,000 instances, walk slots 4 to 16 | 84,821 synthesized cells at 4 slots (97,645 at 12) | whole sign-off, b85fc0c |
| 18 SRAM macros placed flat | 18, on grid, pins facing channels | whole sign-off, b85fc0c |
| outline a rectangle 2:1 wide | 223.56 x 111.78 um | floorplan targets check, 4ca45eb |
| 62% utilization | 63.3% placed, by the plan's definition | floorplan targets check, 4ca45eb |
| SLVT at most 25% of cells | 14.7% | final run, b85fc0c |
| signals on M1 to M7, M8 and M9 power only | signals on M2 to M7, M8 and M9 supply straps only | floorplan targets check, 4ca45eb |
| static IR drop at most 3% a rail | 1.8% VDD, 2.1% VSS | `--only power,ir,grid` on the grid of 4e2741c |
| 15 x 15 um keep-out, 2 um halo, 35% from the west edge at mid-height | blocked on every layer, no cell or strap inside | floorplan targets check, 4ca45eb |
| no global-route overflow in the macro channels | 0 | macro channel check, 4ca45eb |
| every SRAM pin reached without router violations | 0 router markers, 0 DRC markers | whole sign-off, b85fc0c |
| two lookups a cycle without bank conflict | 2.0 lookups a cycle | bench workload run, b85fc0c |
| a staging hit within 6 cycles | 6 cycles at most | bench workload run, b85fc0c |
| 12 slots finish a walk every 14 cycles | 41.62 cycles at 4 slots, 13.87 scaled to 12 | bench workload run, b85fc0c |

## Status

Revision A0 is **not signed off**. The first whole sign-off run ended
`SIGNOFF FAIL` on structure, crossings, electrical, IR drop, gate-level
simulation and the missing run record. Each was mended and judged again with
`--only` on the next layout: structure, crossings, electrical, power and
gate-level simulation pass, and the IR drop passes on the reworked grid
(1.8% VDD, 2.1% VSS). No whole run has been repeated since, so the run record
(`runs/signoff.csv`) is still missing. The open items stand in
[signoff/pending](signoff/pending) with their figures.

The bench passes all twelve runs with 99.5% line and 98.9% branch coverage,
and the mutants pass. The final netlist is proved equivalent to the RTL. The
landing checks (`make check`) took 19 minutes on a clean clone. The B0 ECO has
not been started.

RTL freeze is declared at commit 89e51c9, the last RTL change, after the
first whole sign-off run, coverage, mutants and the four-state reset check had
called for their changes. From here an RTL change needs a reason from a
report, a review or a failing test, named in its commit message, and coverage
runs in the landing checks.

## Using the repository

You need the sign-off command `signoff`, which judges every result, and the
synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst) with their versions and the step each
runs. The open tools (OpenROAD, KLayout, Verilator, Yosys, rumur) come from
the machine or from Debian's packages.

| command | what it does |
|---|---|
| `make check` | the test command: the checks that run on every landing (model tests, bench, coverage and mutants through sign-off, the flow through detailed routing, the flow check, the floorplan and scan targets, the early sign-off and the equivalence proof) |
| `make sim` | every bench run in the simulator |
| `make model` | the reference-model tests and the two protocol models (outside CI) |
| `make place`, `make route`, `make final`, `make views` | the layout stages and the hand-off views |
| `make checks` | the project's own checks: scan shift, four-state reset, clock tree, macro channels |
| `make signoff` | every stage from a clean build to GDS, then the whole sign-off |

The documents are in [doc/](doc/index.rst): the specification, the interface,
the integration notes and the design review. Runs and their records are in
[runs/](runs/README.rst).
