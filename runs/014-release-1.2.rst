.. ---------------------------------------------------------------------------
.. 014-release-1.2.rst : closing sign-off and release 1.2
.. ---------------------------------------------------------------------------

==============================
Closing sign-off, release 1.2
==============================

1 Runs
======

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean checkout of
commit ``81e19b6`` in the project's working folder, with ``build/`` linked
to an empty folder, on eight threads. It built both revisions, ran the
sign-off of each with its own checks and hand-off views, and the base's
equivalence proof of the placed netlist with its bad cases. It took 52
minutes and renewed ``runs/signoff.csv``. ``signoff run --release`` then
ran on both configurations, one after the other, each with its own
``--out``.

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
to the renewed table. Every own check passed in the same run:
clock insertion and skew, the rate path, TopMetal2, the floorplan, scan
shift through all eight chains, the four-state reset simulation, the
hand-off views against the final database, and the equivalence proof with
both bad netlists failing.

2 What changed since release 1.1
================================

The lane's slot state, held in place behind its own clock gates (run
record "Lane power change"), and the tree below the loop update's clock
gate, built with seven loads a leaf so that the late change's flops find
room. The testbench, the ECO patch and the outline are those of release
1.1. The ECO patch applies to the new RTL without fuzz, and written again
from the patched copy it is the same byte for byte.

3 Figures
=========

The layout pictures in this folder (``placed.png``, ``routed.png``,
``units.png`` and ``eco.png``) were drawn from this run's layouts by
``make build/trk/placed.png build/trk/units.png build/trk/routed.png
eco-image`` in the same checkout.

The figures of both revisions are given below, from this run.

.. table:: Release 1.2 figures

   ============================== ============== ==============
   Figure                         Base           ECO revision
   ============================== ============== ==============
   Power on the workload, typical 48.79 mW       48.84 mW
   Clock network                  13.96 mW       13.97 mW
   Sequential                     30.10 mW       30.13 mW
   Setup slack, slow              +0.007 ns      +0.007 ns
   Hold slack, fast               +0.086 ns      +0.086 ns
   clk_core insertion, slow       2.012 ns       2.028 ns
   clk_core skew, slow            0.430 ns       0.446 ns
   Rate path slack, into/out of   1.893/1.950 ns 0.353/1.902 ns
   Static IR drop                 0.06%          0.06%
   Mutants, all and control       90% and 100%   87% and 100%
   Line and branch coverage       99.5%, 99.3%   99.5%, 99.3%
   Placed cells                   46,100         46,234
   Cell area                      1,006,145 um2  1,008,188 um2
   Utilization                    60.0%          60.1%
   ECO cells added or moved       \-             190
   ============================== ============== ==============

The power of the base splits by group into 13.96 mW of clock network,
20.08 mW at the registers' clock pins, 10.02 mW of register data and 4.63
mW of logic (``make power-breakdown`` on this run's base sign-off). The
three lanes take 7.7 to 8.0 mW each, against 15.3 to 19.0 mW in release
1.1. Each slot bank's gate is open in 13.2% of the cycles and each dump
register's in almost none, while the head registers' gate is open in
62.3%, as the lane gate of release 1.1 was. The three head registers are
now the largest register banks, at 2.4 to 2.5 mW each with their tree
share.

The worst setup path of both revisions is the recovery of the crossing
reset synchronizer ``u_rst_xcore`` from ``hresetn``, timed by the
crossing's bound of one ``clk_core`` period from the port's budget of
5.0 ns after the mean ``hclk`` arrival. It meets the limit by 7 ps::

    5.7663 ^ hresetn (in)
    ...
    6.9241 ^ u_rst_xcore.stage2$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
    0.0073   slack (MET)

4 Extra rules and what was not checked
======================================

The whole runs leave the kit's extra DRC rules out (``[decks]
extra_rules = false``). They ran afterwards on both release 1.2 layouts in
the same checkout, each by its own configuration and ``--out``
(``signoff/trk-drc.toml`` and ``signoff/trk-eco-drc.toml``, ``--only
drc``), side by side, and both passed::

    PASS  drc          3 of 3 items passed, 2310 s
            note: density was not checked

Density was not checked in any run. The power figures are at the typical corner only, with activity
from a gate-level run without cell delays, so glitch power is left out.
