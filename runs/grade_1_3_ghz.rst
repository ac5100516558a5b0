Closing A0 at 1.3 GHz
=====================

Release 1.1 as it stands
------------------------

A0 of release 1.1 (RTL of commit c472e5d) was laid out with the 1.3 GHz
constraints of commit 96d0092 (``clk`` at 769.2 ps, port budgets of 277, 420,
383 and 346 ps, setup uncertainty 25 ps) through placement and global route,
at eight threads. Synthesis estimated the clock 41 ps short. The global-route
stage ended at -139.3 ps of setup with a TNS of -17,481 ps and an overflow of
297 before its last incremental pass. The same RTL and flow at 1.2 GHz, on
the same machine, ended that stage at +20.0 ps with an overflow of 61.

``make stage-paths PATHS_STAGE=5_1_grt`` timed the stage's own global route
with the sign-off constraints at SS (``scan_en`` held low) and gave the worst
path to each endpoint. 1,069 endpoints were below zero.

===========================  =====  =======  ========  ====================================================================
Class                        Paths  Below 0  Worst ps  Worst path
===========================  =====  =======  ========  ====================================================================
ROB broadcast fanout         793    15       -147.5    ``u_rob_broadcast.commit1_tag[48]`` to the clock gate of ``u_tracker.g_payload[28]``
Port to register             211    125      -96.5     ``lookup1_req_rob_tag[2]`` to ``u_registers.g_counter[9].count[30]``
Register to register         3,300  912      -73.1     ``g_check[1].u_check.rewrite_tag[2]`` to the clock gate of ``u_tracker.g_payload[12]``
Into the SRAMs               84     16       -25.6     ``g_check[0].u_check.stage4_older`` to ``addr_in[4]`` of walk-cache macro 0
Out of the SRAMs             n/a    0        +248.9    log macro to ``u_update_log.drain_addr[11]``
Register to port             57     0        +27.0     ``u_core_reset.release_stage[1]`` to ``l2_req_valid``
===========================  =====  =======  ========  ====================================================================

The worst ten paths had 14, 19, 21, 19, 19, 18, 18, 20, 20 and 14 levels of
logic. Eight of them ran from ``lookup1_req_rob_tag[2]`` through the lookup
port's squash compare and the sum of the squash drops into the 32-bit adder of
the squash-drop counter (``u_registers.g_counter[9]``), as in release 1.1 at
1.2 GHz. The other two ended at the enable of a tracker payload's clock gate,
whose clock arrives about 140 ps before the registers behind it (the gate, a
branch buffer and three leaf buffers), so the enable has that much less time.

The repair behind the clock tree began at -214 ps and stopped after three
rounds at -120 ps on the counter path (``count[30]``), with 1,692 endpoints
left. With that path beyond reach, the rest of the design was not repaired
either: an ``INVxp33`` on the tracker's commit compare drove two loads in
185 ps. After detailed routing the routed repair read -106.8 ps with a TNS of
-10,485 ps on the router's extraction. That run was stopped in its setup
session and has no final layout.

Fixes
-----

Each fix was judged at global route with ``make stage-paths`` and then through
the final layout. Trials 1 to 3 ran synthesis and placement at six threads and
the later stages at six or eight, so their figures are close to, but not the
same as, a run at eight threads throughout.

Trial 1, counted events registered (commit 12b74e4)
   The counters add registered events a cycle later (see
   *Interface*, Registers). The squash compares now end at a flop. The global
   route read -21.8 ps with 124 endpoints below zero. On the routed design the
   repair's default rounds stopped at once with setup 64.7 ps short: the
   tracker's clear paths (``u_tracker.clear_candidate[5]`` to
   ``u_tracker.valid[2]``, 20 levels) were 59 ps later on the routed wires
   than on the global route, and stayed at the slower cells.

