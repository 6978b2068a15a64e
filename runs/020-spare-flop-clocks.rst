.. ---------------------------------------------------------------------------
.. 020-spare-flop-clocks.rst : grid spare flops on free-running trees
.. ---------------------------------------------------------------------------

=======================================
Grid spare flops on free-running trees
=======================================

1 Change
========

Design review row T6 and run record 018 left two faults of the grid spare
flops. On the clock of their nearest flop, 25 of the 46 landed on gated
trees, which the tree builder then balanced against a far sink. On the
reset of a free-running flop, one took the port ``rst_core_n``, because its
nearest free-running flop was a reset synchronizer's own stage.

Since commit ``ddc91d0`` each grid flop takes the clock port net of the
nearest scanned flop on a free-running clock, and the synchronized reset of
that clock (``u_rst_core`` for ``clk_core``, ``u_rst_xhclk`` for ``hclk``).
The reset net is the branch of the reset tree, behind the synchronizer's
``test_mode`` bypass multiplexer, whose driver stands nearest. The cluster
flops keep the clock of the register that the change copies. The floorplan
check holds both rules and fails on the two bad layouts of
``make check-floorplan-bad``::

    FAIL spares: 1 grid spare flops off a free-running clock tree, such as
        spare_grid_0_1_flop_0 (_00635_, under no port)
    FAIL spares: 1 grid spare flops on a port reset, such as
        spare_grid_0_1_flop_0 (port rst_core_n)

A first form of the reset rule took the synchronizer's last stage or any
cell that its Q reaches. It failed four correct flops, whose reset comes
through a slew buffer behind the stage, and it would have passed the
chain's next flop, whose scan input is on that Q (design review, U5). The
rule now traces the multiplexer's input back through buffers to the stage.

2 Run
=====

Run 020 took the release 1.3 layout from global placement through the
global route with the change alone, on 3 threads. Of the 46 grid flops, 43
took ``clk_core`` and 3 ``hclk``.

.. table:: Clock trees before and after the change

   ============================ ============ ============
   Figure                       Run 019      Run 020
   ============================ ============ ============
   Clock-tree buffers           2,861        1,828
   Cells after the clock tree   47,116       45,543
   Setup at the clock tree      +0.51 ns     +0.71 ns
   Setup at the global route    +0.45 ns     +0.61 ns
   ============================ ============ ============

Run 020 was not routed. Run 022a took the flow of the same commit to the
routed layout on 4 threads (run record 022), and sign-off's power item
measured it against release 1.3 as below.

.. table:: Workload power, typical corner, before and after the change

   ============================ ============ ============
   Figure                       Run 019      Run 022a
   ============================ ============ ============
   Clock-tree buffers           2,861        1,828
   Power on the workload        52.65 mW     50.05 mW
   Clock network power          17.31 mW     14.60 mW
   ============================ ============ ============

The gated trees that lost their spare flops account for the whole fall of
the clock network. Run 024 holds this change with the others of the
release.
