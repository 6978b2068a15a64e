.. ---------------------------------------------------------------------------
.. 019-release-1.3.rst : closing sign-off and release 1.3
.. ---------------------------------------------------------------------------

==============================
Closing sign-off, release 1.3
==============================

1 Runs
======

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean checkout of
commit ``6b3b897`` in the project's working folder, with ``build/`` linked
to an empty folder, on eight threads. It built both revisions, ran the
sign-off of each with its own checks and hand-off views, and the base's
equivalence proof of the placed netlist with its bad cases. It took 56
minutes and renewed ``runs/signoff.csv``. ``signoff run --release`` then
ran on both configurations side by side, each with its own ``--out``, and
the kit's extra DRC rules ran on both layouts after them
(``signoff/trk-drc.toml`` and ``signoff/trk-eco-drc.toml``).

The verdicts of ``make signoff`` and then of the two release runs are
given below::

    SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels,
        faults, record
    SIGNOFF PASS trk-eco: 30 passed; not applicable: rebuilt, levels,
        faults, record

    SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels,
        faults
    SIGNOFF PASS trk-eco: 31 passed; not applicable: rebuilt, levels,
        faults

Both revisions are signed off, in ``make signoff`` and in their release
runs, and the record check of each release run found every figure equal
to the renewed table.

Every own check passed in the same run: clock insertion and skew, the rate
path, TopMetal2, the floorplan with the spare plan, scan shift through all
eight chains (9,983 scan flops, the 63 spare flops among them), the
four-state reset simulation, the hand-off views against the final
database, and the equivalence proof, with the unused spares left out of its
copy and both bad netlists failing. ``make signoff`` ended with exit 0.

2 What changed since release 1.2
================================

The base carries spare cells (``runs/016-spares.rst``) and keeps the
crossing reset synchronizers by the ``hresetn`` port
(``runs/015-reset-path.rst``). The RTL, the testbench, the ECO patch, the
outline, the SRAMs, the grid and the clock tree's structure are those of
release 1.2. The ECO revision is the all-layer change on the new base; the
metal-only change on the spares did not sign off in three attempts
(``runs/017-metal-eco.rst``).

The worst path of release 1.2 now reads, from this run's slow corner::

    5.8240 ^ hresetn (in)
    5.9247 ^ hold14473/X (sg13g2_buf_1)
    6.0933 ^ input9574/X (sg13g2_buf_2)
    6.3613 ^ _25913_/X (sg13g2_and2_2)
    0.5398   slack (MET)

against +0.007 ns in release 1.2, where the same path ran through six
buffers of the ``hclk`` reset tree.

3 Figures
=========

The layout pictures in this folder (``placed.png``, ``routed.png``,
``units.png`` and ``eco.png``) were drawn from this run's layouts by ``make
build/trk/placed.png build/trk/units.png build/trk/routed.png eco-image`` in
the same checkout. The spares show in ``units.png`` as cells of no unit,
most plainly in the reserved rows of the loop-state channel.

The figures of both revisions are given below, from this run.

.. table:: Release 1.3 figures

   ============================== ============== ==============
   Figure                         Base           ECO revision
   ============================== ============== ==============
   Power on the workload, typical 52.65 mW       52.72 mW
   Clock network                  17.31 mW       17.35 mW
   Sequential                     30.38 mW       30.41 mW
   Setup slack, slow              +0.231 ns      +0.259 ns
   Hold slack, fast               +0.073 ns      +0.073 ns
   clk_core insertion, slow       2.047 ns       2.050 ns
   clk_core skew, slow            0.370 ns       0.373 ns
   Rate path slack, into/out of   2.439/2.088 ns 0.270/2.019 ns
   Static IR drop                 0.07%          0.07%
   Mutants, all and control       90% and 100%   87% and 100%
   Line and branch coverage       99.5%, 99.3%   99.5%, 99.3%
   Placed cells                   48,620         48,799
   Spare cells and ties           1,034 and 253  1,034 and 253
   Cell area                      1,052,907 um2  1,054,918 um2
   Utilization                    61.7%          61.8%
   ECO cells added, moved         \-             184, 30
   ECO cells resized, removed     \-             49, 5
   ECO nets rerouted              \-             761
   ============================== ============== ==============

The clock network grew by 3.35 mW against release 1.2: the grid's spare
flops sit on gated trees as well, which the tree builder balances against
them (``runs/018-spare-clock-trees.rst``). Both revisions stay under the
60 mW goal.

The kit's extra DRC rules then ran on both layouts, side by side, each
with its own ``--out``, and passed::

    PASS  drc          3 of 3 items passed, 2424 s     (trk-drc, base)
    PASS  drc          3 of 3 items passed, 2470 s     (trk-eco-drc, ECO)

CI ran ``bash .ci/run`` on a clean clone of ``6b3b897`` with an empty
``HOME``: 14 steps passed, 599 s of steps.

4 Not checked
=============

The metal-only ECO revision was not signed off and is not delivered. The
density rules of the kit's deck were not run.
