Clock tree skew
===============

Cause
-----

In the first full pass the clock tree of ``clk`` had 47 ps of skew against
the 30 ps asked for, and 88 ps when measured over every register and SRAM
clock pin. Two causes were found in the tree report.

* The SRAM clock pins were hung on register leaves after the tree was built.
  A BUFx4 leaf beside staging bank 3 drove both of that bank's macros over 21
  to 24 um. Its registers arrived at 324 to 331 ps against a mean of 262 ps,
  and the macros at 346 ps. Port registers lay up to 39.4 ps from the mean.
* One read-register clock gate (ICGx1) sat about 23 um from its branch's root
  buffer, and that branch ran about 30 ps late.

Fix
---

Commit a2587c4 builds the tree over the SRAM clock pins as well, on the
register tree and not on a separate macro tree. Commit b85fc0c sizes a clock
gate up to ICGx3 where its branch's root lies over 10 um away. The clock
tree's own repair and moving every clock gate were tried and gave nothing, so
neither was kept.

Before and after
----------------

=============================  ====================  ====================
Figure                         First pass (9194592)  Final (b85fc0c)
=============================  ====================  ====================
Skew over all clock pins       88.1 ps               23.7 ps
Insertion                      230.9 to 319.0 ps     266.2 to 289.9 ps
Port registers from the mean   39.4 ps               7.9 ps
Routed setup (slow)            +2.1 ps               +1.1 ps
Routed hold (worse corner)     +10.0 ps              +10.1 ps
=============================  ====================  ====================

The final run on b85fc0c used RTL commit 89e51c9. Its placed setup was
+36.8 ps, routed setup +1.1 ps, hold +24.2 ps (slow) and +10.1 ps (fast),
router markers 0 after fill, overflow 0, utilization 63.7% placed and 66.5%
routed, 84,839 synthesized cells and 101,970 final cells without taps and
fill.

Skew after the denser M5 straps
-------------------------------

The clock report read 30.2 ps of skew on ``clk`` against the 30 ps that the
tree is built for on the layout of commit 1a721c9, where the layout of f9d3bd8
had read 22.5 ps with the same tree settings. Three attempts were made.

1. Commit b85fc0c and later: a tree of BUFx8 and BUFx12 with balancing rounds
   at 20 ps on the standing tree and again on the routed tree. It gave
   22.5 ps on f9d3bd8 and 30.2 ps on 1a721c9.
2. The routed repair sessions were taken as the cause, since they ran after
   the last balancing round. Extracting each saved stage of 1a721c9 with the
   router's extractor showed the same 31.3 ps after the routed balancing round
   and after each of the three repair sessions, so the repairs do not move
   the tree. The via resistances that the final extraction sets made no
   difference to that figure either.
3. The tree builder's log gave the cause. Its skew limit holds a reserve for
   what cells, legalization and routing add, and the tree it builds comes out
   a few ps over that limit: at 30 ps it built 33.7 ps on estimated wires
   (CTS-0911, CTS-0912 in ``4_1_cts.log``). The latest sinks were the
   promotion tracker's flops behind their clock gates (259 to 262 ps) and the
   earliest were SRAM clock pins on leaves of their own (231 to 232 ps).

Trials from the placement of the same sources, each through fill and the final
report, at 4 threads:

=====================================  ==============  =============  ===========  ==========
Tree builder settings                  Skew built      Skew routed    Setup slow   Hold fast
=====================================  ==============  =============  ===========  ==========
limit 30 ps (as on 1a721c9)            33.7 ps         30.2 ps        +16.3 ps     +11.9 ps
limit 30 ps, no skew on purpose        33.7 ps         same tree      same         same
limit 48 ps                            51.5 ps         not routed     n/a          n/a
limit 20 ps                            17.3 ps         23.7 ps        +22.5 ps     +12.4 ps
limit 15 ps                            17.3 ps         23.7 ps        +22.5 ps     +12.4 ps
=====================================  ==============  =============  ===========  ==========

Routed skew is the clock report's, on the final parasitics; setup and hold are
the flow's final report, which extracts as sign-off does. The row of 1a721c9
gives that layout's figures from its whole sign-off run.

The flow now gives the tree builder a limit of 20 ps (``CTS_MAX_SKEW``) and
judges the tree and the B0 design-in against the 30 ps that it is built for
(``CLOCK_SKEW_MAX``). The flow at 8 threads on the commit that made the change
gave the same figures as the 4-thread trial: 23.7 ps of skew (flops 241.9 to
265.6 ps, SRAMs 250.7 to 262.0 ps), setup +22.5 ps at the slow corner, hold
+12.4 ps at the fast one, no router violation, and ``make checks``,
``flow-check`` and ``check-targets`` all passing. The B0 design-in leaf
``clkbuf_leaf_244_clk`` drives 22 clock pins, 17 of them the fill buffer's, at
39.0 ps of slew, and 40.4 ps with the two B0 flops.
