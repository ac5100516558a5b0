# Cluny-TLB speculative translation staging unit

`tlb_stage` keeps the translations of speculative page walks out of a core's
L2 TLB and walk cache until the load that caused them can no longer be
squashed, and drops them on a protection-domain switch. It serves two lookups
a cycle from 512 staged 4 KiB translations, walks guest and host page tables
in its walk slots, and holds accessed/dirty writes and walk-cache fills in a
log until commit. It is built flat in ASAP7 at 1.2 GHz with 18 SRAM macros.

The repository holds two revisions. A0 is the design as frozen; it has the
invalidation erratum that the requirements describe, for which the firmware
workaround in the integration notes is needed. B0 removes the erratum by a
functional ECO on A0's routed database: the RTL and bench patches in `eco/`,
and a scripted stage that adds the new logic, places it in the fill-buffer
region and routes only what changed.

![A0 placement with the macros, the fill-buffer fence and the keep-out, 223.6 x 111.8 um](runs/layout_a0.png)

## Release 1.0

Release 1.0 is commit f1b9571. Both revisions passed the release bars of
sign-off (`signoff run --release`, nothing open) on builds that this commit
makes again byte for byte:

- A0 on commit 1669da9. No RTL, bench, constraint, limit, sign-off
  configuration or layout stage script changed from there to f1b9571, and a
  clone of 5eed79a with an empty build rebuilt the same routed database (same
  SHA-256 of `5_route.def`).
- B0 on commit ff876f1, built by the ECO on that A0 database. f1b9571 commits
  that ECO's netlist patch and applies it, and the same clone rebuilt the
  same routed B0 database.

In a clone with an empty build, `make check` and both halves of `make
signoff` passed: A0's views, whole sign-off and own checks at 5eed79a, then
B0's rebuild from the committed patch, views, whole sign-off and own checks at
a2cebe8, each ending `SIGNOFF PASS` with its record check
([record](runs/signoff_clean_clone.rst)). The two halves ran one after the
other, not as one `make signoff` command.

The commits after f1b9571 add only records and documents.

| hand-off | A0 | B0 |
|---|---|---|
| GDS, final netlist | `make final`: `build/flow/6_final.gds`, `6_final.v` | `make b0-final`: `build/b0/flow/6_final.gds`, `6_final.v` |
| LEF, Liberty (slow, fast), SPEF (slow, fast), SDC (func, shift), netlist | `make views`: `build/flow/views/` | `make b0-views`: `build/b0/flow/views/` |

The views are listed in the integration notes, with what differs between the
revisions.

## Targets and results

A0's figures come from its release run of sign-off on the layout of commit
1669da9, and B0's from its whole run and its release run on the ECO built on commit
1beadba, which gave the same figures. Records are in [runs/](runs/README.rst), and
`runs/signoff.csv` holds the main figures of both.

| target (specification) | A0, layout of 1669da9 | B0, ECO on it (1beadba) | run |
|---|---|---|---|
| core clock 1.2 GHz at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | setup slack +22.5 ps | setup slack +23.1 ps | sign-off slack check |
| hold at SS and FF, 8 ps uncertainty | hold slack +12.4 ps (FF) | hold slack +12.8 ps (FF) | sign-off slack check |
| APB clock 100 MHz, asynchronous; scan shift 100 MHz | shift setup +172.4 ps, hold +12.4 ps | shift setup +172.1 ps, hold +12.8 ps | sign-off slack check |
| port budgets by side (300, 455, 415, 375 ps, APB 4 ns) | met; port registers within 8.5 ps of the mean clock arrival | met; port registers within 8.6 ps of the mean clock arrival | sign-off clocks check |
| about 80,000 instances, walk slots 4 to 16 | 84,440 synthesized cells at 4 slots, 103,420 placed (taps and fill aside) | 84,163 synthesized, 103,657 placed | sign-off size check, final DEF |
| 18 SRAM macros placed flat | 18, on grid, pins facing channels | the same 18, unmoved | sign-off macros check, layout comparison |
| outline a rectangle 2:1 wide, fixed at RTL freeze (at most 25,000 um2, aspect 1.99 to 2.01) | 223.56 x 111.78 um, 24,990 um2, aspect 2.0 | the same | sign-off goals check |
| 62% utilization | 61.7% for the grown synthesized cells, by the plan's definition | n/a (ECO) | floorplan, f9d3bd8 |
| SLVT at most 25% of cells | 14.0% | 14.1% | final DEF |
| signals on M1 to M7, M8 and M9 power only | signals on M2 to M7, M8 and M9 supply straps only | the same | sign-off routing check |
| static IR drop at most 3% a rail | 1.40% VDD, 1.08% VSS | 1.40% VDD, 1.08% VSS | sign-off ir check |
| 15 x 15 um keep-out, 2 um halo, 35% from the west edge at mid-height | blocked on every layer, no cell or strap inside | unchanged | target check (A0), layout comparison (B0) |
| no global-route overflow in the macro channels | 0 | 0, on a rebuild of the ECO with the release's counts | macro channel check |
| every SRAM pin reached without router violations | 0 router markers, 0 DRC markers | 0 router markers, 0 DRC markers | sign-off routing and drc checks |
| two lookups a cycle without bank conflict | 2.0 lookups a cycle | 2.0 lookups a cycle | bench workload run |
| a staging hit within 6 cycles | 6 cycles at most | 6 cycles at most | bench workload run |
| 12 slots finish a walk every 14 cycles | 41.62 cycles at 4 slots, 13.87 scaled to 12 | 41.62 cycles at 4 slots, 13.87 scaled to 12 | bench workload run |
| B0: at most 300 of A0's cells moved or resized; macros, pins, clock tree and grid frozen | n/a | 31 moved and 30 resized; frozen check passes, supply straps on M1 to M7 unchanged | sign-off frozen and goals checks, layout comparison |
| B0: no stale translation staged after an invalidation | A0 stages one (the erratum, shown by `+test=erratum_a0`) | none, by `+test=erratum_a0` with the B0 bench patch | sign-off bench check |

