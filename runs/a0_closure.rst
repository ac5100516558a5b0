Closure of revision A0
======================

This record covers the layout of revision A0 after the fill-buffer change of
commit cef6e06. The first run on that RTL used the flow as it stood (commit
9176aa4) and is the "before" column below. The "after" column is the final
run of the flow of commit f9d3bd8.

Outline
-------

The flow derived the outline from each synthesis. The fill-buffer change
shrank the synthesized area, and the outline with it, to 223.02 x 111.51 um.
The outline is now a fixed setting of 223.56 x 111.78 um. The floorplan step
still reports the utilization by the plan's definition (61.7% for the grown
cells), and the target check holds both the setting and the placed die to
the specification's area and aspect limits.

Why the flow's slack differed from sign-off's
---------------------------------------------

On the layout of commit b85fc0c the flow's final report gave +1.1 ps of
setup slack and sign-off +20.0 ps. Both timed the same worst path
(``u_tracker.clear_candidate[5]`` to ``u_tracker.valid[86]``) with the same
corners, 5% derates, 10% macro derate, 25 ps uncertainty, propagated clocks
and clock reconvergence pessimism. The data arrival differed by 19 ps
(1,022.0 against 1,003.0 ps), and every net on the path carried 3 to 5% more
capacitance in the flow's report. The router's own extraction read 151.3 pF
of wire on that layout and the extractor that sign-off runs 139.1 pF, 8.7%
less. Given sign-off's parasitics, the router's timer read +19.9 ps.

Five smaller differences showed once the flow timed on the same parasitics.

* The technology LEF gives the cut layers no resistance. Sign-off sets the
  platform's via resistances before it extracts, and without them a clock
  net of the new layout had 609 ohms against 1,084.
* The constraints measure the mean clock arrival, from which the port
  budgets count, while they are read. Read before the parasitics, they
  counted from arrivals without wires, and the slow corner's port paths read
  up to 9 ps better than sign-off's. Every session now reads the parasitics,
  or estimates the wires, before it reads the constraints again.
* The kit's macro Liberty does not mark the SRAMs as macros, so the router's
  timer counted their clock pins among the registers and took one as the
  port budgets' reference. The macro views are now marked.
* With both corners in one session, the reference register lies between
  the two corners' means. The repairs after the clock tree now hold one
  corner a session: hold at the fast corner, setup and hold at the slow
  corner, then hold at the fast corner again for the few paths that the
  setup repair shortened. A session of the fast corner alone holds slews to
  145 ps, so that the slow corner stays under its Liberty limit of 320 ps.
* A clock gate's arc carries an enable condition that the timer reads as
  never switching where the enable or test enable is held at 1. In shift mode
  the registers behind every gate were left untimed (5,894 endpoints).

The final report now extracts the final DEF with sign-off's extractor and the
platform's via resistances, and times each mode at each corner in a session
of its own with sign-off's timer, on clock-gate views without that condition.
On the layout of commit 4a0a0bf it read exactly what ``signoff run --only
slack`` read: setup +7.8 ps at SS and hold +31.3 ps at SS and +10.7 ps at FF in
functional mode, setup +163.5 ps in shift mode.

Clock tree
----------

