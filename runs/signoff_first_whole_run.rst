First whole sign-off run
========================

The first whole run of ``signoff run signoff/tlb_stage.toml`` judged the
layout of the final run on commit b85fc0c (RTL 89e51c9). It took 62 minutes
at four jobs and ended ``SIGNOFF FAIL``. Timing, routing, DRC, LVS, equivalence
to the RTL, coverage and mutants passed.

Verdicts
--------

===========  ======  ====================================================
Check        Result  Figures or failing items
===========  ======  ====================================================
slack        pass    setup +20.0 ps (func, SS), hold +5.2 ps (func, FF)
clocks       pass    latency 251 ps, skew 30.8 ps, port skew 10.6 ps
sdc          pass
constrained  pass
exceptions   pass
routing      pass    0 router markers, 765 mm of signal wire
drc          pass    0 markers outside the 13 rules that stock blocks break
lvs          pass    SRAMs as black boxes (no layout in the kit)
equiv, rtl   pass    compared with scan_en at 0
bench        pass    16 of 16 items
coverage     pass    lines 99.5%, branches 98.9%
mutants      pass    27 of 30, and 16 of 20 in control logic
power        pass    108.6 mW, of which 86.9 mW in the macros
goals        pass    2.0 lookups a cycle, 6-cycle hits, 13.87 cycles a walk at 12 slots
structure    fail    62 constant outputs and 96 unread inputs not listed
crossings    fail    2,207 crossings with no entry
electrical   fail    265 ports meet logic with no buffer between
ir           fail    VDD 25.4%, VSS 6.3% at the walk-cache macros
gatesim      fail    ``test=tag_wrap`` from random start 3, both netlists
record       error   no ``runs/signoff.csv`` yet
===========  ======  ====================================================

Lines from the report::

    FAIL  ir           0 of 2 items passed, 1950 s
            fail drop/VDD: 25.369 % (at most 3), 178 mV at u_walk_engine.u_walk_cache.g_macro[7].u_sram.u_macro (219.188, 7.584)
            fail drop/VSS: 6.326 % (at most 3), 44.3 mV at u_walk_engine.u_walk_cache.g_macro[6].u_sram.u_macro (205.108, 7.584)
    FAIL  gatesim      22 of 24 items passed, 2932 s
            fail synth/test=tag_wrap: fails from seed3: BENCH FAIL, after: ERROR cycle 6267: L2 atomic write mask 0000000000000040 to PTE 0010016028 with no committed lookup using it

Diagnosis and fixes
-------------------

* Structure. The unlisted ports are bits that the interface leaves unused:
  mask bits other than A and D, PTE bits outside the format, the switch's ASID
  and VMID, and register write bits beyond CTRL and FLUSH. They are now listed
  under ``[[allow]]`` with their reasons.
* Crossings. The reset synchronizers and the register access handshake had no
  entries. They are now listed (reset, synchronizer and qualified schemes).
* Electrical. The flow buffered no port. Placement now buffers every input and
  output (commit 035952b). On the next layout routed setup rose from +1.1 to
  +12.7 ps in the flow's own report, because the port flops moved inward.
* Power. Sign-off read the kit's macro Liberty, which charges 1.345 pJ on every
  clock edge, and then added the specification's figure on top. The macro power
  of 86.9 mW is 60.5 mW over the 26.4 mW that the specification gives for the
  18 macros. The configuration now gives sign-off the timing views without
  power groups that the flow already uses.
* IR drop. The walk-cache macros reached the grid through one thin M6 strap
  each, fed from an M7 strap up to 20 um away, and the M8 and M9 straps
  stopped short of the east macro. The extra macro power above made it worse.
  Commit 4e2741c straps every macro up to M8 on M6 and M7 and halves the M7 to
  M9 pitch. The drop fell from 25.4% to 1.8% on VDD and from 6.3% to 2.1% on
  VSS (``--only power,ir,grid`` on that grid). On the older grid, the macro
  views alone took VDD from 25.4% to 5.1%.
* Gate-level simulation. The failure is not in the netlists. The bench seed
  that sign-off passes (``+verilator+seed+3``) also changes the bench's own
  random traffic, and the RTL fails the same way from a zero start. The ROB
  head's walk takes the last log chunk committed at once, as the specification
  states, so its accessed write can reach the L2 before the head's commit
  broadcast. The bench's L2 model counted that write as having no committed
  user. Commit 26c76d3 corrects the bench, and ``--only gatesim`` then passed
  all 26 items on both netlists.

What was not run
----------------

No whole run has been repeated since these fixes. Structure (7 of 7),
crossings (8 of 8), electrical (13 of 13) and power passed again with
``--only`` on the layout of commit 4ca45eb, and gate-level simulation with the
bench of 26c76d3. DRC, LVS and routing have not yet seen the reworked grid of
4e2741c.
