.. ---------------------------------------------------------------------------
.. 025-release-1.4.rst : closing sign-off and release 1.4
.. ---------------------------------------------------------------------------

==============================
Closing sign-off, release 1.4
==============================

1 Runs
======

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean checkout of
commit ``19f6749``, with ``build/`` linked to an empty folder, on eight
threads. It built both revisions, ran the sign-off of each with its own
checks and hand-off views, and the base's equivalence proof of the placed
netlist with its bad cases. It took 50 minutes, ended with exit 0 and
renewed ``runs/signoff.csv``. ``signoff run --release`` then ran on both
configurations, one after the other, each with its own ``--out``, while the
kit's extra DRC rules ran on both layouts side by side
(``signoff/trk-drc.toml`` and ``signoff/trk-eco-drc.toml``).

The verdicts of ``make signoff`` are given below::

    SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels,
        faults, record
    SIGNOFF PASS trk-eco: 30 passed; not applicable: rebuilt, levels,
        faults, record

and those of the two release runs::

    SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels,
        faults
    SIGNOFF PASS trk-eco: 31 passed; not applicable: rebuilt, levels,
        faults

Both revisions are signed off, in ``make signoff`` and in their release
runs, and the record check of each release run found every figure equal
to the renewed table.

Every own check passed in the same run: clock insertion and skew, the rate
path, TopMetal2, the floorplan with the spare and tie plan and the spare
share of the delivered layout (1,287 of 44,161 placed cells, 2.91%), scan
shift through all eight chains of each final netlist (9,983 scan flops in
the base, 9,990 in the ECO revision), the four-state reset simulation, the
hand-off views against the final database, and the equivalence proof with
both bad netlists failing.

2 What changed since release 1.3
================================

The grid spare flops, the SRAM ties, the hold margins, the placement's
repairs and the routed repair's parasitics, each in its run record (020 to
024). The RTL, the testbench, the ECO patch, the outline, the SRAMs, the
grid and the clock tree's structure are those of release 1.3.

3 Figures
=========

The layout pictures in this folder (``placed.png``, ``routed.png``,
``units.png`` and ``eco.png``) were drawn from this run's layouts with the
project's picture scripts. In ``units.png`` every lane stands in one piece.

The figures of both revisions are given below, from this run.

.. table:: Release 1.4 figures

   ============================== ============== ==============
   Figure                         Base           ECO revision
   ============================== ============== ==============
   Power on the workload, typical 48.79 mW       48.85 mW
   Clock network                  13.51 mW       13.53 mW
   Sequential                     30.45 mW       30.48 mW
   Setup slack, slow              +0.417 ns      +0.417 ns
   Hold slack, fast               +0.043 ns      +0.043 ns
   clk_core insertion, slow       2.007 ns       2.007 ns
   clk_core skew, slow            0.391 ns       0.391 ns
   Rate path slack, into/out of   2.241/2.390 ns 0.480/2.328 ns
   Static IR drop                 0.06%          0.06%
   Mutants, all and control       90% and 100%   87% and 100%
   Line and branch coverage       99.5%, 99.3%   99.5%, 99.3%
   Placed cells                   44,161         44,336
   Spare cells and ties           1,034 and 253  1,034 and 253
   Cell area                      991,992 um2    993,799 um2
   Utilization                    59.5%          59.5%
   ECO cells added, moved         \-             180, 10
   ECO cells resized, removed     \-             16, 5
   ECO nets rerouted              \-             329
   ============================== ============== ==============

Both revisions meet the goals of 51.0 mW and 46,000 placed cells. The
worst setup path of both is an SRAM read (``u_loop.u_pred[0]`` ``A_DOUT[39]``
to ``u_loop.pred_word[39]``), the worst hold a chain hop from
``spare_grid_1_4_flop_0`` to ``u_lane[1].u_lane.head[217]`` at the fast
corner.

The kit's extra DRC rules ran on both layouts side by side, each with its
own ``--out``, once ``make signoff`` had ended, and passed::

    PASS  drc          3 of 3 items passed, 8188 s     (trk-drc, base)
    PASS  drc          3 of 3 items passed, 8189 s     (trk-eco-drc, ECO)

They took 2 hours 16 minutes each, against 40 minutes for the release 1.3
layouts on other cores of the same machine; the cause was not looked into.

CI ran ``bash .ci/run`` on a clean clone of ``19f6749`` with an empty
``HOME``: 14 steps passed, 606 s of steps.

4 Not checked
=============

The metal-only ECO revision was not signed off and is not delivered; on
this base its route stops before routing (late change document, section
4.2). The density rules of the kit's deck were not run.
