.. ---------------------------------------------------------------------------
.. 030-grade-timing.rst : the released block timed at 6.25 ns
.. ---------------------------------------------------------------------------

=====================================
The released block timed at 6.25 ns
=====================================

1 What was run
==============

The routed block of release 1.5 (``final.def`` of run 029, commit 44e4ae8)
was timed with the 160 MHz grade's function-mode constraints
(``constraints/trk160_func.sdc``: ``clk_core`` at 6.25 ns, every port budget
in nanoseconds as the block's, the crossing bound at 6.25 ns) and the
parasitics that sign-off extracted in run 029, with propagated clocks and 5%
OCV. Each corner ran in an OpenROAD session of its own
(``scripts/grade_timing.tcl``), which lists every endpoint whose worst setup
or hold path fails; ``scripts/grade_classes.py`` sorts them by class. Shift
mode was not timed, since its clocks do not change.

2 Failing endpoints by class
============================

Only setup at the slow corner fails. Typical and fast have no failing
endpoint (setup +0.205 and +0.544 ns), and hold holds at every corner
(+0.277 ns slow, +0.127 ns typical, +0.043 ns fast).

.. code-block:: text

   class       group              count  worst ns  TNS ns
   SRAM read   u_loop               194    -0.475  -36.31
   SRAM read   u_capture             13    -0.147   -0.75
   crossing    hclk to clk_core       2    -0.411   -0.82
   logic       u_loop                73    -0.445  -16.95
   logic       u_lane[1]            241    -0.313  -24.25
   logic       u_search              11    -0.276   -1.42
   logic       u_lane[2]            131    -0.268  -12.88
   logic       u_capture              5    -0.252   -0.79
   logic       u_lane[0]            174    -0.251  -13.39
   logic       u_meas                 1    -0.098   -0.10
   SRAM input  -                      0         -       -
   port        -                      0         -       -

   total 845 endpoints, worst -0.475 ns, TNS -107.67 ns

By macro, the reads fail at ``u_pred[0]`` (48, -0.475), ``u_state[0]`` (59,
-0.453), ``u_state[1]`` (55, -0.416), ``u_state[2]`` (31, -0.320),
``u_pred[1]`` (1, -0.203) and ``u_bank[0]`` (13, -0.147). The four worst
face a channel, whose interface flops the block keeps at the channel's mouth.

3 The worst path of each class
==============================

SRAM read, ``u_pred[0]`` A_DOUT[39] to ``u_loop.pred_word[39]``: the macro's
clock arrives at 1.697 ns and the capture flop's at 1.800 ns, so the macro
already leads by 0.10 ns. The macro takes 5.445 ns from clock to data; a
``buf_1`` then drives 0.134 pF to the capture flop at the channel's mouth,
0.684 ns, and the flop's setup at that 0.85 ns slew is 0.531 ns. With the
flop at the pin, the wire and the slow slew go: about 0.6 ns of the 0.684
and 0.2 ns of the setup.

Crossing, ``hresetn`` to the reset pins of ``u_rst_xcore``: the bound of
6.25 ns less the AHB input budget of 5.0 ns leaves 1.25 ns for the port,
the gate that joins the two resets and the test-mode multiplexer, against
2.142 ns in the block. The path takes 1.66 ns.

Logic: ``u_loop.job_valid`` to ``u_loop.rate_sum[23]`` (-0.445) through a
decode of 11 cells; the lanes' worst run from the head register to the
bank and dump registers (-0.31 to -0.25), as in the block's own worst paths
at 7.142 ns. Each misses by less than a tenth of its path, and synthesis at
6.25 ns met the period with 0.009 ns to spare by its own layout estimate
(34,495 cells against the block's 34,003).

4 Decision
==========

No class needs an RTL change:

- SRAM reads: layout. Each read-capture flop stands in front of its
  data-out pin, and each macro's clock is taken one buffer up the tree, so
  that it leads its capture flops (design specification, section 11.2).
- Logic: synthesis and timing-driven placement at 6.25 ns.
- Crossing: layout; the reset gate and synchronizers already stand in a
  box below the port, and the path is sized and buffered at 6.25 ns.
- No port or SRAM input fails, and hold needs no fix at this stage.

The RTL stays frozen.
