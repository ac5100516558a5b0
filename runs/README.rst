Runs
====

Each row is one run of the flow at full size on the commit named. Slack is
the slow corner for setup and the worse of both corners for hold, in ps.
Overflow is the global router's. DRC is the router's marker count. Area is the
standard-cell area without fill, in um2.

========  ==========  ============  ========  =======  ======  ========  =====  ======  ===============================
Run       Commit      Stage         WNS       TNS      Hold    Overflow  DRC    Area    Record
========  ==========  ============  ========  =======  ======  ========  =====  ======  ===============================
trial     cae6923     placement     -290      n/a      n/a     n/a       n/a    n/a     `trial placement <trial_placement.rst>`_
first     9194592     route         +2.1      0        +10.0   0         0      n/a     `first full pass <first_full_pass.rst>`_
tree      b85fc0c     final         +1.1      0        +10.1   0         0      11,938  `clock tree skew <clock_tree_skew.rst>`_
sign-off  b85fc0c     whole run     +20.0     0        +5.2    0         0      11,938  `first whole sign-off run <signoff_first_whole_run.rst>`_
ports     4ca45eb     final         +12.7     0        +10.0   0         0      n/a     `first whole sign-off run <signoff_first_whole_run.rst>`_
grid      4e2741c     final         +1.3      0        +10.0   0         0      n/a     `first whole sign-off run <signoff_first_whole_run.rst>`_
before    9176aa4     final         +1.8      0        +10.1   0         0      11,944  `closure of A0 <a0_closure.rst>`_
closure   f9d3bd8     final         +22.9     0        +12.8   0         0      12,081  `closure of A0 <a0_closure.rst>`_
sign-off  f9d3bd8     whole run     +22.9     0        +12.8   0         0      12,081  `second whole sign-off run of A0 <signoff_a0_second_whole_run.rst>`_
grid M5   1a721c9     final         +16.3     0        +11.9   0         0      n/a     `second whole sign-off run of A0 <signoff_a0_second_whole_run.rst>`_
sign-off  1a721c9     whole run     +16.3     0        +11.9   0         0      12,103  `third whole sign-off run of A0 <signoff_a0_third_whole_run.rst>`_
tree 20   1669da9     final         +22.5     0        +12.4   0         0      12,102  `clock tree skew <clock_tree_skew.rst>`_
release   1669da9     release run   +22.5     0        +12.4   0         0      12,102  `release run of A0 <signoff_a0_release.rst>`_
B0 ECO    1beadba     final         +23.1     0        +12.8   0         0      12,121  `B0 on the A0 database <eco_b0.rst>`_
B0 sign   1beadba     whole run     +23.1     0        +12.8   0         0      12,121  `whole sign-off run of B0 <signoff_b0_whole_run.rst>`_
B0 rel    ff876f1     release run   +23.1     0        +12.8   0         0      12,121  `release run of B0 <signoff_b0_release.rst>`_
gating 1  7804060+    final         -21.7     -377     +11.7   0         0      n/a     `power recovery <power_recovery.rst>`_
gating 2  7804060+    final         -30.4     -373     +10.7   0         0      n/a     `power recovery <power_recovery.rst>`_
gating 3  7804060+    final         -23.0     -252     +11.4   0         0      n/a     `power recovery <power_recovery.rst>`_
gating 4  7804060+    final         +28.2     0        +10.6   0         0      n/a     `power recovery <power_recovery.rst>`_
gating 4  24733bb     final         +28.3     0        +11.9   0         0      12,288  `power recovery <power_recovery.rst>`_
gating 4  24733bb     whole run     +28.3     0        +11.9   0         0      12,288  `whole sign-off run of A0, release 1.1 <signoff_a1_whole_run.rst>`_
B0 on 4   aba0029     final         -90.7     -3853    +11.4   0         0      12,308  `B0 on the A0 database <eco_b0.rst>`_
gating 5  ce66347     final         +32.3     0        +11.1   0         0      n/a     `power recovery <power_recovery.rst>`_
1.1 A0    ce66347     whole run     +32.3     0        +11.1   0         0      11,952  `second whole sign-off run of A0, release 1.1 <signoff_a1_second_whole_run.rst>`_
1.1 B0    6d80de3     final         +28.7     0        +10.9   0         0      n/a     `B0 on the A0 database <eco_b0.rst>`_
1.1 B0    6d80de3     whole run     +28.7     0        +10.9   0         0      11,974  `whole sign-off run of B0, release 1.1 <signoff_b1_whole_run.rst>`_
1.1 A0    c472e5d     make signoff  +32.3     0        +11.1   0         0      11,952  `release 1.1 from a clean clone <release_1_1.rst>`_
1.1 B0    c472e5d     make signoff  +28.7     0        +10.9   0         0      11,974  `release 1.1 from a clean clone <release_1_1.rst>`_
1.1 1.3G  96d0092     global route  -139.3    -17,481  +27.3   0         n/a    n/a     `closing A0 at 1.3 GHz <grade_1_3_ghz.rst>`_
trial 1   12b74e4     global route  -21.8     -893     +26.9   0         n/a    n/a     `closing A0 at 1.3 GHz <grade_1_3_ghz.rst>`_
trial 1   12b74e4     route         -64.7     -4,331   +15.0   0         0      n/a     `closing A0 at 1.3 GHz <grade_1_3_ghz.rst>`_
trial 2   4bb5dd8     final         -2.6      -9       +11.5   0         0      n/a     `closing A0 at 1.3 GHz <grade_1_3_ghz.rst>`_
trial 3   43dc094     final         +25.6     0        +13.2   0         0      n/a     `closing A0 at 1.3 GHz <grade_1_3_ghz.rst>`_
trial 4   65dbcbd     final         +27.6     0        +13.1   0         0      12,144  `closing A0 at 1.3 GHz <grade_1_3_ghz.rst>`_
1.2 A0    65dbcbd     whole run     +27.6     0        +13.1   0         0      12,144  `whole sign-off run of A0 at 1.3 GHz <signoff_a2_whole_run.rst>`_
1.2 B0    c0df22a     final         +26.6     0        +13.0   0         0      n/a     `closing A0 at 1.3 GHz <grade_1_3_ghz.rst>`_
1.2 B0    c0df22a     whole run     +26.6     0        +13.0   0         0      12,157  `whole sign-off run of B0 at 1.3 GHz <signoff_b2_whole_run.rst>`_
fix A0    231de18     final         +17.3     0        +13.2   0         0      12,214  `repairs of five faults <rtl_repairs.rst>`_
fix A0    231de18     whole run     +17.3     0        +13.2   0         0      12,214  `repairs of five faults <rtl_repairs.rst>`_
fix B0    4796965     final         +17.3     0        +13.2   0         0      n/a     `repairs of five faults <rtl_repairs.rst>`_
fix B0    4796965     whole run     +17.3     0        +13.2   0         0      12,225  `repairs of five faults <rtl_repairs.rst>`_
1.2 A0    fd69295     make signoff  +17.3     0        +13.2   0         0      12,214  `release 1.2 from a clean clone <release_1_2.rst>`_
1.2 B0    fd69295     make signoff  +17.3     0        +13.2   0         0      12,225  `release 1.2 from a clean clone <release_1_2.rst>`_
1.2 A0    fd69295     release run   +17.3     0        +13.2   0         0      12,214  `release 1.2 from a clean clone <release_1_2.rst>`_
1.2 B0    fd69295     release run   +17.3     0        +13.2   0         0      12,225  `release 1.2 from a clean clone <release_1_2.rst>`_
========  ==========  ============  ========  =======  ======  ========  =====  ======  ===============================

