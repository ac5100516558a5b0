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
