.. ---------------------------------------------------------------------------
.. 009-eco.rst : rate clamp ECO on the closed base layout
.. ---------------------------------------------------------------------------

==========================================
Rate clamp ECO on the closed base layout
==========================================

1 Run
=====

The ECO revision was built by ``make eco-layout`` at commit ``8c19873`` on
the closed base layout in ``build/trk``, the layout whose full sign-off is
run 008f, into ``build/trk-eco``. Synthesis of the patched RTL took 9.5 s,
synthesis of the clamp alone 0.3 s, the ECO stage 38 s, the final views
0.8 s and the GDS merge 7.9 s. With the earlier clock leaf reach of 150 um
the stage stopped on ``u_loop.rate_clamped``, because no leaf of the loop's
gated clock within that reach had fewer than 8 loads. The reach is now
400 um, and the flop joins a leaf 284.8 um away.

The layout was judged by a sign-off run of the ECO configuration limited to
the frozen, equivalence, slack, electrical, antenna and routing checks,
with ``build/trk/final.def`` as the start of the frozen checks. All six
passed (159 s, 131 s, 167 s, 163 s, 83 s and 490 s)::

    pass setup/func/slow_1p08V_125C: 0.3194 ns (at least 0), u_loop.u_state[1].u_state.u_macro/A_DOUT[29] to u_loop.stored_phase[21]$_DFF_PP0_/D
    pass hold/func/fast_1p32V_m40C: 0.084152 ns (at least 0), u_loop.state_addr[1]$_DFFE_PP_/Q to u_loop.u_state[2].u_state.u_macro/A_ADDR[1]
    pass registers: 9140 of 9140 registers' next states proved equal to the synthesised netlist
    pass clock_tree: 0 changes
    pass opens: 0 of 43438 signal nets open

The base figures of section 3 come from the full sign-off run of the base
layout (run 008f).

2 Cells and nets
================

The cells and nets changed against the base are listed below, from the
frozen check and from the stage's own report.

.. table:: Cells and nets changed against the base

   ====================== ================= ==================
   Figure                 Sign-off frozen   ECO stage report
   ====================== ================= ==================
   Cells added            135               135
   Cells removed          5                 5
   Cells resized          8                 8
   Cells moved            6                 6
   Added plus moved       141 (at most 300) 141
   Nets rerouted          416               249
   ====================== ================= ==================

The cell figures agree. The stage counts the nets whose wires it removed
and had laid again, while the frozen check counts every net whose wiring
differs from the base DEF, which includes the nets that the detailed router
moved aside around the new wires. One cell, ``rebuffer2520``, was both
resized and moved, so 13 base cells changed in all.

Of the 135 cells added, 83 are the clamp as synthesized alone
(``u_loop.u_clamp``), 7 are the new flops, 35 are copies of D-cone cells,
the LOOP_CFG read decode and the flag OR, 5 are buffers on the long new
nets (three on ``job_clamp``, one on ``rate_clamped`` and one on the
copied logic of loop-state bit 188) and 5 are buffers from repair. The 5
cells removed are the old D logic of loop-state bit 188 and record flag 4.
The 8 cells resized are buffers and inverters of the base's repair in the
lower loop-state channel, each raised by one step of drive strength. The 6
cells moved are 5 base cells beside the clamp, shifted by 0.5 to 1.0 um in
their rows, and ``rebuffer2520``. The development run on the base of run
008d had added 140 cells and moved 8 (record 007).

The new cells went to three places, as the picture (``eco.png`` in this
folder) shows:

* The clamp stands at the mouth of the lower loop-state channel, between
  ``u_state[0]`` and ``u_state[1]``. Of its 83 cells, 54 lie west of the
  macro stack at x 1168 to 1222 um and 29 in a window of eight rows at
  x 1222 to 1252 um. ``rate_clamped`` and two copied cells stand in two
  further windows of the row at 109.6 um.
