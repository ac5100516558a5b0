Trial placement
===============

The first placement of the whole design ran on commit cae6923, the first
commit in which the top and every unit were wired. The outline, macro places,
keep-out, pins, grid and scan were those of the flow as it then stood.

Result
------

Setup at the slow corner failed by up to about 290 ps with ideal clocks. The
failing paths, read from the placed report, were all on the lookup side.

========================================  ===========================================
Path                                      Cause
========================================  ===========================================
Tracker free-entry search                 waited for the fill buffer's hand-off decision
Tracker chunk commit and drop vectors     one 96-to-32 reduction in the same cycle as the compare
Owner read in the hit check               read after the search, in the compare cycle
Parity of the staged entry                checked after the crossbar, in the compare cycle
Promotion candidate                       row index decoded in the cycle it was offered
Row clear and write data                  the fill's write decision on both paths
========================================  ===========================================

Fix
---

Commits 530e81b, 90c5681 and 14be375 moved each of these into its own cycle or
off the path. The search no longer waits for the hand-off, the chunk vectors
are registered per tracker quarter (320 flops in place of 64), the owner is
read in the search cycle, parity is checked beside each bank, the candidate's
row index is registered before it is offered, and the write decision leaves
the row-clear and write-data paths.

The other figures of this run (TNS, congestion, area) were not kept. The next
placement, on commit 9194592, gave +1.1 ps of setup slack.
