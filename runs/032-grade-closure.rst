.. ---------------------------------------------------------------------------
.. 032-grade-closure.rst : closure attempts of the 160 MHz grade
.. ---------------------------------------------------------------------------

=========================================
Closure attempts of the 160 MHz grade
=========================================

These runs took up the open classes of run record 031 (reset recovery into
the read-capture flops, the loop-state write data, the SRAM inputs, the
``hresetn`` crossing and the clamp) on the grade's synthesized netlist of
6.25 ns, on 8 threads unless a run says 6. Figures are the flow's own
timing at the slow corner (extraction scaled as sign-off scales it) unless
they are marked as sign-off's, which come from ``signoff run --only
slack,electrical,clocks`` on that layout. None of the layouts meets 6.25 ns.

1 Reset trees and read-capture drivers (run 032a)
==================================================

Reading the routed layout of run 031d-2 path by path gave two causes that
the earlier classes had hidden:

- Reset recovery (-4.85 ns): placement repair had strung ``rebuffer`` cells
  of drive 1 and 2 along the loop update's reset tree, and the routed
  repair then cut those nets into chains of about sixty ``load_slew``
  buffers against crosstalk, which no limit asks for. The worst path ran
  10.5 ns from ``u_rst_core.stage2`` to ``u_loop.stored_phase[19]``.
- Write data (-0.69 ns): the read-capture flop ``u_loop.stored_phase[31]``
  (a scan flop of drive 1, which repair may not resize) drove 0.223 pF at
  1.40 ns of slew to a buffer of drive 1 placed 500 um away.

The grade now keeps the reset trees that net repair builds at placement as
they are (``reset_tree_held``, 2,116 nets and 2,109 buffers), gives each of
the 412 read-capture flops a ``sg13g2_buf_8`` beside it in its region
(``capture_buffer_cell``), and puts the flops that drive each SRAM's own
inputs into the capture region in front of their pins (``capture_inputs``,
four rows, channel density 40, at most 60% of a region's rows).

Run 032a: placement +0.11 ns, tree -0.08 ns, global route +0.19 ns with an
overflow of 66 tracks (290 in run 031d-2), detailed route -0.73 ns, routed
repair -0.51 ns on 48 endpoints. No recovery path fails. What fails is the
loop-state write data, ``u_loop.job_valid`` or ``stored_phase`` to
``state_din``, now across the channel to the write flops at the pins.

The same settings rebuilt on 6 threads (run 032a-6) ended at -0.91 ns; the
stages up to the detailed route were equal on 6 and 8 threads, and the
routed repair made the difference. Sign-off on that layout:

.. code-block:: text

   slack       setup func slow  -1.005 ns, 57 endpoints, stored_phase[10] to state_din[87]
               hold +0.029 ns; hresetn recovery passes (+0.11 ns)
   electrical  slew at SRAM inputs up to 1.951 ns (limit 0.595) on 40 pins at slow;
               capacitance 521.6 fF (limit 300) at u_loop.pred_din[47]/Q, 9 pins
   clocks      pass

The routed repair adds about 900 hold cells for the SRAM inputs, whose hold
time is 0.93 ns at the slow corner and whose setup time is -0.73 ns. The
capture regions had no room left for them, and legalization placed hold
and slew buffers up to 580 um from their pins, round the macros.

2 Trials that were taken out
============================

.. code-block:: text

   run   change on 032a                                    result
   032b  write flops at the channel mouths (no capture_inputs)   overflow 727, routed -1.50 ns
   032c  setup margin 0.30 at placement and after the tree       routed -0.87 ns
   032d  the router's sign-off aim from placement on             placement stopped (DPL-0036, 2 sites
                                                                 short); it read the SRAM reads at -0.758
   032e  capture regions six rows deep, channel density 50,      overflow 3,246 in the strip east of the
         mouth regions at density 0.25                           southeast stack; 491 shorts, no extraction
   032g  hold repair after the tree allowed to take setup slack  1,126 hold cells at the tree, hold met;
                                                                 overflow 3,626, routed -1.11 ns
   032h  routed repair in up to three rounds; with the           rounds: -0.85, then -1.05 ns (worse);
         sign-off aim in the routed repair                       the aim read -2.91 ns on 3,609 endpoints
   032j  032i with a buf_8 at the gate that drives each write    tree -2.97 ns, overflow 4,555,
         flop, and hresetn's gate ahead of the port buffer       routed -4.34 ns

Deeper capture regions, more hold cells placed early and buffers at the
far end of the write nets all crowd the channels that the read and write
nets already fill; margins and more routed rounds do not move the logic
that misses.