Trial 2, routed repair for any gain, B0 margin (commits da8123e, 4bb5dd8)
   The routed repair routes a round for any gain. The paths from the
   fill-buffer entries into the banks, the staging state and the tracker are
   repaired with 15 ps beyond the general setup margin (FG-2 in *Design
   review*). The final layout read -2.6 ps at SS, and every path class but
   one was at +12 ps or better. The B0 paths read +45.2 ps.

Trial 3, L2 arbiter at the L2 response pins (commit 43dc094)
   The one class left was the L2 response port: ``l2_rsp_valid`` through the
   arbiter's slot select and next-address logic into
   ``u_l2_arbiter.port_table[0]`` and ``next_table``, 11 to 13 levels. The
   arbiter sat at x = 178 to 205 um among the walk slots, 70 um east of the
   response pins (x = 123 um), and its flops took the clock 35 ps before the
   mean from which the port budget counts. The flow now draws the arbiter
   into a 30 x 14 um region at the bottom edge, centred on the response pins.
   Its other paths, to and from the walk slots, have a whole cycle. The global
   route read +16.5 ps with no endpoint below zero.

========  =====================  =============  ========  ==========  ========  ========  =======
Run       Commit                 Stage          Setup     TNS         Hold      B0 paths  Skew
========  =====================  =============  ========  ==========  ========  ========  =======
1.1       c472e5d + 96d0092      global route   -139.3    -17,481     +27.3     n/a       n/a
1.1       c472e5d + 96d0092      routed         -106.8    -10,485     n/a       n/a       n/a
trial 1   12b74e4                global route   -21.8     -893        +26.9     n/a       n/a
trial 1   12b74e4                routed         -64.7     -4,331      +15.0     n/a       n/a
trial 2   4bb5dd8                final          -2.6      -9          +11.5     +45.2     31.6
trial 3   43dc094                global route   +16.5     0           +23.0     n/a       n/a
trial 3   43dc094                final          +25.6     0           +13.2     +69.1     26.9
trial 4   65dbcbd                final          +27.6     0           +13.1     +65.6     24.2
B0        c0df22a                final          +26.6     0           +13.0     +38.9     n/a
========  =====================  =============  ========  ==========  ========  ========  =======

Setup is at SS in ps, on the global route as the stage reports it, on the
router's extraction for the routed rows, and on sign-off's extraction in the
final report for the final rows. Hold is the worse corner. Skew is the
project's clock report against 30 ps.

Trial 4, tree balanced to 12 ps (commit 65dbcbd)
   The balancing rounds on the standing and the routed tree aimed at 20 ps
   and the routed tree read 26.9 ps of skew against the 30 ps that the clock
   report judges. With an aim of 12 ps it reads 24.2 ps, and setup gains
   2 ps. This is A0 of the release. Built again from an empty folder at eight
   threads, it gave the same routed DEF (SHA-256 4e6b3e139ce6e8a3...) as the
   trial. SLVT cells are 15.1% of 104,464 after the step that gives back SLVT
   where 100 ps of slack allows.

The ECO on the first routed A0 at 1.3 GHz
-----------------------------------------

The B0 ECO ran on trial 4's routed database before that A0 was accepted, as
FG-2 of *Design review* asks. The netlist patch was searched again (commit
c0df22a): the first round's proof differed at ``prdata[4]``, and the second
round's patch of 107 cells with the two flag registers, 17 pins moved and 11
cells removed was proved equal to the synthesized B0 netlist. The ECO stage
added 190 cells, 66 of them in the B0 room, hung the flags on leaf
``clkbuf_leaf_157_clk`` (35 and 36 sinks before) and ahead of
``u_fill_buffer.write_armed`` on its chain, and moved or resized none of A0's
108,009 cells. The routed design read +22.2 ps of setup before its repair
sessions on the router's extraction, and none of them had to change a cell.
The layout comparison counts 192 cells added, 11 removed, none moved or
resized, and no change to the supply straps on M1 to M7 or to the macros.

On B0's final layout setup is +26.6 ps at SS, 1.0 ps below A0's, and the
paths through the write-enable term are at +38.9 ps, 26.7 ps below A0's.
