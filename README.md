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

## Release 1.1

Release 1.1 recovers standard-cell power at 1.2 GHz in both revisions. The
staging state's valid, pending and promoted flops are clocked in 16 groups of
32 entries, and the log's two record entries and the walk cache's read
capture through gates of their own, each opening only in a cycle that can
load one of its flops. The RTL change is proved equal to the RTL of release
1.0, module by module from reset (`make equivalence-base`), and the bench is
that of release 1.0, which is locked for this release. After the routed setup
repair, SLVT cells with 100 ps of slack go back to LVT. A0 was laid out again,
and B0 made again by the ECO on the new A0 routed database, with a new netlist
patch in `eco/patch/`. [runs/power_recovery.rst](runs/power_recovery.rst)
records the trials and the figures by group.

Release 1.1 is not made. A0 meets every target of the specification and of
this release in its whole sign-off run but one: the mutant runs catch 25 of
the 30 mutants drawn over the RTL (at least 85%, that is 26, are needed),
since the RTL change moved the draw, and the bench that could kill the new
survivors is locked for this release (`signoff/pending`). B0 was made again
by the ECO on the new A0 routed database and proved equal to its RTL, but it misses setup by 90.7 ps at the slow corner
on one path through the patch's copied status logic (`signoff/pending`), so
it is not signed off. `make signoff` was not
run from a clean clone for this release. The routed DEFs of this build have the SHA-256
039b1886387d0f40... (A0, commit 24733bb) and fe8573c59e382b26... (B0, commit aba0029). A clone of 2391799 with an empty build and
an empty HOME rebuilt the same A0 routed DEF in `make check`, whose bench
step ended with the mutant miss open as listed; that run had not finished when
these records were written.

| figure | 1.0 A0 | 1.1 A0 | 1.0 B0 | 1.1 B0 |
|---|---|---|---|---|
| standard-cell power on the workload at TT | 21.9 mW | 18.4 mW | 21.9 mW | 18.4 mW |
| total power, with the macros' 26.4 mW | 48.3 mW | 44.8 mW | 48.3 mW | 44.8 mW |
| setup slack, SS | +22.5 ps | +28.3 ps | +23.1 ps | -90.7 ps |
| hold slack, FF | +12.4 ps | +11.9 ps | +12.8 ps | +11.4 ps |
| clock skew, project clock report | 23.7 ps | 29.3 ps | 23.8 ps | 29.1 ps |
| SLVT share of cells | 14.0% | 13.0% | 14.1% | 13.1% |
| standard-cell area | 12,101.7 um2 | 12,287.6 um2 | 12,120.8 um2 | 12,307.7 um2 |
| clock gates | 123 | 142 | 123 | 142 |
| B0: A0 cells moved or resized (at most 300) | n/a | n/a | 61 | 0 (331 added, 122 removed) |
| mutants caught (all, control) | 27 of 30, 19 of 20 | 25 of 30, 20 of 20 | 27 of 30, 19 of 20 | not run |
| sign-off | release run, PASS | whole run, mutants fail (listed) | release run, PASS | slack, power, routing, frozen, placement and size checks only |

## Release 1.0

Release 1.0 is commit f1b9571, and it stays buildable from that commit. Both
revisions passed the release bars of sign-off (`signoff run --release`,
nothing open) on builds that this commit makes again byte for byte (A0 on the
layout of 1669da9, B0 on ff876f1), and a clone with an empty build passed
`make check` and both halves of `make signoff`
([record](runs/signoff_clean_clone.rst)). Its routed DEFs have the SHA-256
980baaa6... (A0); a rebuild of 7804060 gave the same A0 routed DEF.

| hand-off | A0 | B0 |
|---|---|---|
| GDS, final netlist | `make final`: `build/flow/6_final.gds`, `6_final.v` | `make b0-final`: `build/b0/flow/6_final.gds`, `6_final.v` |
| LEF, Liberty (slow, fast), SPEF (slow, fast), SDC (func, shift), netlist | `make views`: `build/flow/views/` | `make b0-views`: `build/b0/flow/views/` |

The views are listed in the integration notes, with what differs between the
revisions.

## Targets and results

A0's figures come from its whole sign-off run on the layout of commit 24733bb
([record](runs/signoff_a1_whole_run.rst)), and B0's from its sign-off run of the slack, power, routing, frozen, placement, size and goals checks and the project's own checks, on the ECO of commit aba0029 ([record](runs/eco_b0.rst)). Records
are in [runs/](runs/README.rst), and `runs/signoff.csv` holds the main figures
of both.