3 Write clock (run 032i, 6 threads)
===================================

The SRAM inputs take data up to 0.73 ns after their clock and hold it
0.93 ns, so the flops that drive them may be clocked later than the macro
without setup cost there. The grade clocks its 457 write flops three
buffers below their leaf (``write_clock_stages``, about 0.4 ns later at the
slow corner), which keeps them earlier than the loop update's gated tree,
the latest sinks. Hold at the slow corner after the detailed route went
from -0.774 to -0.303 ns, so the routed repair needs far fewer hold cells.

Sign-off on run 032i:

.. code-block:: text

   electrical  pass (19 of 19)
   slack       setup func slow -1.099 ns, 79 endpoints, job_valid to state_din[47]
               recovery hresetn to u_rst_xcore.stage2 -0.119 ns (2 endpoints)
               hold fast -0.031 ns on 8 scan hops from spare grid flops into write flops
   clocks      slew 177 ps (limit 150) at typical on 3 write flops: the write clock's
               buffers now have drive 8

The write data's worst path runs from ``u_loop.job_valid`` through about
25 cells; its last two, a ``buf_1`` and an ``a22oi_1``, each drive
0.15 to 0.17 pF across the channel at up to 2.0 ns of slew, and neither
repair mends them.

4 Write clock on 8 threads, and the committed settings (runs 032k to 032m)
===========================================================================

The write clock's buffers of drive 4 gave three write flops 177 ps of
clock slew at the typical corner (limit 150). With drive 8 (run 032k) the
global route overflowed by 640 tracks and the routed repair's route left
50 violations, whose shorts stopped the extraction; the same settings on 6
threads matched it stage for stage up to the detailed route.

Run 032l, three buffers of drive 4 on 8 threads, routed to -0.85 ns (flow)
with an overflow of 312 tracks. Sign-off of its layout:

.. code-block:: text

   pass     lock, design, size, structure, bench, coverage, placement, grid, routing,
            antenna, crossings, equiv, rtl, gatesim, macros, parasitics, corners,
            constrained, exceptions, sdc, lvs, drc
   slack    setup func slow -0.910 ns, 79 endpoints, job_valid to state_din[71];
            recovery hresetn to u_rst_xcore.stage2 -0.119 ns;
            hold -0.207 ns (slow) on scan hops from pred_word[55] into pred_din[56]
   electrical  slew at 29 SRAM inputs up to 1.713 ns at slow (limit 0.595);
            load up to 376.9 fF (limit 300) on 8 outputs
   clocks   slew 181.9 ps (limit 150) at typical on 3 write flops
   power, ir   cannot run: the locked limits name the workload run test=workload,
            and the grade's design description runs it as test=workload,period_ns=6.25
   goals, record   follow from power and from no recorded run of the grade

The project's clock check on it failed: the latest sink, ``pred_din[52]``
behind the write clock, arrived at 2.821 ns and the skew was 1.061 ns at the
slow corner, against 2.7 and 0.6 ns. The rate path check gave 2.882 ns
into ``rate_new`` (target 1.8) and 1.425 ns out of it (target 1.5).

Run 032m, the committed settings, clocks the write flops one buffer of
drive 8 below their leaf: global route overflow 212 tracks, routed -0.70 ns
on 34 endpoints in the flow, hold +0.184 ns (slow) and +0.052 ns (fast).
The clock check gives insertion 2.313 ns and skew 0.550 ns at the slow
corner, both within their caps, but the lead of ``u_state[0]``,
``u_state[1]`` and ``u_pred[1]`` over their capture flops is -0.003 to
0.045 ns against the plan's 0.10 ns. The same layout without the write
clock (run 032n) routed to -0.82 ns. Release 1.6's ``make signoff`` gives
the sign-off of run 032m (release notes, section 3).

ECO revision. The late change on run 032l's base, with the clamp as a block
in twelve channel rows beside the loop-state mouth as in the derivative,
ended at -3.64 ns (the write data again) with 459 cells added and 151
moved; with the block's placement of the clamp (run 032o) it ended at
-1.69 ns with 441 added and 169 moved. Both exceed the 300 cells that the
late change may add and move. The grade keeps the block's placement.

5 Where this leaves the grade
=============================

Three attempts (run records 031 and 032) have missed the grade's setup at
6.25 ns on the loop-state write data; the reads, the reset trees, the SRAM
inputs' slew and load and the rate target hold. The grade is not signed
off; ``tb/pending`` lists what fails with its best figure.