The sign-off and release rows give sign-off's own extracted slack; the other rows give the
flow's. From the closure run on, the flow's final report extracts and times the
layout as sign-off does, and equals ``signoff run --only slack`` on the same
layout; the rows before it used the router's own extraction, which read about
19 ps worse. The ports run buffers every port, and the grid run straps every macro
up to M8 (IR drop 1.8% on VDD and 2.1% on VSS under ``--only power,ir,grid``).

The trial's figure is the worst path in the placed report of that run; its
other figures were not kept.

The gating rows 1 to 4 on 7804060 are trial layouts of release 1.1, each
from that commit with the trial's changes, which were not committed; the power
record says what each changed. Their slack is the flow's final report, before
the SLVT step of 24733bb. Trial 4 was then committed and laid out with the
SLVT step (24733bb), and trial 5 is the layout of ce66347, which release 1.1
keeps.

For release 1.1, the rows of ``tlb_stage`` in ``signoff.csv`` were written by
A0's second whole run on the layout of ce66347, and those of
``tlb_stage_b0`` by B0's whole run on the ECO of 6d80de3. The paragraph below describes release 1.0.

``signoff.csv`` holds the main figures of A0 on the layout of commit 1669da9,
written by ``signoff run --record``: the third whole run's figures renewed by
``signoff run signoff/tlb_stage.toml --only placement,slack,power,routing
--record`` on that layout, which gave the release run's figures (the others,
from the bench, synthesis, outline and constraints, did not change). The
release run compared its figures with the file as the third whole run had
written it. The rows of ``tlb_stage_b0`` were written by ``--record`` in B0's
whole run on the ECO of commit 1beadba.

