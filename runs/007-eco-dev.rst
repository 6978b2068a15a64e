.. ---------------------------------------------------------------------------
.. 007-eco-dev.rst : rate clamp ECO stage on a routed three-lane base
.. ---------------------------------------------------------------------------

==========================================
Rate clamp ECO on a routed three-lane base
==========================================

1 Run
=====

The ECO stage was developed on a copy of one routed three-lane base
database, kept in ``build/eco-dev-base``. It is the layout of run 008d: its
stage report gives 43,464 cells and 950,377 um2 of cell area at 57.96%, as
the run table lists for 008d. The ECO revision was built from it with::

    make eco-layout BASE_BUILD=build/eco-dev-base ECO_BUILD=build/eco-dev THREADS=4 CPU_LIST=12-15

on the patch of commit ``a541b40`` (the clamp at plus or minus 2^(k+16)) and
the stage of commit ``4d065c8``. Synthesis of the patched RTL, synthesis of
the clamp alone, the ECO stage (48 s), the final views and the GDS merge
took about a minute. The layout was then judged with::

    signoff run signoff/trk-eco.toml --only frozen,equiv,slack,goals -D layout=eco-dev -D base=eco-dev-base

and a second run with ``--only placement,routing,antenna,electrical``.
The sign-off figures of the base come from record 008 (run 008d). All other
base figures were measured on ``build/eco-dev-base``, and all ECO figures on
``build/eco-dev``.

2 Results
=========

Sign-off passed the frozen, equivalence and slack checks::

    PASS  frozen       6 of 6 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  slack        42 of 42 items passed, 287 s
            pass setup/func/slow_1p08V_125C: 0.1042 ns (at least 0), u_loop.job_clamp[0]$_DFFE_PP0P_/Q to u_loop.rate_new[3]$_DFFE_PP0P_/D
            pass eco_cells_added_or_moved: 148 (at most 300)

The second run passed placement (3 items), routing (6), antenna (1) and
electrical (19). The equivalence check proved 9,140 registers, 35 outputs and 2,622 macro
inputs of the ECO netlist equal to synthesis of the patched RTL. The goals
check also reported the locked bench and die-area goals as errors, because
a run with ``--only`` measures no bench figure.

The ECO figures of the frozen check and of the stage's own report are
listed below.

.. table:: Cells and nets changed against the base

   ====================== ================= ==================
   Figure                 Sign-off frozen   ECO stage report
   ====================== ================= ==================
   Cells added            140               140
   Cells removed          5                 5
   Cells resized          17                17
   Cells moved            8                 8
   Added plus moved       148 (at most 300) 148
   Nets rerouted          513               272
   ====================== ================= ==================

The stage counts the nets whose wires it removed. The frozen check counts
every net whose wiring differs from the base DEF, which includes the nets
that the detailed router moved aside. Of the 140 cells, 83 are the clamp
as synthesized alone, 7 are the new flops, 35 are copies of D-cone cells,
decodes and the flag OR, 7 are buffers on long new nets and 8 come from
repair. The 5 cells removed are the old D cones of loop-state bit 188 and
record flag 4. Eleven windows of 30 um were opened in the blocked middle
rows of the loop-state channels, all near the lower channel's mouth.

Timing before and after the change is given below. Flow figures are the
stage's own, on its extraction through a SPEF.

.. table:: Timing of the base and the ECO revision

   ================================== ============== ==============
   Figure                             Base           ECO
   ================================== ============== ==============
   Setup clk_core, slow, flow         +0.54 ns       +0.57 ns
   Setup hclk, slow, flow             +2.16 ns       +2.16 ns
   Setup clk_core, fast, flow         +2.86 ns       +2.86 ns
   Setup hclk, fast, flow             +3.66 ns       +3.66 ns
   Hold, slow, flow                   +0.282 ns      +0.280 ns
   Hold, fast, flow                   +0.106 ns      +0.107 ns
   Setup, slow, sign-off              +0.157 ns      +0.104 ns
   Hold, fast, sign-off               +0.091 ns      +0.091 ns
   Into rate_new, sign-off SPEF       not measured   +0.104 ns
   Out of rate_new, sign-off SPEF     not measured   +2.157 ns
   clk_core insertion, slow           1.958 ns       1.958 ns
   clk_core skew, slow                0.343 ns       0.343 ns
   clk_core sinks                     8,935          8,942
   ================================== ============== ==============

Each new flop joined an existing leaf of its own clock domain, as listed
below, and no clock cell was added or moved.