* The k and LOOP_CFG registers (``cfg_clamp``, ``job_clamp``), their copied
  cones, the read decode and three of the repair buffers lie north of the
  prediction SRAMs at x 1530 to 1660 um and y 610 to 880 um, beside the
  registers they copy.
* The flag and record logic lies west of the loop-state stack at x 1010 to
  1210 um and y 79 to 559 um, around the removed cells, with two of the
  long-net buffers and two repair buffers.

The stage opened 10 windows of 30 um in the 40 blocked channel rows, all
at the lower channel's mouth::

    opened channel row 109.62 to 113.40 um at x 1359.96 to 1389.96 um
    opened channel row 109.62 to 113.40 um at x 1315.08 to 1345.08 um
    opened channel row 109.62 to 113.40 um at x 1222.40 to 1252.40 um
    channel windows opened: 10

3 Timing
========

Timing before and after the change is given below. Sign-off figures are
the worst slack of each kind in function mode. The setup figures include
recovery, which binds at the slow and fast corners in both revisions on
``hresetn`` into the core reset synchronizer. Flow figures are the ECO
stage's own, on its extraction before the change and after the second
repair.

.. table:: Timing of the base and the ECO revision

   ====================================== ============ ============
   Figure                                 Base         ECO
   ====================================== ============ ============
   Setup and recovery, slow, sign-off     +0.198 ns    +0.198 ns
   Setup, slow, sign-off                  +0.296 ns    +0.319 ns
   Hold, slow, sign-off                   +0.292 ns    +0.292 ns
   Setup and recovery, fast, sign-off     +1.311 ns    +1.311 ns
   Setup, fast, sign-off                  +2.834 ns    +2.835 ns
   Hold, fast, sign-off                   +0.085 ns    +0.084 ns
   Setup clk_core, slow, flow             +0.41 ns     +0.43 ns
   Setup hclk, slow, flow                 +2.02 ns     +2.02 ns
   Setup clk_core, fast, flow             +2.84 ns     +2.84 ns
   Hold, slow, flow                       +0.275 ns    +0.275 ns
   Hold, fast, flow                       +0.126 ns    +0.126 ns
   Into ``rate_new``, sign-off SPEF       +1.662 ns    +0.343 ns
   Out of ``rate_new``, sign-off SPEF     +2.408 ns    +2.517 ns
   Wire length                            2,797.7 mm   2,819.9 mm
   Cells placed, fill excluded            42,593       42,723
   Utilization                            56.86%       56.92%
   ====================================== ============ ============

The typical corner and the shift mode moved by less than 1 ps. Right after
the change was routed, the flow read -0.12 ns on 7 endpoints of
``clk_core`` at the slow corner. Setup repair brought the change's paths
to +0.43 ns. It held 42 and then 40 base endpoints out of its two rounds,
and one endpoint of the change stayed below its 0.6 ns margin after the
second. Hold repair was not needed, since the worst hold slack stayed at
0.126 ns against its margin of 0.10 ns.

The ECO folder holds no rate path report yet, so the rate path script was
run directly on the ECO's final DEF with the slow parasitics of the sign-off
run above and the ECO revision's target of 0 ns::

    PASS into    slack 0.343 ns  from u_loop.job_clamp[2]$_DFFE_PP0P_/Q  to u_loop.rate_new[21]$_DFFE_PP0P_/D
    PASS out_of  slack 2.517 ns  from u_loop.rate_new[1]$_DFFE_PP0P_/Q  to u_loop.rate_acc[11]$_DFFE_PP0P_/D

The clamp spends 1.32 ns of the 1.662 ns that the base kept into
``rate_new``, and the worst path now starts at ``job_clamp`` rather than
the step counter. The base figures are those of ``make check-rate`` on the
base's own sign-off parasitics.

4 Clock leaves and scan chains
==============================

