.. ---------------------------------------------------------------------------
.. 003-route-eco.rst : detailed route and the hold repair after it
.. ---------------------------------------------------------------------------

========================================
Detailed route and hold after routing
========================================

1 First route
=============

The detailed router took the global route of record 002 to no violation in
six passes (355, 28, 17, 4, 1, 0) and cured 173 antenna violations with
jumpers and four diodes, in 13 s on eight threads. On extracted wires the
block met setup with 1.07 ns to spare on ``clk_core`` and 2.21 ns on
``hclk``, but hold missed by 0.250 ns at the fast corner. The ECO stage on
the routed database, with a hold margin of 0.02 ns, inserted 41 delay cells,
routed them incrementally to no violation and ended at +0.063 ns.

2 Sign-off of that layout
=========================

The full sign-off run of that layout (record 004) found three misses of the
layout::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_loop.u_pred[0].u_pred.u_macro/A_DIN[2] 0.6604 ns (at most 0.5952)
    fail hold/func/typ_1p20V_25C: -0.009674 ns (at least 0), u_loop.pred_din[125]$_DFF_P_/Q to u_loop.u_pred[1].u_pred.u_macro/A_DIN[61]
    fail hold/func/fast_1p32V_m40C: -0.036298 ns (at least 0), u_loop.pred_ren$_DFF_P_/Q to u_loop.u_pred[1].u_pred.u_macro/A_REN; 24 of 22431 endpoints miss

The flow timed only the slow and fast corners, and sign-off takes the
capacitance 12% off at the fast corner, which the flow's nominal extraction
does not. The SRAM inputs kept too little hold margin for either, and the
delay cells that pay that hold left one SRAM data pin with a slow edge.

3 Fix
=====

Every stage now times the typical corner too, the ECO stage runs
``repair_design`` before the hold repair, and its hold margin is 0.10 ns,
as the clock tree stage uses. Setup repair in the ECO stage runs only on a
miss, because on a design that meets it the repair resized and rebuffered
about 800 cells for nothing.

4 Figures
=========

The flow's own figures before and after the fix are listed below, on
nominal extraction, with the worst hold over all corners.

.. table:: Routed layout before and after the fix

   ==================== ================ ================
   Figure               Before           After
   ==================== ================ ================
   Setup WNS clk_core   +0.63 ns         +0.54 ns
   Setup WNS hclk       +2.00 ns         +2.04 ns
   Hold WNS             +0.063 ns (fast) +0.100 ns (fast)
   Router violations    0                0
   Cell area            1,066,880 um2    1,066,769 um2
   ==================== ================ ================

The sign-off figures of the fixed layout are in record 004.

5 Pictures
==========

``placed.png`` and ``routed.png`` in this folder show the layout of the
final sign-off run (record 006). They are drawn by
``scripts/layout_image.tcl`` from ``placed.def`` and ``final.def`` and reduced
to 64 colours with ImageMagick's ``convert``.
