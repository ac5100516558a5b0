# Cluny-TLB speculative translation staging unit

`tlb_stage` keeps the translations of speculative page walks out of a core's
L2 TLB and walk cache until the load that caused them can no longer be
squashed, and drops them on a protection-domain switch. It serves two lookups
a cycle from 512 staged 4 KiB translations, walks guest and host page tables
in its walk slots, and holds accessed/dirty writes and walk-cache fills in a
log until commit. It is built flat in ASAP7 with 18 SRAM macros and closed at
1.3 GHz, and the same layout serves the 1.2 GHz grade.

The repository holds two revisions. A0 is the design as frozen; it has the
invalidation erratum that the requirements describe, for which the firmware
workaround in the integration notes is needed. B0 removes the erratum by a
functional ECO on A0's routed database: the RTL and bench patches in `eco/`,
and a scripted stage that adds the new logic, places it in the fill-buffer
region and routes only what changed.

![A0 placement with the macros, the fill-buffer fence and the keep-out, 223.6 x 111.8 um](runs/layout_a0.png)

## Targets and results

The block is closed at 1.3 GHz (769.2 ps), the grade of cores ratio-locked to
DDR5-5200, and the same layout is timed at 1.2 GHz with that grade's port
budgets. The figures are those of release 1.2: `make signoff` in a clean
clone of commit fd69295, followed by the release bars
([record](runs/release_1_2.rst)). That rebuild gave the same layouts as the
whole sign-off runs of the repaired RTL ([record](runs/rtl_repairs.rst)).
`runs/signoff.csv` holds the main figures of both revisions.

| target (specification) | A0 | B0, ECO on it | run |
|---|---|---|---|
| core clock 1.3 GHz at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | setup slack +17.3 ps | +17.3 ps | sign-off slack check |
| hold at SS and FF, 8 ps uncertainty | +13.2 ps (FF) | +13.2 ps (FF) | sign-off slack check |
| port budgets 277, 420, 383 and 346 ps of `clk`, 4 ns of `pclk` | met; worst path from `l2_rsp_valid` | met | sign-off slack check |
| 1.2 GHz grade on the same layout, with its own budgets | setup +49.4 ps (SS), hold +13.2 ps (FF) | setup +49.4 ps (SS), hold +13.2 ps (FF) | `make grade-1-2`, `make b0-grade-1-2` |
| standard-cell power on the workload at TT at 1.3 GHz at most 20.1 mW | 19.04 mW (45.45 mW less the macros' 26.42 mW) | 19.05 mW (45.47 mW less the macros' 26.42 mW) | sign-off power check and goals |
| SLVT at most 25% of cells | 19.2% | 19.2% | routed setup stage |
| utilization 62% by the plan's definition | 62.3% placed (target check, within its tolerance; see open items) | unchanged placement | target check |
| static IR drop at most 3% a rail | 1.14% VDD, 1.29% VSS | 1.14% VDD, 1.29% VSS | sign-off ir check |
| outline 2:1, at most 25,000 um2; macro places of release 1.0 | 223.56 x 111.78 um, 24,990 um2; the 18 macros at 1.0's places | the same | sign-off goals check, target check |
| signals on M1 to M7, M8 and M9 power only; keep-out; macro channels; SRAM pins | met; no overflow in the channels, no router marker | met | sign-off routing and drc checks, target and macro channel checks |
| two lookups a cycle, a hit within 6 cycles, a walk every 14 cycles at 12 slots | 2.0, 6, 13.87 (41.62 at 4 slots); 13.97 in a steady run | the same, with the B0 bench patch | bench workload run, goals; `make walk-rate` |
| B0: at most 300 of A0's cells moved or resized; macros, pins, clock tree and grid frozen | n/a | 13 moved and 53 resized; 141 added, 3 removed; straps and macros unchanged | sign-off frozen and goals checks, layout comparison |
| B0: no stale translation staged after an invalidation | A0 stages one (the erratum, `+test=erratum_a0`) | none | sign-off bench check |

Both sign-off runs ended SIGNOFF PASS (A0 29 checks, B0 30 checks), as did
both release runs, and the project's own checks passed on both: scan shift through every chain, four-state reset,
the clock report (28.8 ps of skew in A0 and 29.0 ps in B0, against 30 ps),
the macro channels, the floorplan and scan targets and B0's design-in, B0's
equivalence with its RTL and its layout comparison with A0. Mutants caught:
27 of 30 and 18 of 20 in control logic on A0, 27 of 30 and 18 of 20 on B0.

## Releases

| release | commit | content |
|---|---|---|
| 1.0 | f1b9571 | A0 and B0 at 1.2 GHz, release bars passed ([record](runs/signoff_clean_clone.rst)) |
| 1.1 | c472e5d | power recovered at 1.2 GHz, `make signoff` from a clean clone passed ([record](runs/release_1_1.rst)) |
| 1.2 | fd69295 | the 1.3 GHz grade ([record](runs/grade_1_3_ghz.rst)) and the repairs of five faults of both revisions ([record](runs/rtl_repairs.rst)); `make signoff` from a clean clone and the release bars passed ([record](runs/release_1_2.rst)) |

