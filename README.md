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

## Release 1.2: the 1.3 GHz grade

The cores also ship ratio-locked to DDR5-5200, so the block is closed at
1.3 GHz (769.2 ps) at the same corner, with the port budgets scaled by the
period and a standard-cell power limit of 20.1 mW. A0 was laid out again and
B0 made again by the ECO on the new A0 routed database, with a new netlist
patch in `eco/patch/`. Four changes closed the grade, each judged at global
route and then on the final layout
([record](runs/grade_1_3_ghz.rst)):

- The registers add the counted events a cycle later, so the squash compares
  no longer run into the 32-bit counter adders (one RTL change; a counter
  shows an event one cycle later, as the interface states).
- The routed repair routes a round for any gain.
- The L2 arbiter is drawn to the L2 response pins, where it decodes each
  response and forms the next read in the same cycle.
- The clock tree is balanced to a 12 ps aim.

The paths from the fill-buffer entries through the staging write-enable term
are repaired with 15 ps beyond the general margin, for the B0 ECO (design
review FG-2). A new bench file, `tests/walk_squash_tb.sv`, kills the one
mutant that the RTL change's new draw let survive the locked bench.

Release 1.2 is not yet named. Whole sign-off runs on the layouts of this
branch gave SIGNOFF PASS on A0 (28 checks) and on B0 (29 checks), and the
project's own checks passed on both, but there has been no `make signoff`
from a clean clone of a release commit, and the release bars (`signoff run
--release`) have not been run. The figures below come from those whole runs: A0 on the layout of
commit 65dbcbd ([record](runs/signoff_a2_whole_run.rst)) and B0 on the ECO
of commit c0df22a ([record](runs/signoff_b2_whole_run.rst)).

