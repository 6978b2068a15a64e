.. ---------------------------------------------------------------------------
.. 010-signoff-release.rst : closing sign-off of both revisions and release
.. ---------------------------------------------------------------------------

=================================================
Closing sign-off of both revisions and release
=================================================

1 Runs
======

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean checkout of
commit ``810a19f``, with ``build/`` linked to an empty folder, on eight
threads. It synthesized and laid out the base revision, ran its whole
sign-off, its own checks and its hand-off views, then built the ECO
revision on the base's routed database and did the same for it. It took
61 minutes. The figures it recorded are those of ``runs/signoff.csv``.

An earlier run of the same target at ``8c19873`` failed only the ECO
revision's IR-drop check, whose feed point list still held a point on the
strap that is cut beside the southeast stack. It gave the same layouts
(the final DEF and netlist of the base were byte for byte the same in both
runs) and the same figures otherwise.

The verdicts of the closing run are given below::

    SIGNOFF OPEN trk (not signed off): 27 passed; open: mutants; not
        applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN trk-eco (not signed off): 28 passed; open: mutants; not
        applicable: lock, rebuilt, levels, faults, record

The lock check reads as not applicable in a checkout outside the project's
working folder, where the locked limits it compares against are not found.
Run in the working folder at the same commit (``--only lock``), it passes
for both configurations.

2 Results
=========

The main figures of both revisions are listed below, from sign-off's
reports and the own checks of the closing run.

.. table:: Figures of the closing run

   ================================ ===================== =====================
   Figure                           Base                  ECO
   ================================ ===================== =====================
   Setup slack, slow                +0.198 ns             +0.198 ns
   Hold slack, fast                 +0.085 ns             +0.084 ns
   Static IR drop, worst rail       0.07%                 0.07%
   DRC, LVS, antenna, electrical    pass                  pass
   Gate-level bench                 pass                  pass
   Equivalence and RTL checks       pass                  pass
   Mutants, all and control         83% and 95% (open)    80% and 95% (open)
   Bursts tracked, update cycles    12, 28                12, 28
   Placed cells                     42,593                42,723
   Power, typical, workload         75.3 mW               75.3 mW
   clk_core insertion, slow         1.921 ns              1.942 ns
   clk_core skew, slow              0.294 ns              0.315 ns
   Rate path, into and out of       1.662 and 2.408 ns    0.343 and 2.517 ns
   ECO cells added plus moved       \-                    141 of 300
   Frozen ports, pins, outline,     \-                    pass
   clock tree
   ================================ ===================== =====================

Every own check passed on both revisions: clock insertion and skew in both
modes at every corner, the rate path (1.5 ns for the base, zero for the ECO
revision, whose clamp spends the kept slack), TopMetal2, the floorplan
targets, scan shift through all eight chains of the final netlist, the
four-state reset simulation, and the hand-off views against the final
database (LEF pins and size, constraint files that stand alone, and every
Liberty arc within 50 ps of the block's own timing at its corner, worst
13.9 ps).

The ten worst setup paths of each clock of the base, from ``make
worst-paths`` on the closing run's slow parasitics, are those of the
three-lane closure record (section 4), path for path: the SRAM read paths
of ``u_state[1]`` and the lanes' ring paths bound ``clk_core`` at +0.296 ns
(setup alone; the run's +0.198 ns is the reset recovery path of
``hresetn``), and the AHB address decode bounds ``hclk`` at +1.916 ns.

3 Extra DRC rules
=================

The kit's extra DRC rules ran once on the final base layout, in a run of
their own (``signoff run signoff/trk-drc.toml --only drc --out
build/signoff-drc-extra``), on the layout whose final DEF and netlist equal
those of the closing run. They passed with no marker::

    PASS  drc          3 of 3 items passed, 6845 s

They were not run on the ECO layout.

4 Release runs
==============

After the closing run, ``signoff run --release`` ran on both
configurations in the same checkout, one after the other, each with its own
``--out``. A release allows no open item, so the mutant score that stands
open in ``signoff/pending`` fails it, and nothing else does::

    SIGNOFF FAIL trk (not signed off): 28 passed; failed: mutants; not
        applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL trk-eco (not signed off): 29 passed; failed: mutants; not
        applicable: lock, rebuilt, levels, faults

    FAIL  mutants      1 of 2 items passed, 1424 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

The release runs leave the kit's extra DRC rules out for a design of over
10,000 cells (section 3 gives their own run). Release 1.0, commit
``810a19f``, is therefore not signed off.

5 Not run or open
=================

The mutant score of both revisions stays open in ``signoff/pending``. The
project's own equivalence proof of the placed netlist (``make equiv``)
ends undecided on the three-lane netlist and is listed there too; it is
not part of ``make signoff``. Density rules were not checked, as the block
carries no fill of its own beyond the rows' filler cells.