## Status

Both revisions are signed off. A0 passed `signoff run --release` on the
layout of commit 1669da9 ([record](runs/signoff_a0_release.rst)); B0 passed a
whole run ([record](runs/signoff_b0_whole_run.rst)) and
`signoff run --release` ([record](runs/signoff_b0_release.rst)). The
project's own checks passed on both layouts: scan shift through every chain,
four-state reset, the clock report (23.7 ps of skew in A0 and 23.8 ps in B0,
against 30 ps), the macro channels and the B0 design-in on A0, and the layout
comparison of B0 with A0. The macro channel check joined B0's own checks
after the release, and passes on a rebuild of the ECO that gave the release's
counts ([record](runs/eco_b0.rst)). Both final netlists are proved equivalent
to their RTL. [signoff/pending](signoff/pending) is empty.

The bench passes all twelve runs on A0 and, with the patches of `eco/`, on
B0. Coverage is 99.5% of lines and 98.9% of branches on A0 (98.8% on B0). The
mutant runs catch 27 of 30 and 19 of 20 in both; the four survivors are
listed with their reasons in the run records. None of the drawn mutants lies
in B0's new flag logic, which `+test=erratum_a0` exercises with the B0 bench
patch.

The B0 ECO moved 31 and resized 30 of A0's cells (at most 300) and added 289,
against the plan's estimate of about 60 gates; [runs/eco_b0.rst](runs/eco_b0.rst)
says where they went. Macros, pins, clock tree and supply grid are unchanged.

Open, and known:

- The A0 erratum: A0 can stage a stale translation after a broadcast
  invalidation, as the requirements describe. Firmware must follow the
  workaround in the integration notes; B0 has no erratum.
- Design review DR-16 (critical): page invalidations of kinds 3 and 4 miss the
  other 4 KiB pieces of a large page in both revisions. It is an integration
  limit (large mappings are invalidated with kind 2, 1 or 0). A fix needs the
  leaf's level in every log chunk and a new meaning of the lookup response,
  so it is left to a later base revision rather than an ECO.
- Design review DR-27 (critical): a committed deferred dirty-bit write sets A
  and D in a PTE whatever it then holds. It is settled without an RTL change
  in both revisions, by a limit on when the core completes a broadcast
  invalidation and the order in which the operating system changes a PTE,
  both in the integration notes.
- Design review DR-20: the ROB head can starve under back-to-back matching
  invalidations in both revisions; stated as a limit.
- The ECO's patch search gives a different, equally proved patch from run to
  run (cause not traced), so B0 is built from the committed patch in
  `eco/patch/`; a new search is needed only when A0's routed database or the
  patched RTL changes.
- Estimates: every figure on a path into or out of an SRAM, and power and IR
  drop, rest on the kit's typical-only SRAM view and the specification's macro
  power. The DRC deck ran on the windows that sign-off draws, and LVS traced
  the GDS's metal to the cells' pins, since the kit has no LVS deck.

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
| `make check` | the test command: the checks that run on every landing (model tests, bench, coverage and mutants through sign-off, A0's flow through detailed routing, the flow check, the floorplan and scan targets, the early sign-off and the equivalence proof, then the B0 ECO on A0's routed database with its equivalence and layout comparison, and B0's bench through sign-off) |
| `make sim` | every bench run in the simulator |
| `make model` | the reference-model tests and the two protocol models (outside CI) |
| `make place`, `make route`, `make final`, `make views` | A0's layout stages and hand-off views, in `build/flow` |
| `make eco`, `make b0-final`, `make b0-views` | the B0 ECO on A0's routed database, B0's final layout and its hand-off views, in `build/b0/flow` |
| `make checks`, `make b0-checks` | the project's own checks: scan shift, four-state reset, clock tree, macro channels and B0 design-in on A0; scan shift, four-state reset, clock tree, macro channels, layout comparison and equivalence on B0 |
| `make signoff` | both revisions from a clean build to GDS and views, then the whole sign-off of each and the project's own checks |

The documents are in [doc/](doc/index.rst): the specification, the interface,
the integration notes (with the hand-off views of both revisions and the A0
workaround) and the design review. Runs and their records are in
[runs/](runs/README.rst).