| target (specification, 1.3 GHz grade) | A0 | B0, ECO on it | run |
|---|---|---|---|
| core clock 1.3 GHz at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty; at least +10 ps | setup slack +27.6 ps | +26.6 ps | sign-off slack check |
| hold at SS and FF, 8 ps uncertainty; at least +5 ps | +13.1 ps (FF) | +13.0 ps (FF) | sign-off slack check |
| port budgets 277, 420, 383 and 346 ps of `clk`, 4 ns of `pclk` | met; worst port path +27.6 ps (`l2_rsp_valid`) | met | sign-off slack check |
| 1.2 GHz grade on the same layout, with its own budgets | setup +57.8 ps (SS), hold +13.1 ps (FF) | setup +56.9 ps (SS), hold +13.0 ps (FF) | `make grade-1-2` |
| standard-cell power on the workload at TT at 1.3 GHz at most 20.1 mW | 19.11 mW (45.53 mW less the macros' 26.42 mW) | 19.12 mW (45.54 mW less the same) | sign-off power check and goals |
| SLVT at most 25% of cells | 15.1% | 15.2% | final netlist |
| utilization at most 62% by the plan's definition | 61.9% placed (target check); 67.1% with the repairs and tree of the final layout | unchanged placement | target check |
| clock skew within the 30 ps that the tree is judged against | 24.2 ps | 24.0 ps | project clock report |
| static IR drop at most 3% a rail | 1.15% VDD, 1.44% VSS | 1.15% VDD, 1.45% VSS | sign-off ir check |
| outline 2:1, at most 25,000 um2; macro places of 1.0 | 223.56 x 111.78 um, 24,990 um2; the 18 macros at 1.0's places | the same | sign-off goals check, target check |
| signals on M1 to M7, M8 and M9 power only; keep-out; macro channels; SRAM pins | met; no overflow in the channels, no router marker | met | sign-off routing and drc checks, target and macro channel checks |
| two lookups a cycle, a hit within 6 cycles, a walk every 14 cycles at 12 slots | 2.0, 6, 13.87 (41.62 at 4 slots) | the same, with the B0 bench patch | bench workload run, goals |
| B0: at most 300 of A0's cells moved or resized; macros, pins, clock tree and grid frozen | n/a | none moved or resized, 192 added and 11 removed; straps and macros unchanged | sign-off frozen and goals checks, layout comparison |

| figure | 1.1 A0 | 1.2 A0 | 1.1 B0 | 1.2 B0 |
|---|---|---|---|---|
| clock | 1.2 GHz | 1.3 GHz | 1.2 GHz | 1.3 GHz |
| setup slack, SS | +32.3 ps | +27.6 ps | +28.7 ps | +26.6 ps |
| hold slack, FF | +11.1 ps | +13.1 ps | +10.9 ps | +13.0 ps |
| standard-cell power on the workload at TT | 16.94 mW | 19.11 mW | 16.95 mW | 19.12 mW |
| SLVT share of cells | 13.0% | 15.1% | 13.1% | 15.2% |
| standard-cell area | 11,952 um2 | 12,144 um2 | 11,974 um2 | 12,157 um2 |
| clock gates | 207 | 207 | 207 | 207 |
| clock skew, project clock report | 28.5 ps | 24.2 ps | 28.8 ps | 24.0 ps |
| B0: A0 cells moved or resized | n/a | n/a | 126 | 0 |
| mutants caught (all, control) | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 (18 by the locked bench) | 27 of 30, 19 of 20 | 27 of 30, 18 of 20 |

Open in release 1.2:

- No `make signoff` from a clean clone of a release commit, and no release
  bars, yet.
- The locked bench catches 18 of the 20 control mutants by itself; mutant 109
  (`walk_engine.sv:492`) is caught only by the extra bench, which does not
  count at a release (the bar is 14 of 20). B0's configuration does not run
  the extra bench, so 109 survives in B0's draw.
- The locked bench's run `+test=inv_handoff` fails in the project's own runs
  at exactly 0.7692 ns: in its case of a sweep against lookups of one page
  with random gaps, the lookups see the row only after its clear. The same
  happens on release 1.1's RTL; at 0.75, 0.77 (what sign-off applies), 0.8
  and 0.8333 ns it passes.

## Release 1.1

Release 1.1 recovers standard-cell power at 1.2 GHz in both revisions with
the RTL as frozen at release 1.0. Synthesis puts a clock gate on every set of
64 or more register bits that share an enable, 84 gates for 3,147 bits, most
of them on the log's key registers. The scan stage opens them with
`scan_en`. After the routed setup repair, SLVT cells with 100 ps of slack go
back to LVT. A0 was laid out again, and B0 made again by the ECO on the new
A0 routed database, with a new netlist patch in `eco/patch/` and routed repair
sessions that hold the frozen clock tree. The bench is that of release 1.0,
which is locked for this release.
[runs/power_recovery.rst](runs/power_recovery.rst) records the five trials
and the figures by group. An earlier form with RTL clock gates on the staging
state (18.4 mW) moved the mutant draw, of which the locked bench caught 25 of
30, and it was taken out.

Release 1.1 is commit c472e5d, and it stays buildable from that commit:
check it out into a clone with an empty `build` and run `make signoff`. A clone of it with an empty build and an
empty HOME ran `make signoff` as one command in 233 minutes: it rebuilt both
revisions to GDS and views, and sign-off ended SIGNOFF PASS on A0 (29 checks)
and on B0 (30 checks), with the project's own checks passing on both
([record](runs/release_1_1.rst)). The routed DEFs have the SHA-256
9e494f04f1c832c9... (A0) and 77333bd5083124d6... (B0), the same as those of
the whole sign-off runs of A0 on the layout of commit ce66347 and of B0 on
the ECO of commit 6d80de3, from which the figures below come.

| figure | 1.0 A0 | 1.1 A0 | 1.0 B0 | 1.1 B0 |
|---|---|---|---|---|
| standard-cell power on the workload at TT | 21.9 mW | 16.94 mW | 21.9 mW | 16.95 mW |
| total power, with the macros' 26.4 mW | 48.3 mW | 43.4 mW | 48.3 mW | 43.4 mW |
| setup slack, SS | +22.5 ps | +32.3 ps | +23.1 ps | +28.7 ps |
| hold slack, FF | +12.4 ps | +11.1 ps | +12.8 ps | +10.9 ps |
| clock skew, project clock report | 23.7 ps | 28.5 ps | 23.8 ps | 28.8 ps |
| SLVT share of cells | 14.0% | 13.0% | 14.1% | 13.1% |
| standard-cell area | 12,101.7 um2 | 11,951.6 um2 | 12,120.8 um2 | 11,974.2 um2 |
| clock gates | 123 | 207 | 123 | 207 |
| B0: A0 cells moved or resized (at most 300) | n/a | n/a | 61 | 126 (72 moved, 54 resized; 333 added, 106 removed) |
| mutants caught (all, control) | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| sign-off | release run, PASS | `make signoff` from a clean clone, PASS | release run, PASS | `make signoff` from a clean clone, PASS |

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

## Release 1.1 targets and results

A0's figures come from its second whole sign-off run of release 1.1, on the
layout of commit ce66347 ([record](runs/signoff_a1_second_whole_run.rst)),
and B0's from its whole sign-off run on the ECO of commit 6d80de3 ([record](runs/signoff_b1_whole_run.rst)). Records are in [runs/](runs/README.rst), and
`runs/signoff.csv` holds the main figures of both.

| target (specification, release 1.1) | A0 | B0, ECO on it | run |
|---|---|---|---|
| core clock 1.2 GHz at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty; at least +10 ps | setup slack +32.3 ps | setup slack +28.7 ps | sign-off slack check |
| hold at SS and FF, 8 ps uncertainty; at least +5 ps | hold slack +11.1 ps (FF) | hold slack +10.9 ps (FF) | sign-off slack check |
| APB clock 100 MHz, asynchronous; scan shift 100 MHz | shift setup +193.1 ps, hold +11.1 ps | shift setup +193.7 ps, hold +10.9 ps | sign-off slack check |
| standard-cell power on the workload at TT at most 18.6 mW (15% below 1.0) | 16.94 mW (43.37 mW less the macros' 26.43 mW) | 16.95 mW (43.38 mW less the macros' 26.43 mW) | sign-off power check and goals |
| clock skew within the 30 ps that the tree is judged against | 28.5 ps | 28.8 ps | project clock report |
| SLVT at most 25% of cells, and not above 1.0's 14.1% | 13.0% | 13.1% | final netlist |
| static IR drop at most 3% a rail | 0.91% VDD, 1.05% VSS | 0.91% VDD, 1.06% VSS | sign-off ir check |
| outline a rectangle 2:1 wide, fixed at RTL freeze (at most 25,000 um2, aspect 1.99 to 2.01); macro places of 1.0 | 223.56 x 111.78 um, 24,990 um2; the 18 macros at 1.0's places | the same | sign-off goals check, target check |
| signals on M1 to M7, M8 and M9 power only | signals on M2 to M7 | the same | sign-off routing check |
| 15 x 15 um keep-out, 2 um halo, 35% from the west edge at mid-height | blocked on every layer, no cell or strap inside | unchanged | target check (A0), layout comparison (B0) |
| no global-route overflow in the macro channels | 0 | 0 | macro channel check |
| every SRAM pin reached without router violations | 0 router markers, 0 DRC markers | 0 router markers, 0 DRC markers | sign-off routing and drc checks, macro channel check |
| two lookups a cycle, a hit within 6 cycles, 12 slots finish a walk every 14 cycles | 2.0, 6, 13.87 (41.62 at 4 slots) | the same, with the B0 bench patch | bench workload run |
| B0: at most 300 of A0's cells moved or resized; macros, pins, clock tree and grid frozen | n/a | 72 moved and 54 resized, 333 added and 106 removed; supply straps on M1 to M7 and macros unchanged | sign-off frozen and goals checks, layout comparison |
| B0: no stale translation staged after an invalidation | A0 stages one (the erratum, `+test=erratum_a0`) | none, by `+test=erratum_a0` with the B0 bench patch | sign-off bench check |

## Status of release 1.1, and what stays open

Release 1.1 (commit c472e5d) is signed off in both revisions: one `make
signoff` from a clean clone gave SIGNOFF PASS on A0 (29 checks) and on B0
(30 checks), and the project's own checks passed. Release 1.0 (f1b9571) stays
buildable from its own commit.

The project's own checks passed on both 1.1 layouts: scan shift through every
chain, four-state reset, the clock report (28.5 ps of skew in A0 and 28.8 ps
in B0, against 30 ps), the macro channels (no overflow), the floorplan and
scan targets and the B0 design-in on A0, and the layout comparison of B0 with
A0. Both final netlists are proved equal to their RTL. The bench passes all
twelve runs on A0 and, with the patches of `eco/`, on B0.

Open, and known (the points on the A0 erratum, DR-16, DR-27, DR-20, the
patch search and the estimates hold for release 1.2 too):

- The release bars of sign-off (`signoff run --release`) were not run on
  release 1.1.
- The clock report's skew is 1.5 ps (A0) and 1.2 ps (B0) under its bound in
  release 1.1; release 1.2's tree leaves 5.8 ps.
- The staging state (2.3 mW) and the lookup checks' stage registers (1.5 mW)
  stay on the free clock. The staging state has no enable in the RTL.
- The bench does not kill two mutants of an RTL draw that RTL clock gates on
  the staging state gave (a compare in the walk slot's held fill, and entry 16
  of each group of 32 staging entries set valid by a reset); the draw of the
  RTL as it stands does not select them ([record](runs/signoff_a1_whole_run.rst)).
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

RTL freeze was declared at commit 89e51c9. One RTL change followed, for the
A0 erratum as the requirements state it (commit cef6e06, design review
DR-12). The clock gates that release 1.1 first put into the RTL (commit
5647209) were taken out again (commit 9dfe190), so the RTL of release 1.1 is
that of release 1.0.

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
| `make grade-1-2` | the final layout timed at the 1.2 GHz grade with that grade's port budgets |
| `make stage-paths PATHS_STAGE=5_1_grt` | the worst paths of a saved stage by class, with the endpoints below zero |
| `make eco-patch` | a new search for B0's netlist patch on A0's routed database, written into `eco/patch/` |
| `make signoff` | both revisions from a clean build to GDS and views, then the whole sign-off of each and the project's own checks |

The documents are in [doc/](doc/index.rst): the specification, the interface,
the integration notes (with the hand-off views of both revisions and the A0
workaround) and the design review. Runs and their records are in
[runs/](runs/README.rst).
