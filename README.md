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

Figures come from the third whole sign-off run of A0, which ended
`SIGNOFF PASS` (layout of commit 1a721c9, bench of commit 0d3b34a), except
where another run is named. Records are in [runs/](runs/README.rst).

| target (specification) | measured | run |
|---|---|---|
| core clock 1.2 GHz at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | setup slack +16.3 ps | whole sign-off, 1a721c9 |
| hold at SS and FF, 8 ps uncertainty | hold slack +11.9 ps (FF) | whole sign-off, 1a721c9 |
| APB clock 100 MHz, asynchronous; scan shift 100 MHz | shift setup +167.2 ps, hold +11.9 ps | whole sign-off, 1a721c9 |
| port budgets by side (300, 455, 415, 375 ps, APB 4 ns) | met; port registers within 8.2 ps of the mean clock arrival | whole sign-off, 1a721c9 |
| about 80,000 instances, walk slots 4 to 16 | 84,440 synthesized cells at 4 slots, 103,967 placed | whole sign-off, 1a721c9 |
| 18 SRAM macros placed flat | 18, on grid, pins facing channels | whole sign-off, 1a721c9 |
| outline a rectangle 2:1 wide, fixed at RTL freeze (at most 25,000 um2, aspect 1.99 to 2.01) | 223.56 x 111.78 um, 24,990 um2, aspect 2.0 | whole sign-off, 1a721c9 |
| 62% utilization | 61.7% for the grown synthesized cells, by the plan's definition | floorplan, f9d3bd8 |
| SLVT at most 25% of cells | 14.9% | final run, f9d3bd8 |
| signals on M1 to M7, M8 and M9 power only | signals on M2 to M7, M8 and M9 supply straps only | target check, 1a721c9 |
| static IR drop at most 3% a rail | 1.07% VDD, 0.96% VSS | whole sign-off, 1a721c9 |
| 15 x 15 um keep-out, 2 um halo, 35% from the west edge at mid-height | blocked on every layer, no cell or strap inside | target check, 1a721c9 |
| no global-route overflow in the macro channels | 0 | macro channel check, 1a721c9 |
| every SRAM pin reached without router violations | 0 router markers, 0 DRC markers | whole sign-off, 1a721c9 |
| two lookups a cycle without bank conflict | 2.0 lookups a cycle | bench workload run, 1a721c9 |
| a staging hit within 6 cycles | 6 cycles at most | bench workload run, 1a721c9 |
| 12 slots finish a walk every 14 cycles | 41.62 cycles at 4 slots, 13.87 scaled to 12 | bench workload run, 1a721c9 |

## Status

Revision A0 is **not signed off**. The third whole sign-off run, on the
layout of commit 1a721c9, ended `SIGNOFF PASS`, and its figures are in
[runs/signoff.csv](runs/signoff.csv). The project's own checks passed on that
layout but for the clock report, which reads 30.2 ps of skew on `clk` against
the 30 ps that the tree is built for (the layout before the denser M5 straps
read 22.5 ps). That check stands in [signoff/pending](signoff/pending), and A0
is signed off only when both pass on one layout. The A0 erratum, as the
requirements state it, is shown at full size by `+test=erratum_a0` and by the
fill-pipeline protocol model.

The bench passes all twelve runs on A0 and, with the patches of `eco/`, on
B0. Coverage is 99.5% of lines and 98.9% of branches. The mutant runs catch
27 of 30 and 19 of 20; the four survivors are listed with their reasons in
the run records. The final netlist is proved equivalent to the RTL.

Revision B0 is an RTL patch in `eco/` and a scripted ECO on A0's routed
database (`eco/eco.mk`). It has been tried on an earlier A0 database (130
cells added, none of A0's moved or resized, no router violations) but not yet
on the layout of 1a721c9, and it has had no whole sign-off run. B0 is not
signed off, and release 1.0 has not been made.

RTL freeze was declared at commit 89e51c9. One RTL change followed, for the
A0 erratum as the requirements state it (commit cef6e06, design review
DR-12).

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