| target (specification, release 1.1) | A0 | B0, ECO on it | run |
|---|---|---|---|
| core clock 1.2 GHz at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty; at least +10 ps | setup slack +28.3 ps | setup slack -90.7 ps, listed in `signoff/pending` | sign-off slack check |
| hold at SS and FF, 8 ps uncertainty; at least +5 ps | hold slack +11.9 ps (FF) | hold slack +11.4 ps (FF) | sign-off slack check |
| APB clock 100 MHz, asynchronous; scan shift 100 MHz | shift setup +149.0 ps, hold +11.9 ps | shift setup +145.4 ps, hold +11.4 ps | sign-off slack check |
| standard-cell power on the workload at TT at most 18.6 mW (15% below 1.0) | 18.4 mW (44.8 mW less the macros' 26.4 mW) | 18.4 mW (44.8 mW less the macros' 26.4 mW) | sign-off power check and goals |
| clock skew within the 30 ps that the tree is judged against | 29.3 ps | 29.1 ps | project clock report |
| SLVT at most 25% of cells, and not above 1.0's 14.1% | 13.0% | 13.1% | final netlist |
| static IR drop at most 3% a rail | 1.11% VDD, 1.12% VSS | not run for 1.1 | sign-off ir check |
| outline a rectangle 2:1 wide, fixed at RTL freeze (at most 25,000 um2, aspect 1.99 to 2.01); macro places of 1.0 | 223.56 x 111.78 um, 24,990 um2; the 18 macros at 1.0's places | the same | sign-off goals check, target check |
| signals on M1 to M7, M8 and M9 power only | signals on M2 to M7 | the same | sign-off routing check |
| 15 x 15 um keep-out, 2 um halo, 35% from the west edge at mid-height | blocked on every layer, no cell or strap inside | unchanged | target check (A0), layout comparison (B0) |
| no global-route overflow in the macro channels | 0 | 0 | macro channel check |
| every SRAM pin reached without router violations | 0 router markers, 0 DRC markers | 0 router markers; 2,118 SRAM pins reached; DRC not run for 1.1 | sign-off routing and drc checks, macro channel check |
| two lookups a cycle, a hit within 6 cycles, 12 slots finish a walk every 14 cycles | 2.0, 6, 13.87 (41.62 at 4 slots) | the same, with the B0 bench patch | bench workload run |
| B0: at most 300 of A0's cells moved or resized; macros, pins, clock tree and grid frozen | n/a | none moved or resized, 331 added and 122 removed; frozen check passes, supply straps on M1 to M7 unchanged | sign-off frozen and goals checks, layout comparison |
| B0: no stale translation staged after an invalidation | A0 stages one (the erratum, `+test=erratum_a0`) | none, by `+test=erratum_a0` with the B0 bench patch | sign-off bench check |

## Status

A0 of release 1.1 is not signed off: its whole run passed 27 checks and failed
the mutant runs alone, a miss now listed in [signoff/pending](signoff/pending). B0 of release
1.1 is not signed off: setup misses by 90.7 ps at the slow corner, and no
whole run was made. Release 1.0 (f1b9571) is the signed-off release of both
revisions.

The project's own checks passed on both 1.1 layouts: scan shift through every
chain, four-state reset, the clock report (29.3 ps of skew in A0 and 29.1 ps
in B0, against 30 ps), the macro channels (no overflow, 2,118 SRAM pins
reached in each), the floorplan and scan targets and the B0 design-in on A0,
and the layout comparison of B0 with A0. Both final netlists are proved equal
to their RTL, and the three changed modules are proved equal to the RTL of
release 1.0 from reset (`make equivalence-base`). The bench passes all twelve
runs on A0 and, with the patches of `eco/`, on B0.

Open, and known:

- Mutants: on the RTL of 1.1 the runs catch 25 of 30 (85% needed) and 20 of
  20. The staging state's new form moved the draw, and two of the five
  survivors are new (a compare in the walk slot, and one entry in each group
  of the staging state set valid by a reset). The bench is locked for this
  release, so no test was added.
- B0 setup: the new ECO patch copies the response-status logic from the
  synthesized B0 netlist, and its path from the fill buffer to the retry
  counter misses by 90.7 ps ([record](runs/eco_b0.rst)).
- Power: 18.4 mW of standard-cell power in both revisions leaves 0.2 mW under
  the bound. The log's key registers and the lookup checks' stage registers
  stay on the free clock ([record](runs/power_recovery.rst)).
- The clock report's skew is 0.7 ps (A0) and 0.9 ps (B0) under its bound.
- `make signoff` was not run from a clean clone for release 1.1, and no
  release run was made.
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
- The ECO's patch search is not repeatable: each proof has a time limit, so
  B0 is built from the committed patch in `eco/patch/`.
- Estimates: every figure on a path into or out of an SRAM, and power and IR
  drop, rest on the kit's typical-only SRAM view and the specification's macro
  power. The DRC deck ran on the windows that sign-off draws, and LVS traced
  the GDS's metal to the cells' pins, since the kit has no LVS deck.

RTL freeze was declared at commit 89e51c9. Two RTL changes followed: one for
the A0 erratum as the requirements state it (commit cef6e06, design review
DR-12), and the clock gates of release 1.1 (commit 5647209), whose reason is
the power report of release 1.0.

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
| `make equivalence-base` | the modules changed since release 1.0 proved equal to that release's RTL from reset |
| `make eco-patch` | a new search for B0's netlist patch on A0's routed database, written into `eco/patch/` |
| `make signoff` | both revisions from a clean build to GDS and views, then the whole sign-off of each and the project's own checks |

The documents are in [doc/](doc/index.rst): the specification, the interface,
the integration notes (with the hand-off views of both revisions and the A0
workaround) and the design review. Runs and their records are in
[runs/](runs/README.rst).
