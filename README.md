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

Figures come from the second whole sign-off run of A0 (layout of commit
f9d3bd8, bench of commit 7b4e9d9), except where another run is named. Records
are in [runs/](runs/README.rst).

| target (specification) | measured | run |
|---|---|---|
| core clock 1.2 GHz at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | setup slack +22.9 ps | whole sign-off, f9d3bd8 |
| hold at SS and FF, 8 ps uncertainty | hold slack +12.8 ps (FF) | whole sign-off, f9d3bd8 |
| APB clock 100 MHz, asynchronous; scan shift 100 MHz | shift setup +132.4 ps, hold +12.8 ps | whole sign-off, f9d3bd8 |
| port budgets by side (300, 455, 415, 375 ps, APB 4 ns) | met; port registers within 8.1 ps of the mean clock arrival | whole sign-off, f9d3bd8 |
| about 80,000 instances, walk slots 4 to 16 | 84,440 synthesized cells at 4 slots, 103,630 placed | whole sign-off, f9d3bd8 |
| 18 SRAM macros placed flat | 18, on grid, pins facing channels | whole sign-off, f9d3bd8 |
| outline a rectangle 2:1 wide, fixed at RTL freeze (at most 25,000 um2, aspect 1.99 to 2.01) | 223.56 x 111.78 um, 24,990 um2, aspect 2.0 | whole sign-off, f9d3bd8 |
| 62% utilization | 61.7% for the grown synthesized cells, 63.2% placed, by the plan's definition | floorplan and target check, f9d3bd8 |
| SLVT at most 25% of cells | 14.9% | final run, f9d3bd8 |
| signals on M1 to M7, M8 and M9 power only | signals on M2 to M7, M8 and M9 supply straps only | whole sign-off, f9d3bd8 |
| static IR drop at most 3% a rail | 3.17% VDD (fail), 2.06% VSS; 1.07% and 0.96% with M5 straps every 5.4 um | whole sign-off, f9d3bd8; `--only power,ir` on the trial layout of 1a721c9 |
| 15 x 15 um keep-out, 2 um halo, 35% from the west edge at mid-height | blocked on every layer, no cell or strap inside | floorplan and target check, f9d3bd8 |
| no global-route overflow in the macro channels | 0 | final run, f9d3bd8 |
| every SRAM pin reached without router violations | 0 router markers, 0 DRC markers | whole sign-off, f9d3bd8 |
| two lookups a cycle without bank conflict | 2.0 lookups a cycle | bench workload run, f9d3bd8 |
| a staging hit within 6 cycles | 6 cycles at most | bench workload run, f9d3bd8 |
| 12 slots finish a walk every 14 cycles | 41.62 cycles at 4 slots, 13.87 scaled to 12 | bench workload run, f9d3bd8 |

## Status

Revision A0 is **not signed off** yet. The second whole sign-off run
(f9d3bd8) passed every check but the static IR drop, which read 3.17% on VDD
at the clock root in a staging pair channel. The M5 straps now stand every
5.4 um (1a721c9), which a trial layout brought to 1.07%, and a third whole run
judges that layout. On that layout the project's own clock check reads 30.2 ps
of skew against the 30 ps that the tree is built for, where the layout before
it read 22.5 ps; it stands in [signoff/pending](signoff/pending). The A0 erratum, as the requirements state it, is shown at
full size by `+test=erratum_a0` and by the fill-pipeline protocol model.

The bench passes all twelve runs on A0 and, with the patches of `eco/`, on
B0. Coverage is 99.5% of lines and 98.9% of branches. The mutant runs catch
27 of 30 and 19 of 20; the four survivors are listed with their reasons in
the run record. The final netlist is proved equivalent to the RTL.

RTL freeze was declared at commit 89e51c9. One RTL change followed, for the
A0 erratum as the requirements state it (commit cef6e06, design review
DR-12). Revision B0 is an RTL patch in `eco/` and a scripted ECO on A0's
routed database.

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
