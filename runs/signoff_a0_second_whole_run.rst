Second whole sign-off run of A0
===============================

This whole run of ``signoff run signoff/tlb_stage.toml --record`` judged the
closed layout of commit f9d3bd8 with the bench of commit 7b4e9d9. It took 70
minutes at six jobs and ended ``SIGNOFF FAIL`` on the static IR drop alone. All
27 other checks passed, among them DRC, LVS and routing on the supply grid of
commit 4e2741c, which had not been judged on it before.

Verdicts
--------

===========  ======  ==========================================================
Check        Result  Figures or failing items
===========  ======  ==========================================================
slack        pass    setup +22.9 ps (func, SS), hold +12.8 ps (func, FF), shift setup +132.4 ps
clocks       pass    port registers within 8.1 ps of the mean arrival, clock slew 30.0 ps
electrical   pass    worst slew 288 ps (limit 320), every port buffered
routing      pass    0 opens, 0 shorts, 0 rule violations on 105,280 nets
drc          pass    0 markers outside the 13 rules that stock blocks break
lvs          pass    SRAMs as black boxes (no layout in the kit)
equiv, rtl   pass    compared with scan_en at 0
structure    pass    the listed constant outputs and unread inputs only
crossings    pass    8 of 8 items
bench        pass    16 of 16 items, including the rewritten ``erratum_a0``
coverage     pass    lines 99.5%, branches 98.9%
mutants      pass    27 of 30 caught, and 18 of 20 in control logic
gatesim      pass    24 of 24 items, both netlists from four start states each
power        pass    48.3 mW on the workload at TT, of which 26.4 mW in the macros
goals        pass    2.0 lookups a cycle, 6-cycle hits, 13.87 cycles a walk at 12 slots,
                     die 24,990 um2, aspect 2.0
ir           fail    VDD 3.17% (limit 3%), VSS 2.06%
record       n/a     19 figures written, not compared
===========  ======  ==========================================================

Lines from the report::

    FAIL  ir           1 of 2 items passed, 1755 s
            fail drop/VDD: 3.1661 % (at most 3), 22.2 mV at clkbuf_5_9__f_clk (114.21, 65.07)
            pass drop/VSS: 2.0573 % (at most 3), 14.4 mV at g_bank[0].u_bank.write_data[112]$_DFF_P_ (114.345, 107.46)
    SIGNOFF FAIL tlb_stage (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static IR drop
--------------

The 15 pins below 3% all lie on one M1 rail at y = 65.07 um, between x = 113.6
and 116.4 um, where the clock root (``clkbuf_0_clk``) sits beside two more
clock buffers. That rail starts at the east edge of the halo of the bank 2
macro (``g_bank[2].u_bank.u_high``) in the 16 um channel of the bank 2 pair.
With the core M5 straps every 10.8 um, the one VDD strap inside that channel
lay 7 to 9 um east of the cluster, so the rail fed it from one side only. The
earlier grid had read 1.8% because the clock tree of that layout had its root
elsewhere and fewer large buffers.

The M5 straps now stand every 5.4 um (commit 1a721c9). A trial layout with
only that change read 1.07% on VDD and 0.96% on VSS under ``--only power,ir``,
setup +16.3 ps and hold +11.9 ps in the flow's final report, and no router
violations. The third whole run judges that layout.

Mutants
-------

Two of the six survivors of the first whole run (``update_log.sv`` 520 and 411)
were killed by better tests before this run. One new survivor appeared in this
run, in port 1's squash compare after commit cef6e06, and was killed by the
bench of commit 0d3b34a, whose own ``--only mutants`` run caught 27 of 30 and
19 of 20. The four that still survive were read and tried by hand:

=================================================  =============================================================
Mutant                                             Outcome
=================================================  =============================================================
``update_log.sv:520`` (``ad_wait``)                killed by ``tag_wrap``, twenty chunks committed out of walk
                                                   order, so that a drain write waits for another chunk's L2 tag
``update_log.sv:411`` (``fill_void[choice]``)      killed by ``inv_handoff``, a voided walk-cache fill in an
                                                   uncommitted chunk followed by a fill in a freed chunk
``tlb_pkg.sv:111`` in port 1's squash compare      survived here, killed by ``squash_pipeline`` from commit 0d3b34a:
                                                   live lookups 0 to 3 cycles after a squash of the next younger
                                                   tag, on each port
``staging_state.sv:72`` (``promoted``)             survives, equivalent: the bit is read only where the row's
                                                   owner was found, and then the row is not promoted; port traces
                                                   of all twelve runs were equal cycle by cycle with every
                                                   promoted bit stuck at 0
``staging_bank.sv:78`` (``read_pending``)          survives, equivalent: it adds loads of the read register in
                                                   and just after reset, which every reader overwrites before use;
                                                   port traces of all twelve runs were equal with all banks mutated
``apb_registers.sv:196`` (``ack`` in core reset)   survives: the acknowledge stays high one cycle longer inside a
                                                   core reset, which changes only APB wait states, and the
                                                   interface leaves wait states free
``apb_registers.sv:272`` (counter 8, bit 28)       survives: counter 8 counts domain switches, at most one a cycle,
                                                   so bit 28 differs only after 2^28 switches
=================================================  =============================================================

What was not judged
-------------------

The DRC deck ran on 56 of the die's 276 windows, as sign-off draws them, and
44,636 markers in the 13 rules that stock blocks break were not judged. LVS
traced metal and vias to the cells' pins, since the kit has no LVS deck, and
took the SRAMs as their LEF pins. Power and IR drop rest on the specification's
macro figures and the typical-only SRAM views, so they are estimates.
