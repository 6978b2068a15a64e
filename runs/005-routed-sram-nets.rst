.. ---------------------------------------------------------------------------
.. 005-routed-sram-nets.rst : slew, load and hold at the SRAM pins
.. ---------------------------------------------------------------------------

=====================================
Slew, load and hold at the SRAM pins
=====================================

1 Runs
======

After the first full sign-off (record 004) each candidate layout was judged
with ``signoff run --only slack,electrical``, each in a build folder of its
own. Runs 005a to 005c are the committed flow at the commit named in the run
table; runs 005d to 005h are variants tried in the working tree on top of
``e4efa7d`` and then dropped. The sign-off figures are listed below.

.. table:: Sign-off slack and electrical checks by variant

   ===== ================================================ ========= ========= ===================================
   Run   Change                                           Setup     Hold      Electrical
   ===== ================================================ ========= ========= ===================================
   005a  Typical corner timed, ECO hold margin 0.10 ns    +0.160    +0.025    pass
   005b  1 um between back-to-back SRAMs, setup repair    -0.615    +0.037    2 SRAM outputs over 64 fF,
         only on a miss                                                       1 SRAM input slew
   005c  ECO setup margin 0.40 ns, slew and load          +0.292    +0.042    ``u_pred[0]`` A_DOUT[54] 76.9 fF,
         margins 20%                                                          A_DOUT[59] 70.5 fF
   005d  Channels 40% open                                -0.314    +0.060    3 slews up to 2.94 ns
   005e  Load margin 40%, slew margin 30%                 +0.015    +0.044    A_DOUT[58] 83.0 fF
   005f  Buffer at each SRAM output with a far load       -0.655    +0.033    A_DOUT[49] 98.5 fF, 4 slews
   005g  Read capture flops moved to their SRAM pins      -0.326    +0.018    A_DOUT[49] 79.8 fF, 3 slews,
         before repair                                                        recovery -0.076
   005h  005g with ECO repair on routing-guide wires      +0.199    -0.040    3 SRAM input slews up to 1.40 ns
   ===== ================================================ ========= ========= ===================================

2 Diagnosis
===========

The flow and sign-off disagree at the SRAM pins only. On 005e the flow's
timer reported for ``u_pred[0]`` A_DOUT[58] a pin load of 2.1 fF and no
wire, where sign-off read 83 fF::

    Net _00421_
     Pin capacitance: 0.0021-0.0021
     Wire capacitance: 0.0000
    Driver pins
     u_loop.u_pred[0].u_pred.u_macro/A_DOUT[58] output (RM_IHPSG13_1P_64x64_c2_bm_bist) (2092, 441)
    Load pins
     rebuffer10074/A input (sg13g2_buf_1) 0.0021-0.0021 (2088, 576)

The router's extraction leaves nets that touch an SRAM pin without wire
load, so no repair on extracted wires can see a long SRAM output wire or a
slow edge into an SRAM input. The load of A_DOUT[58] lies north of the
southeast stack while its pin faces the upper channel, because the placer
measures wire length as if the macro were open; the router then runs the
wire round the stack through the east margin (438 um). Hold and slew at the
SRAM inputs move with the same blind spot, from one variant to the next.

3 Decision
==========

The flow of 005c was kept (commit ``e4efa7d``): it is the only variant with
the floorplan's SRAM gap that meets setup and hold at sign-off, and its
misses are two SRAM outputs over their load limit. The mend that follows
is to time the ECO stage on sign-off's own parasitics, which load the SRAM
nets, or to fence the read capture flops into the channel rows before
global placement; neither was run.
