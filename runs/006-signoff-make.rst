.. ---------------------------------------------------------------------------
.. 006-signoff-make.rst : make signoff from a clean build
.. ---------------------------------------------------------------------------

=================================
Sign-off through make signoff
=================================

1 Runs
======

``make signoff SIGNOFF_ARGS=--record`` was run twice. Each rebuilt the
block from synthesis to GDS, ran the whole sign-off (both modes, three
corners, without the kit's extra DRC rules) and then the project's own
checks: clock insertion and skew, TopMetal2, floorplan, scan shift and reset
simulations. The first run (006a, commit ``cc0364d``, ``--out
build/signoff-make``) had 1 um between the back-to-back SRAMs. The second
(006b, commit ``1457184``, ``--out build/signoff-make2``) has them abutted
again.

2 Results
=========

Run 006a failed DRC on the gap itself::

    fail rule/NW.b1: 520 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
      at (2060.01, 505.40) in trk_top, (2138.69, 505.40) in trk_top, ...

The wells of two SRAMs 1 um apart leave a P-well strip narrower than 1.8
um, which abutted macros do not. The gap was dropped. Run 006b ended::

    SIGNOFF OPEN trk (not signed off): 26 passed; open: mutants, gatesim, electrical

Its figures are listed below, with those of the first full run (record 004)
for comparison.

.. table:: Sign-off figures, first full run and final run

   ======================== ============= =============
   Figure                   Record 004    Run 006b
   ======================== ============= =============
   Setup slack              +0.322 ns     +0.130 ns
   Hold slack               -0.036 ns     +0.026 ns
   Clock latency            1.867 ns      2.023 ns
   Clock skew               0.318 ns      0.269 ns
   Port skew                0.070 ns      0.185 ns
   Power (typical)          83.3 mW       83.5 mW
   IR drop                  0.83 mV       0.86 mV
   Placed cells             47,511        47,961
   Cell area                1,066,880 um2 1,069,576 um2
   Router violations        0             0
   DRC                      pass          pass
   LVS                      pass          pass
   ======================== ============= =============

The project's own checks all passed in 006b. The clock check read 2.209 ns
of insertion and 0.441 ns of skew at the slow corner, 1.465 and 0.322 ns at
the typical one and 1.032 and 0.236 ns at the fast one, the same in both
modes. The eight scan chains flushed, and the reset simulation passed in
all three orders.

3 Open items
============

Three items were open, each with a row in the pending list:

- ``electrical``: ``u_pred[0]`` A_DIN[18] has a 0.664 ns edge at the slow
  corner against 0.595 ns. Its driver stands north of the southeast stack
  and the wire runs round it (record 005).
- ``gatesim``: all 16 gate-level runs fail at time 0 on the bench's AHB
  port assertions, from random and all-ones register states, in the
  synthesized netlist as in the routed one. The RTL bench passes.
- ``mutants``: 80% of 30 mutants caught, against 85%, carried over.

The bench's port monitor now waits for ``hresetn`` before it judges the AHB
protocol (commit ``7849865``). ``signoff run --only gatesim --out
build/signoff-gatesim`` then passed all 16 gate-level runs on the same
netlists, and the ``gatesim`` row was removed. ``check-clock-bad`` failed
every mode and corner against a 50 ps skew target, as it must.

The kit's extra DRC rules were not run on this layout; they ran clean on
the layout of record 004.