A release is built from its commit in a clone with an empty `build` by
`make signoff`. The B0 netlist patch of the 1.3 GHz layout before the
repairs stays in `eco/previous/62bf63c/`, outside the build and CI; it runs at
commit 62bf63c, whose `eco/patch/` holds the same files.
The commits after fd69295 add the steady walk-rate bench with its target in
the Makefile, records and document changes; no file that `make signoff`
builds from or judges changed.

## What stays open

- The placed utilization is 62.3% by the target check, over the 62% that the
  1.3 GHz grade states (the check passes within its tolerance of 4 points);
  the repairs added 447 synthesized cells.
- The clock report's skew leaves 1.2 ps (A0) and 1.0 ps (B0) under its
  30 ps bound.
- Mutant 94 (`u_registers.prst_early` stuck at 0) survives: it delays only the
  clear of a request raised before `presetn` fell, which the core has taken
  by then at any allowed `clk`, so no port shows it. The locked bench catches
  18 of the 20 control mutants by itself; the extra benches do not count at a
  release (the bar is 14 of 20).
- The locked bench's run `+test=inv_handoff` fails in the project's own runs
  at exactly 0.7692 ns (its sweep case sees the row only after the clear); at
  0.77 ns, which sign-off applies, and at 0.75, 0.8 and 0.8333 ns it passes.
- In a steady stream of walks ([record](runs/walk_interval_steady.rst)) the
  scaled walk interval is 13.93 to 13.99 cycles with a lookup offered on both
  ports in every cycle, 0.01 cycles over the goal at 16 slots with the walk
  cache on, and 14.05 to 14.21 at 12 and 16 slots when lookups come on 60% or
  35% of the cycles. With the walk cache on and up to 98 loads in flight at
  12 slots, only one walk in 19.70 cycles returned a translation, the rest
  answering retry for want of a chunk.
- The A0 erratum: A0 can stage a stale translation after a broadcast
  invalidation, as the requirements describe. Firmware must follow the
  workaround in the integration notes; B0 has no erratum.
- Design review DR-16 (critical): page invalidations of kinds 3 and 4 miss the
  other 4 KiB pieces of a large page in both revisions; an integration limit
  (large mappings are invalidated with kind 2, 1 or 0).
- Design review DR-27 (critical) and DR-20 are settled by limits in the
  integration notes, without an RTL change.
- The ECO's patch search is not repeatable, so B0 is built from the committed
  patch in `eco/patch/`.
- Estimates: every figure on a path into or out of an SRAM, and power and IR
  drop, rest on the kit's typical-only SRAM view and the specification's macro
  power. The DRC deck ran on the windows that sign-off draws, and LVS traced
  the GDS's metal to the cells' pins, since the kit has no LVS deck.

## Using the repository

You need the sign-off command `signoff`, which judges every result, and the
synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst) with their versions and the step each
runs. The open tools (OpenROAD, KLayout, Verilator, Yosys, rumur) come from
the machine or from Debian's packages.

| command | what it does |
|---|---|
| `make check` | the test command: the checks that run on every landing (model tests, bench, coverage and mutants through sign-off, A0's flow through detailed routing, the flow check, the floorplan and scan targets, the early sign-off and the equivalence proof, then the B0 ECO on A0's routed database with its equivalence and layout comparison, and B0's bench through sign-off) |
| `make sim` | every bench run in the simulator |
| `make model` | the reference-model tests and the two protocol models (outside CI) |
| `make place`, `make route`, `make final`, `make views` | A0's layout stages and hand-off views, in `build/flow` |
| `make eco`, `make b0-final`, `make b0-views` | the B0 ECO on A0's routed database, B0's final layout and its hand-off views, in `build/b0/flow` |
| `make checks`, `make b0-checks` | the project's own checks: scan shift, four-state reset, clock tree, macro channels and B0 design-in on A0; scan shift, four-state reset, clock tree, macro channels, layout comparison and equivalence on B0 |
| `make walk-rate` | the steady walk interval at 4, 12 and 16 slots, with the walk cache off and on (outside CI) |
| `make grade-1-2` | the final layout timed at the 1.2 GHz grade with that grade's port budgets |
| `make stage-paths PATHS_STAGE=5_1_grt` | the worst paths of a saved stage by class, with the endpoints below zero |
| `make eco-patch` | a new search for B0's netlist patch on A0's routed database, written into `eco/patch/` |
| `make signoff` | both revisions from a clean build to GDS and views, then the whole sign-off of each and the project's own checks |

The documents are in [doc/](doc/index.rst): the specification, the interface,
the integration notes (with the hand-off views of both revisions and the A0
workaround) and the design review. Runs and their records are in
[runs/](runs/README.rst).
