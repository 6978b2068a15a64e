.. ---------------------------------------------------------------------------
.. 008-three-lane-closure.rst : three-lane layout, SRAM pin nets and closure
.. ---------------------------------------------------------------------------

=================================================
Three-lane layout, SRAM pin nets and closure
=================================================

1 Runs
======

The three-lane RTL of the freeze (commit ``21d2c51``) was laid out with the
outline of the RTL freeze record. Runs 008a to 008e were judged at global
route, each in a build folder of its own, and the routed ones with
``signoff run --only slack,electrical``. Run 008f is the committed flow at
the commit named in the run table, through ``make signoff``.

.. table:: Layout variants at global route

   ===== ================================================ ========== ======== ========== ==========
   Run   Change                                           Overflow   Setup    Sign-off   Sign-off
                                                                     (flow)   setup      hold
   ===== ================================================ ========== ======== ========== ==========
   008a  Interface flops in bands across each pin edge,   36,343     -0.38
         stack 60 um from the core edge
   008b  008a with the stack 110 um from the edge         26,013     \-
   008c  Flops at the channel mouths, 110 um              402        +0.63
   008d  008c with the stack 60 um from the edge          217        +0.51      +0.157     +0.091
   008e  008d without the corridor blockage, slew         175        +0.32      +0.198     +0.085
         repair after hold repair
   ===== ================================================ ========== ======== ========== ==========

Setup (flow) is the flow's own figure at global route; the sign-off figures
are those of the routed layout. Run 008d failed one electrical item, given
in section 3.

2 SRAM pin nets
===============

Two causes were found and both were fixed.

The router's extraction does not reach the timer by itself. After
``extract_parasitics`` it prints::

    [INFO LPN-0014] Timing and power see no wires until write_spef and
    read_spef bring them this extraction

Nets that the repair had touched carried estimated wires, but every net
that touches an SRAM pin was timed with no wire at all, as in record 005::

    plain u_loop.u_pred[0].u_pred.u_macro/A_DOUT[10] _00373_
     Wire capacitance: 0.0000
    spef  u_loop.u_pred[0].u_pred.u_macro/A_DOUT[10] _00373_
     Wire capacitance: 0.0359

The routed repair and the detailed route's report now write the extraction
to a SPEF and read it back, so the repair sees every SRAM pin's wire.

The placer saw the macros as open, so it placed an SRAM's drivers and
loads on the far side of its stack. The floorplan now finds each SRAM's
interface flops by query (flops one to three cells from a macro pin,
through buffers and inverters) and keeps them in an inclusive region. A
first version put them in a band along the whole pin edge, inside the
channel (008a, 008b). That spread the flops over 784 um of channel, and
their other nets left the channel through both ends, so overflow rose from
175 to 36,343, most of it in the strip east of the stack::

    [WARNING GRT-1285] 2383 nets must cross the edge of the area from
    (1224.0, 0.0) to (2092.3, 446.4) um, but at these settings the router
    counts 1325 tracks across it

The regions now lie just outside each channel's mouth, in the channel's
own rows, sized for the flops at 45% density. An SRAM pin then has one net
through the mouth, and the flops' other nets never enter the channel. An
SRAM whose pins face open rows keeps a band in front of its pin edge. The
region report of the floorplan stage lists each SRAM with its flops and
box.

The mouth regions cured the congestion and brought the interface flops to
the pins' side of each stack. The SPEF round trip cured the blind spot of
the repair: with it, the last slew miss was seen and mended (section 3).

3 Slew at the SRAM inputs
=========================

Run 008d kept one electrical failure::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst
    u_loop.u_state[2].u_state.u_macro/A_DIN[19] 1.006 ns (at most 0.5952)

Its driver was a hold buffer (``sg13g2_buf_1``) that the routed repair had
placed at the channel mouth, 400 um from the pin, with 0.103 pF of wire.
Hold repair runs after the slew repair, so nothing mended it. The routed
repair now runs the slew and load repair once more after hold repair.
Run 008e passed the electrical checks in both modes and at every corner.

