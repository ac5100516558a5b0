Routing cost of the denser supply grid
======================================

Commit 4e2741c straps every macro on M6 and M7 up to the M8 straps and
halves the pitch of the M7, M8 and M9 straps from 21.6 to 10.8 um. This
record says what that took from signal routing. Signals stay on M2 to M7, so
the cost falls on the M6 and M7 tracks that the new straps cover.

The grid took 10% of the free M7 track (35% over the macros) and 4% of the free
M6 track. The final layout routes within what is left with no
global-route overflow and no router markers, and its signals use 15.4% of the
free M7 track. The runs at hand cannot show what the grid did to wire length.

Runs compared
-------------

No layout of the older grid was routed by the present flow, and none was
rebuilt for this record. Three routed layouts were still kept, and the
figures below come from the router's logs of each run and from its routed DEF
file.

======  =======  ======================================================
Column  Commit   Grid and other differences from the final run
======  =======  ======================================================
before  b85fc0c  older grid, RTL before commit cef6e06, ports not
                 buffered, clock tree from BUFx4, repairs before commit
                 4a0a0bf
middle  9176aa4  new grid, outline 223.02 x 111.51 um, clock tree from
                 BUFx4, repairs before commit 4a0a0bf
after   f9d3bd8  new grid, the final run of revision A0
======  =======  ======================================================

The before and after runs share the outline of 223.56 x 111.78 um and the
macro places, so their track room differs by the grid alone. Their wire
lengths differ by every change between the two commits.

Track room
----------

The track room is measured from each routed DEF by the script of the
congestion picture (``make runs/congestion_a0.png`` for the final run, and the
same script by hand on the DEF files of the two earlier runs). It counts the
free length of each layer's tracks after the supply straps, the macro
obstructions and the keep-out, in tiles of 2.28 um. On M2 to M5 the before
and after runs have the same free track to the micron. The new grid took 9.9%
of the M7 track and 3.9% of the M6 track. The router's own count of its global
routing resources fell by 11.6% on M7 and 5.0% on M6.

The loss is uneven. Over the macros (the tiles whose centre lies on a macro)
the free M7 track fell by 35%, from 58.3 to 37.7 mm, and elsewhere by 5%, from
307.0 to 291.6 mm. Signal routing used
little of M7 over the macros in any run (1.9 mm before, 2.0 mm after, 5.2% of
what is left). M6 over the macros is busier, at 52.2% before and 55.4% after.

Use
---

On the final layout M7 carries 50.8 mm of signal wire on 329.2 mm of free
track (15.4%), and its busiest tile reaches 89.5%. The global router's first
pass overflowed 2.6 times as many tracks as before (20,017 against 7,690),
and the middle run did the same (20,310). The global router's M7 usage rose
in both runs on the new grid too (from 21.6% to 25.6% and 24.2%), because about
the same M7 demand met fewer tracks. The router's extra passes cleared the
overflow in every run, and none ended with overflow or router markers.

The signal wire on each layer does not follow the grid. The middle run put
more wire on M7 than the before run (74.4 against 63.6 mm) with less room, and
the final run less (50.8 mm) on the same grid as the middle run. The shift
from M6 and M7 down to M3 to M5 between the before and after columns therefore
comes mostly from the flow's other changes, and this record cannot separate
the grid's share of it.

The picture shows the routed track use of the final layout, on all signal
layers and on M7 alone. The crowded area west of the keep-out is the same in
the before run, on both M7 and all layers.

.. image:: congestion_a0.png

Lines from the track measure of the final layout::

    routed track use of build/flow/6_final.def, tiles of 2.28 um, 99 x 50
    M6       129669 um of wire on     346141 um of free track,  37.5% used, tiles over 80% 174, over 100% 0, most  93.6%
    M7        50755 um of wire on     329249 um of free track,  15.4% used, tiles over 80% 41, over 100% 0, most  89.5%
    all      781291 um of wire on    2613892 um of free track,  29.9% used, tiles over 80% 0, over 100% 0, most  73.1%

Before and after
----------------

Wire and markers come from the router's logs of each run, the final figures
after the last repair. The global routing resources are the router's count of
free tracks summed over its routing cells' edges. Free track and use come from
the track measure.

=======================================  ==============  ==============  ==============
Figure                                   Before          Middle          After
                                         (b85fc0c)       (9176aa4)       (f9d3bd8)
=======================================  ==============  ==============  ==============
M7 free track                            365.4 mm        327.6 mm        329.2 mm
M6 free track                            360.0 mm        344.3 mm        346.1 mm
M7 global routing resources              631,577         553,381         558,318
M6 global routing resources              619,860         585,501         588,780
M7 global route demand                   136,366         141,803         135,003
M7 global route usage                    21.6%           25.6%           24.2%
All layers global route usage            29.8%           32.2%           31.4%
First-pass overflow, tracks              7,690           20,310          20,017
First-pass overflow, cell edges          5,008           12,804          11,535
Global-route overflow at the end         0               0               0
Die above what routing can fill          9.7%            11.3%           9.6%
Signal wire on M2                        105.9 mm        112.8 mm        103.2 mm
Signal wire on M3                        167.1 mm        179.3 mm        179.5 mm
Signal wire on M4                        174.2 mm        178.1 mm        188.5 mm
Signal wire on M5                        105.4 mm        121.5 mm        129.7 mm
Signal wire on M6                        148.5 mm        139.5 mm        129.7 mm
Signal wire on M7                        63.6 mm         74.4 mm         50.8 mm
Signal wire, all layers                  764.7 mm        805.6 mm        781.3 mm
Vias                                     1,171,996       1,206,239       1,126,922
M7 use of free track                     17.4%           22.7%           15.4%
M7 busiest tile                          91.0%           96.0%           89.5%
M7 tiles over 80%                        70              122             41
Router markers, first detailed pass      16,542          13,125          12,801
Of them on M7                            367             90              168
Router markers at the end                0               0               0
=======================================  ==============  ==============  ==============

What was not compared
---------------------

You cannot read the grid's own effect on wire length, vias or timing from
these runs, since no run of the present flow routed the older grid. A run of
the final flow with the grid of commit 4e2741c reverted would give it. The
middle run has a 0.5% smaller die, so its track room is not comparable to the
other two to the last percent. Sign-off's routing and DRC checks are not part
of this record.