Each new flop joined an existing leaf of its own clock domain, as listed
below from the stage's report. No clock cell was added or moved, and the
frozen check found no change to the clock tree beyond the 7 new sinks.

.. table:: Clock leaves of the new flops

   ======================= ==================================== ======== ======
   Flop                    Leaf                                 Distance Loads
   ======================= ==================================== ======== ======
   ``u_regs.cfg_clamp[0]`` ``clknet_leaf_252_clk_core_tap_net`` 65.6 um  7 to 8
   ``u_regs.cfg_clamp[1]`` ``clknet_leaf_192_clk_core_tap_net`` 99.2 um  7 to 8
   ``u_regs.cfg_clamp[2]`` ``clknet_leaf_260_clk_core_tap_net`` 112.4 um 7 to 8
   ``u_loop.job_clamp[0]`` ``clknet_leaf_262_clk_core_tap_net`` 29.0 um  7 to 8
   ``u_loop.job_clamp[1]`` ``clknet_leaf_257_clk_core_tap_net`` 23.5 um  7 to 8
   ``u_loop.job_clamp[2]`` ``clknet_leaf_241_clk_core_tap_net`` 82.9 um  7 to 8
   ``u_loop.rate_clamped`` ``clknet_leaf_70__00619_``           284.8 um 6 to 7
   ======================= ==================================== ======== ======

The leaf of ``rate_clamped`` is far from the flop, and its clock pin is now
the worst pulse-width item at the typical and fast corners (3.347 ns and
3.409 ns of margin, against 3.363 ns and 3.444 ns at other pins in the
base). The electrical check found no pin over its slew limit, the worst
being an SRAM data input at 0.308 ns at the slow corner.

The nearest scan flop of every new flop lay on chain 6, which grew from
1,273 to 1,280 flops. The other ``clk_core`` chains keep 1,273 flops and
the ``hclk`` chain 199.

.. table:: Scan insertion of the new flops

   ======================= ===== ======================================== ========
   Flop                    Chain After                                    Distance
   ======================= ===== ======================================== ========
   ``u_regs.cfg_clamp[0]`` 6     ``u_meas.epoch_count[4]``                7.6 um
   ``u_regs.cfg_clamp[1]`` 6     ``u_meas.epoch_count[3]``                8.5 um
   ``u_regs.cfg_clamp[2]`` 6     ``u_meas.epoch_count[6]``                12.8 um
   ``u_loop.job_clamp[0]`` 6     ``u_regs.cfg_ki[2]``                     9.5 um
   ``u_loop.job_clamp[1]`` 6     ``u_loop.record[212]``                   8.1 um
   ``u_loop.job_clamp[2]`` 6     ``u_regs.cfg_bin_step[2]``               8.5 um
   ``u_loop.rate_clamped`` 6     ``u_loop.rate_sum[3]``                   7.1 um
   ======================= ===== ======================================== ========

5 Picture
=========

``eco.png`` in this folder is generated by ``scripts/eco_image.py``
(``make eco-image``) from the final DEFs of ``build/trk`` and
``build/trk-eco``. It shows a window around every changed cell with a
40 um margin (x 970 to 2025 um, y 13 to 925 um), the base cells in grey,
added cells in red, moved or resized cells in blue, removed cells as orange
outlines at their base places, the SRAMs labelled, the channel rows still
blocked hatched and the opened windows outlined in green. Below it, the
clamp group and the windows are drawn 4.4 times larger.

6 Not run or open
=================

The ECO's full sign-off (bench, gate-level bench, coverage, mutants,
crossings, placement, power grid, IR drop, DRC, LVS, clocks and goals) was
not run here. It comes from the closing ``make signoff`` run and is
recorded with it. The router reported no violation, but the DRC deck was
not run. The project's own checks were not run on this layout apart from
the rate path script above, so insertion delay, skew and the clock pin
slew at ``rate_clamped`` on its far leaf were not measured again.