4 Worst setup paths
===================

The ten worst setup paths of each clock on the layout of 008e, from
``make worst-paths`` on sign-off's slow parasitics, are listed below.

.. table:: Worst setup paths of 008e, slow corner

   ======== ======= ===== ============================================ =========================================
   Clock    Slack   Depth Start                                        End
   ======== ======= ===== ============================================ =========================================
   clk_core 0.296   4     ``u_state[1]`` A_DOUT[29]                    ``u_loop.stored_phase[21]``
   clk_core 0.356   32    ``u_lane[2].ring[0][379]``                   ``u_lane[2].ring[3][60]``
   clk_core 0.378   4     ``u_state[1]`` A_DOUT[6]                     ``u_loop.stored_code_rate[22]``
   clk_core 0.403   31    ``u_lane[2].ring[0][379]``                   ``u_lane[2].ring[3][62]``
   clk_core 0.407   31    ``u_lane[2].ring[0][379]``                   ``u_lane[2].ring[3][239]``
   clk_core 0.410   32    ``u_lane[2].ring[0][379]``                   ``u_lane[2].ring[3][237]``
   clk_core 0.421   31    ``u_lane[2].ring[0][379]``                   ``u_lane[2].ring[3][61]``
   clk_core 0.426   3     ``u_state[2]`` A_DOUT[55]                    ``u_loop.stored_bursts[15]``
   clk_core 0.426   33    ``u_lane[1].ring[0][379]``                   ``u_lane[1].ring[3][96]``
   clk_core 0.428   33    ``u_lane[1].ring[0][379]``                   ``u_lane[1].ring[3][209]``
   hclk     1.916   10    ``haddr[10]``                                ``u_ahb.fifo_rd_addr[4]``
   hclk     2.029   14    ``haddr[10]``                                ``u_ahb.hrdata[22]``
   hclk     2.044   12    ``haddr[10]``                                ``u_ahb.state[0]``
   hclk     2.069   16    ``haddr[10]``                                ``u_ahb.hrdata[29]``
   hclk     2.070   16    ``haddr[10]``                                ``u_ahb.hrdata[7]``
   hclk     2.070   17    ``haddr[10]``                                ``u_ahb.hrdata[24]``
   hclk     2.075   16    ``haddr[10]``                                ``u_ahb.hrdata[10]``
   hclk     2.079   11    ``haddr[10]``                                ``u_ahb.fifo_rd_addr[3]``
   hclk     2.082   16    ``haddr[10]``                                ``u_ahb.hrdata[5]``
   hclk     2.083   16    ``haddr[10]``                                ``u_ahb.hrdata[11]``
   ======== ======= ===== ============================================ =========================================

Two kinds of path bound ``clk_core``. The SRAM read paths (depth 3 or 4)
are bound by the macro's clock-to-output of about 3.4 ns at the slow corner
and the wire from the pin to its capture flop at the channel mouth. The
lanes' ring paths (depth 31 to 33) run from the head slot's carrier
frequency through the NCO phase adder and the rotator into the next slot's
accumulators, in one cycle. ``hclk`` is bound by the AHB address decode
behind its 5.0 ns input budget.

5 Rate path
===========

``make check-rate`` on the parasitics of 008e reads the slacks below,
against the 1.5 ns kept for the clamp.

.. table:: Rate path slack of 008e, slow corner

   ======================================= ======== =========
   Path                                    Slack    Verdict
   ======================================= ======== =========
   Into ``u_loop.rate_new``                1.662 ns PASS
   Out of ``u_loop.rate_new``              2.408 ns PASS
   ======================================= ======== =========

The path into the register still starts at the job's step counter, whose
decode enables the 24 bits of ``rate_new``. With a 3.0 ns target the check
fails, as ``make check-rate-bad`` shows.

6 Not checked
=============

The layout variants were judged at global route and by the slack and
electrical checks only. Antenna, DRC, LVS, IR drop and the own checks were
run on the committed flow alone (run 008f, record of the full sign-off).
