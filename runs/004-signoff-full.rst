.. ---------------------------------------------------------------------------
.. 004-signoff-full.rst : first full sign-off of the routed block
.. ---------------------------------------------------------------------------

==============================
First full sign-off of trk
==============================

1 Run
=====

The whole sign-off ran once on the routed layout of commit ``21804f8`` (the
layout of record 003 before its fix), both modes and three corners, with
the kit's extra DRC rules, as
``signoff run signoff/trk.toml --out build/signoff-full -j 8``. It took 66
minutes, 44 of them in DRC. The verdict was::

    SIGNOFF FAIL trk (not signed off): 23 passed; failed: mutants, gatesim, rtl, structure, slack, electrical, record

2 Results
=========

The layout checks passed: placement, grid, antenna, routing (no router
violation), power, IR drop, clocks, DRC and LVS. The main figures are
listed below.

.. table:: Figures of the first full run

   ======================== ===================
   Figure                   Value
   ======================== ===================
   Setup slack              +0.322 ns
   Hold slack               -0.036 ns
   Clock latency            1.867 ns
   Clock skew               0.318 ns
   Port skew                0.070 ns
   Clock slew               61 ps
   Power (typical)          83.3 mW
   IR drop                  0.07% (0.83 mV)
   Placed cells             47,511
   Cell area                1,066,880 um2
   Utilization              56.1%
   Router violations        0
   ======================== ===================

The failing items are these::

    ERROR mutants   run: with no mutant on, run test=workload of trk_tb does not pass on the RTL as Yosys reads it
                    (dump_stamp expected 0x9d3a41c2e52c actual 0x9d3a41c2e528)
    FAIL  gatesim   synth and final, test=review and test=random,seed=2: carrier_phase expected 0x5e49a00 actual 0x5ec9a00
    FAIL  rtl       registers: 173 of 11071 registers' next states differ from the RTL
    FAIL  structure unread_input: 21 unread inputs not listed under [[allow]]: haddr[12] ... haddr[31], htrans[0]
    FAIL  electrical slew/func/slow: u_loop.u_pred[0].u_pred.u_macro/A_DIN[2] 0.6604 ns (at most 0.5952)
    FAIL  slack     hold/func/fast: -0.036298 ns, u_loop.pred_ren$_DFF_P_/Q to u_loop.u_pred[1].u_pred.u_macro/A_REN
    FAIL  slack     hold/func/typ: -0.009674 ns, u_loop.pred_din[125]$_DFF_P_/Q to u_loop.u_pred[1].u_pred.u_macro/A_DIN[61]
    ERROR record    runs/signoff.csv has no row for trk

3 Diagnosis
===========

The netlist was synthesized while the capture unit's RTL was still being
changed, and the bench and the register check ran on the newer RTL, so
``gatesim`` and ``rtl`` compare two revisions; both go with a rebuild from
one checkout. ``mutants`` fails on the RTL itself, before any mutant, and
belongs to the RTL and bench. The 21 unread inputs are the upper address
bits that the SoC decodes and ``htrans[0]``; they are now listed with their
reason. The slew and hold misses are the layout's, and record 003 gives
their fix. The record check needs a run with ``--record``.

The kit's back-end deck marked 2,576 M2.b spacings where ``u_state[1]`` and
``u_state[2]``, and ``u_pred[0]`` and ``u_pred[1]``, stand back to back:
their Metal2 edges lie 0.05 um apart. Sign-off does not count markers between
two black-box macros, so DRC passed. A 1 um gap between such pairs was
tried next and broke NW.b1 between the macros' wells 520 times (record 006),
so the pairs abut again.

The extra DRC rules found nothing. Clock insertion and skew by the
project's own check were 2.106 ns and 0.464 ns at the slow corner, within
2.7 ns and 0.6 ns.
