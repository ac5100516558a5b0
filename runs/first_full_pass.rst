First full pass
===============

The first run through detailed routing used commit 9194592 (RTL as of
6901b60, four walk slots passed to synthesis).

Figures
-------

===========================  ==============================================
Item                         Value
===========================  ==============================================
Synthesized cells            85,192 (13,530 registers, SLVT 14.1%)
Placed cells                 101,182, utilization 64.2% of the free core
Placed setup (slow, ideal)   +1.1 ps, TNS 0
After the clock tree         setup -3.9 ps (TNS -30.7 ps), hold +10.0 ps
Clock tree, clk              insertion 237.8 to 285.1 ps, skew 47.2 ps
Routed (extracted)           setup +2.1 ps, hold +10.0 ps
Router markers               0
Global-route overflow        0 (tightest spot 121% at (194, 10) um)
Wire length                  791 mm
===========================  ==============================================

Worst placed paths
------------------

All of the worst placed paths started at the L2 response pins::

     slack ps levels  from unit  to unit         start -> end
         1.1     12  port       u_walk_engine   l2_rsp_tag[3] -> u_walk_engine.u_l2_arbiter.next_table[13]
         2.3     12  port       u_walk_engine   l2_rsp_tag[2] -> u_walk_engine.u_l2_arbiter.port_table[16]
         5.5     14  port       u_walk_engine   l2_rsp_tag[2] -> u_walk_engine.u_l2_arbiter.port_index[4]

They form the next level's table address from the response pins, so that each
``l2_req_*`` pin is one gate after a register. The routed worst path moved to
the hit check's stage 2 to stage 3 (+2.1 ps) and the tracker's promotion
candidate (+4.1 ps).

Diagnosis
---------

Skew of 47 ps was over the 30 ps asked for. The SRAM clock pins had been hung
on register leaves after the tree, and one leaf beside staging bank 3 drove
both of its macros over 21 to 24 um, which made that leaf's registers about
65 ps late. See *Clock tree skew*.

What was not run
----------------

No sign-off run, no power or IR figures, and no GDS in this pass.