Checks seen failing on a bad input
----------------------------------

`Project checks on bad inputs <bad_inputs.rst>`_ records, for each check that the
project writes, the spoiled input and the failure it gave.

Pictures
--------

``layout_a0.png`` is generated by ``make runs/layout_a0.png``, which scales down
the flow's final layout picture. It shows the placement with the supply straps,
wires, fill and taps hidden, and labels the macros, the fill-buffer fence, the
L2 arbiter's region and the keep-out. The committed one comes from A0's final
layout of commit 231de18 at 1.3 GHz.

``congestion_a0.png`` is generated by ``make runs/congestion_a0.png`` from the
final DEF. It gives the routed track use tile by tile, on all signal layers and
on M7 alone. The committed one comes from the same layout.

``eco_b0_region.png`` is generated by ``make runs/eco_b0_region.png`` from the
DEF of A0's routed database that the ECO starts from and B0's final DEF. It
draws cells alone, fill aside, in the fill-buffer room with 4 um around it,
cut into strips so that a cell row is at least 6 pixels high. A0's unchanged
cells are grey, and the cells that the ECO added, moved, resized, or moved and
resized each have a colour of their own. A panel of the whole block beneath
marks every changed cell as a dot, since many of them stand outside the room.
The committed one comes from B0's ECO of commit 4796965 on that A0 layout
(141 cells added, 13 moved and 53 resized).

Other records
-------------

`Closing A0 at 1.3 GHz <grade_1_3_ghz.rst>`_ records release 1.1 laid out
at 1.3 GHz through global route, with its worst paths by class, the four
changes that closed the grade, and the B0 ECO on the first routed A0 that
met it. `Whole sign-off run of A0 at 1.3 GHz <signoff_a2_whole_run.rst>`_
and `whole sign-off run of B0 at 1.3 GHz <signoff_b2_whole_run.rst>`_
record the whole runs on those layouts.

`Release 1.2 from a clean clone <release_1_2.rst>`_ records ``make
signoff`` as one command in a clone of commit fd69295 with an empty build,
the release bars on that build, and the SHA-256 of both revisions' DEFs and
GDS.

`Release 1.1 from a clean clone <release_1_1.rst>`_ records ``make
signoff`` as one command in a clone of commit c472e5d with an empty build,
and the SHA-256 of both revisions' routed DEFs.

`Release 1.0's revisions from a clean clone <signoff_clean_clone.rst>`_ records
``make check`` and the two halves of ``make signoff`` in a clone with an
empty build.

`Walk interval in a steady run <walk_interval_steady.rst>`_ measures the walk
interval of a steady stream of walks at 4, 12 and 16 slots, with the walk
cache off and on and lookups offered on 100%, 60% and 35% of the cycles.

`Cost of the denser supply grid in signal routing <grid_routing_cost.rst>`_
compares the routed layouts that were kept from before and after the grid of
commit 4e2741c.