.. table:: Clock leaves of the new flops

   ======================= ==================================== ======== ======
   Flop                    Leaf                                 Distance Loads
   ======================= ==================================== ======== ======
   ``u_regs.cfg_clamp[0]`` ``clknet_leaf_380_clk_core_tap_net`` 33.2 um  7 to 8
   ``u_regs.cfg_clamp[1]`` ``clknet_leaf_377_clk_core_tap_net`` 32.8 um  7 to 8
   ``u_regs.cfg_clamp[2]`` ``clknet_leaf_386_clk_core_tap_net`` 40.0 um  6 to 7
   ``u_loop.job_clamp[0]`` ``clknet_leaf_376_clk_core_tap_net`` 24.7 um  7 to 8
   ``u_loop.job_clamp[1]`` ``clknet_leaf_375_clk_core_tap_net`` 33.2 um  7 to 8
   ``u_loop.job_clamp[2]`` ``clknet_leaf_373_clk_core_tap_net`` 33.8 um  7 to 8
   ``u_loop.rate_clamped`` ``clknet_leaf_125__00619_``          13.4 um  2 to 3
   ======================= ==================================== ======== ======

The nearest scan flop of every new flop lay on chain 6, which grew from
1,273 to 1,280 flops. The other clk_core chains keep 1,273 and the hclk
chain 199.

The project's own checks were run on the ECO folder with
``BUILD=build/eco-dev ECO_BUILD=build/eco-dev BASE_BUILD=build/eco-dev-base``.
Their results are listed below.

.. table:: Own checks on the ECO layout

   ========================== ===========================================================
   Check                      Result
   ========================== ===========================================================
   ``make check-clock``       PASS in both modes and all corners, 1.958 ns and 0.343 ns
                              at the slow corner
   ``make check-rate``        PASS at the ECO revision's target of 0 ns, on the SPEF of
                              the sign-off run above
   ``make check-topmetal2``   PASS, no TopMetal2 shape
   ``make check-floorplan``   PASS on the placement without fill, chains of 1,273 to
                              1,280 flops
   ``make scan-sim``          TRACE PASS and SCAN PASS, 8 chains, 9,117 scan flops
   ``make reset-sim``         PASS, 3 orders, on the patched RTL with LOOP_CFG at 0x7642
   ``make reset-sim-gates``   PASS, 3 orders, on the ECO netlist
   ========================== ===========================================================

The reset check failed on the patched RTL when it was held to the base
value of 0x0642, as it must::

    1069.0 ns: read of 0x104 gave 00007642 (hresp 0), expected 00000642
    RESET FAIL rtl: 3 of 3 orders failed

3 Causes and fixes
==================

The first clamp was synthesized with no timed path and built for area, and
every new cell was placed at the mean place of its own nets, often inside a
macro. Routed, the first runs missed setup by 1.22 to 4.11 ns, with up to
63 clamp cells moved more than 12 rows by legalization and its wires spread
over the rate registers. The clamp is now synthesized with a budget of
2.5 ns and placed as one group at the mean place of the base cells on its
nets, at the mouth of the lower loop-state channel, and the first route
then missed by 0.07 ns. A new cell that legalization leaves more than 25 um
from its target opens a 30 um window in the nearest blocked channel row.

Hold repair on the routed base inserted 229 to 271 buffers on endpoints
that met its margin narrowly, although none missed it. Setup repair at the
base's margin spent 187 buffers while its worst endpoint was the base's own
reset recovery path from ``hresetn`` (+0.21 ns), which the change had not
touched. Hold repair now runs only on a miss, and base endpoints within the
margins that the change made no worse are held out of both repairs.

A copy of ``u_loop.job_ki[2]``'s hold gate was placed between its flop and
the clamp, and drove 132 fF with a 1.45 ns edge. Sign-off read that path at
-0.096 ns. Copied cells now stand at the cells they copy.

``u_loop.job_clamp`` must join an ungated leaf of the loop update unit, and
none lies within 200 um of the clamp, so k crosses some 800 um. With 0.19 pF
on each ``job_clamp`` output, the flow read +0.37 ns and sign-off -0.065 ns.
Such nets now get a buffer among their far loads, the change's paths are
repaired to 0.6 ns, and repair runs a second time on the extraction. Before
the buffers, a run of three repair rounds inserted 500 buffers and resized
484 cells in its second round (635 cells added in all), so repair stops
after two rounds.

4 Not run or open
=================

The whole sign-off was not run on the ECO layout, so the bench, the
gate-level bench, crossings, DRC, LVS, the power grid and IR drop are not
judged here. The router reported no violation in any of its passes. The rate path slack of the base database was not measured. The ECO
was not repeated on the current base layout (run 008f). The clamp's group
stays more than 25 um from its single target point for most of its cells,
as a group of 83 cells must.
