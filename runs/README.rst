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
========  ==========  ============  ========  =======  ======  ========  =====  ======  ===============================

The sign-off row gives sign-off's own extracted slack; the other rows give the
flow's. The ports run buffers every port, and the grid run straps every macro
up to M8 (IR drop 1.8% on VDD and 2.1% on VSS under ``--only power,ir,grid``).

The trial's figure is the worst path that the lookup side's owner read from the
placed report of that run; its other figures were not kept.

Checks seen failing on a bad input
----------------------------------

`Project checks on bad inputs <bad_inputs.rst>`_ records, for each check that the
project writes, the spoiled input and the failure it gave.
