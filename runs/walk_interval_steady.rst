Walk interval in a steady run
=============================

The workload run of the locked testbench measures the walk interval on walks
W + 1 to 5W of one burst, in which every slot starts within a few cycles and
the slots stay in step. That run read 41.62, 13.92 and 10.44 cycles at 4, 12
and 16 slots, and the specification took it to show a margin of one cycle at
every slot count. A steady stream of walks behaves differently, so the
testbench ``tests/walk_rate_tb.sv`` was written to measure one.

Setup
-----

The testbench instantiates ``tlb_stage`` with ``WALK_SLOTS`` as a parameter of
its own, so that Verilator builds it at 4, 12 and 16 slots from the RTL as it
stands. Its L2 model answers every request 40 cycles after the handshake, with
``l2_req_ready`` always high. Every lookup is a load of a new page, a
single-stage four-level walk whose VA bits 46 to 21 differ from every other
walk's, so that no walk starts from the walk cache, and whose leaf has A and D
set. Each port offers a lookup on a given share of the cycles, the oldest
retried lookup of the port first, and a new load only while fewer than
8W + 2 loads are in flight. A load commits as soon as it and every older load
have hit. After a ramp of 400 cycles the testbench counts 64,000 cycles and
gives the mean interval between walk completions (leaf PTE responses at the L2
port, every walk that a slot finished) and between hits (walks that returned a
translation). Each hit is checked against the page tables, an
accessed/dirty write fails the run, and so does a gap between two reads of one
slot other than 41 cycles at the closest, which would mean that the L2 model's
round trip is off.

``make walk-rate`` builds the three benches and runs the table below
(``tests/walk_rate.py``, 75 s at 4 threads). It holds the scaled interval to
14 cycles with ``+bound=14.0`` in the rows marked, which are those where the
specification states that the goal is met.

Results
-------

``make walk-rate`` on the RTL of commit 231de18 (the repaired RTL; later
commits change no RTL):

=====  ==========  =======  =========  ========  ======  ===========  ====
Slots  Walk cache  Offered  In flight  Interval  Scaled  Hits scaled  Held
=====  ==========  =======  =========  ========  ======  ===========  ====
4      off         1.00     34         41.88     13.96   13.96        yes
4      off         0.60     34         41.88     13.96   13.96        no
4      off         0.35     34         41.99     14.00   14.00        no
4      on          1.00     34         41.88     13.96   13.96        yes
4      on          0.60     34         41.94     13.98   14.03        no
4      on          0.35     34         42.08     14.03   14.03        no
12     off         1.00     98         13.97     13.97   13.99        yes
12     off         0.60     98         14.05     14.05   14.05        no
12     off         0.35     98         14.14     14.14   14.14        no
12     on          1.00     98         13.99     13.99   19.70        yes
12     on          0.60     98         14.07     14.07   14.38        no
12     on          0.35     98         14.12     14.12   14.12        no
16     off         1.00     130        10.45     13.93   13.93        yes
16     off         0.60     130        10.56     14.08   14.08        no
16     off         0.35     130        10.61     14.15   14.16        no
16     on          1.00     130        10.51     14.01   26.33        no
16     on          0.60     130        10.58     14.10   14.65        no
16     on          0.35     130        10.65     14.21   14.21        no
=====  ==========  =======  =========  ========  ======  ===========  ====

Every run ended ``BENCH PASS``, and the command ended ``walk rate: PASS``.

What the figures show
---------------------

With a lookup on both ports in every cycle, a slot's next first read came 4.5
cycles after its leaf PTE on average at 4 slots (4 in the specification's
count of 167 cycles), 4.6 to 4.7 at 12 and 4.1 to 4.9 at 16, at most 29
cycles. The half cycle above the count goes to first reads that wait behind a
response or a level-to-level read at the L2 port. That leaves 0.04 cycles of
the one-cycle margin at 4 and 12 slots, and at 16 slots with the walk cache on
the interval is 0.01 cycles over the scaled goal. The walk cache on reads at
most 0.08 cycles more than off. A walk-cache fill takes the walk-cache port for
a cycle in which a new walk cannot be allocated; how much of the difference
comes from that was not measured.

With lookups on fewer cycles, a free slot waits for the next lookup to reach
the allocation stage: at 12 and 16 slots the mean gap grew to 5.5 to 6.2
cycles at 60% and 6.3 to 7.3 cycles at 35%, and the interval rose to 14.05 to 14.21 scaled at 12 and 16
slots. At 4 slots the slots are free rarely enough that it stayed within
14.03.

With the walk cache on and a lookup on every cycle, many finished walks
answered retry: at 12 slots 4,575 walks ended and 3,249 hit, and at 16 slots
6,092 and 3,241. The same runs with the walk cache off hit on all but a few
walks, so the tracker is not the limit, and the retries come from the chunk
limit of rule 5. Up to 98 loads were in flight, and the likely cause, which
was not traced, is answered loads that wait to commit behind an older load
whose lookup is still being retried: the case that the specification's chunk
bound describes.

A spoiled input
---------------

The 12-slot bench run with the L2 round trip made one cycle longer
(``+latency=41 +bound=14.0``, walk cache off, lookups on every cycle) failed::

    FIGURE walk_interval_scaled 14.28
    [64701] ERROR: walk interval 14.28 x 12 / 12 = 14.28, bound 14.00
    BENCH FAIL

Changes
-------

The specification's section on walks now gives the steady figures beside the
workload run's, states the margin only where the steady run shows it, and says
that the interval grows when lookups come less often than once a cycle. Its
chunk paragraph gives the retries seen with the walk cache on.

Not done
--------

The steady run is not part of sign-off or CI, and no layout was run. The
workload figure that sign-off reads (need 3 of the specification) is unchanged.
The testbench models a core that offers lookups at random on a fixed share of
the cycles; a core whose offers come in bursts was not run.