The tree builder balanced the tree to 24 to 28 ps on estimated wires, and
routing added 8 to 15 ps. The BUFx4 leaves, at 45 to 55 ps a stage, moved
most where the routed load differed from the estimate, and a clock gate sized
up after the tree (the fill buffer's second entry) brought its branch 12 ps
early. The tree is now built from BUFx8 and BUFx12, and balanced by skew after
the gates are sized and again after routing. A tree built without timing gave
21.6 ps on estimated wires for one placement and 34.9 ps for the next, so it
was not kept.

Design-in for revision B0
-------------------------

After the tree is built, the flow checks each leaf buffer that drives the
fill buffer's ungated flops, which the two B0 flags must join, with two more
flops beside them, and would size up a leaf that broke the slew or skew
bound. None had to be. The check ``make design-in`` repeats this on the final
parasitics and adds the free area and the routed track use of the
fill-buffer region and the scan chain that holds the fill buffer's flops.

The fill-buffer region holds the fill buffer alone. The region is a fence,
and the placer keeps other cells out of it, so its 50% density limit
(``B0_DENSITY``) does not bind. The room for B0 is therefore large, but it
comes from the fence, and the crossbar and the hit checks are placed outside
the channel.

Lines from the reports::

    Final design, mode func, parasitics extracted as sign-off extracts them, propagated clocks
    setup slow WNS 22.9 ps, TNS 0.0 ps
    hold slow WNS 33.9 ps, TNS 0.0 ps
    hold fast WNS 12.8 ps, TNS 0.0 ps
    PASS  slack        42 of 42 items passed, 964 s
    figures: period_ns=0.8333 setup_slack_ns=0.022892 hold_slack_ns=0.012762
    clock: clk  13581 sinks  insertion 231.3 to 253.9 ps, mean 240.1  skew 22.5 ps (bound 30)  pass
    design-in: room under the 50% density limit 850.5 um2 (bound 6 um2 for the design-in cells)  pass
    design-in: routed track use in the region at most 29.3% (bound 80%)  pass

Before and after
----------------

The "before" column gives the flow's figures as the flow then reported them,
on the router's extraction with both corners in one session. The "after"
column gives the flow's final report, which ``signoff run --only
slack,electrical`` repeated to the tenth of a picosecond on the same layout
(both checks passed).

===============================  ===================  ===================
Figure                           Before (9176aa4)     After (f9d3bd8)
===============================  ===================  ===================
Outline                          223.02 x 111.51 um   223.56 x 111.78 um
Setup WNS, func, SS              +1.8 ps              +22.9 ps
Setup TNS, func, SS              0                    0
Setup WNS, shift, SS             +106.5 ps            +132.4 ps
Hold WNS, SS                     +26.4 ps             +33.9 ps
Hold WNS, FF                     +10.1 ps             +12.8 ps
Skew of clk, SS nominal          43.8 ps              22.5 ps
Global-route overflow            0                    0
Router markers after fill        0                    0
Signal wire, detailed route      805.6 mm             780.8 mm
Placed utilization               63.7%                63.2%
Routed utilization               66.4%                66.8%
Synthesized cells                84,440               84,440
Final cells, taps and fill out   101,859              103,630
Cell area without taps           11,943.6 um2         12,080.6 um2
Hold buffers                     4,629                6,747
SLVT share of final cells        12.5%                14.9%
===============================  ===================  ===================

The skew of the "before" column is that of the clock check on the final
parasitics. The design-in figures of the final run:

=====================================  ==========================================
Item                                   Figure
=====================================  ==========================================
Fill-buffer region                     95.796 to 196.698 x 65.8 to 85.4 um, 1,977.7 um2
Cells in it                            138.4 um2 (7.0%), 471 of the fill buffer
Free area, and room under 50%          1,839.3 um2, and 850.5 um2
Routed track use, M2 to M7             4.0, 5.6, 29.3, 18.8, 21.2 and 10.1%
Leaves of the fill buffer's flops      clkbuf_leaf_138_clk (BUFx8, 22 pins),
                                       clkbuf_leaf_136_clk (BUFx12, 25),
                                       clkbuf_leaf_148_clk (BUFx8, 25),
                                       clkbuf_leaf_135_clk (BUFx12, 32)
Slew at SS, now and with two flops     32.9 to 36.4 ps, and 34.5 to 38.3 ps
Spare sinks by the slew and skew       19 to 35
Scan chain of the fill buffer's flops  chain 4, 1,938 flops, 1,940 with B0
=====================================  ==========================================

What was not run
----------------

Sign-off's clock check was run on the layout of commit 4a0a0bf, where it
passed with 23.4 ps of skew and port registers within 8.9 ps of the mean,
and not again on the final layout, whose tree differs only in the repairs
after it. The project's clock check reads 22.5 ps on the final layout. DRC,
LVS, routing and antennas have not been run on the reworked grid. The
fill-buffer fence was left as it is.
