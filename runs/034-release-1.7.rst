.. ---------------------------------------------------------------------------
.. 034-release-1.7.rst : mended RTL laid out and signed off
.. ---------------------------------------------------------------------------

================================================
Release 1.7: the mended RTL, laid out and signed
================================================

Release 1.7 carries three RTL fixes into every product: the loop law whose
proportional paths act on the NCO for one update (design specification,
section 4.8), the lane that moves a waiting NCO load into its slot between
sample turns (section 4.7), and the crossing reset asserted by a chain on
each clock (section 6). The block and the derivative were laid out again
from synthesis with the flow of release 1.6, and their ECO revisions made
by the late change's stage on the new bases. Runs 034a to 034g below were
made in clones of the project with 8 threads, at the commits that the run
table gives.

1 Bases
=======

The new RTL synthesizes to 34,637 cells in the block (34,003 at release
1.6): the loop update adds 478 cells for the new paths and registers, the
lanes 198 for the move between turns, and the crossing reset eight
registers. The first placement stopped in detailed placement (run 034a):
the reset synchronizer box, 48 um by five rows, held 16 cells where it had
held 8, and ``u_rst_xhclk.late`` found no row. The box is now 72 um wide.

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  u_rst_xhclk.late$_DFF_P_
   [INFO DPL-9533] By their widths alone, 64 um^2 of cells find no place ...

Both bases then routed clean at the first run (034b, 034c).

.. table:: Routed bases, flow timing (slow setup, fast hold)

   =============== ========== ==========
   Figure          Block      Derivative
                   (034b)     (034c)
   =============== ========== ==========
   Setup           +0.40 ns   +0.39 ns
   Hold, fast      +0.07 ns   +0.10 ns
   Placed cells    45,134     53,251
   Utilization     60.0%      56.9%
   =============== ========== ==========

2 The late change on the new bases
==================================

The stage's first run on the block's base (034d) added 726 cells and moved
359, against the 300 allowed. Its report showed the cause in two steps.

1. The clamp's cells aim at the rate registers west of the southeast stack,
   where the loop update's new cells leave no room. Legalization left 131
   of its 170 cells 100 to 130 um away, and only a few channel windows lay
   within reach. The route missed setup by 0.85 ns on ``rate_new``.
   The block now takes the derivative's setting: a block of windows 60 um
   wide in the twelve blocked channel rows nearest to the target. The
   route then met setup (+0.01 ns) before repair.
2. Repair still added 485 buffers and resized 799 cells (run 034e, 691
   added and 347 moved). The change's margin of 0.6 ns applied to every
   endpoint that the change made worse, and rerouted neighbours had moved
   ``u_loop.code_acc[23]``, outside the change's logic, from 0.597 to
   0.499 ns. Paths through none of the change's cells are now held to the
   base's own routed margin of 0.40 ns.

.. code-block:: text

   4b |  0 | 799 | 485 | 0 | 0 | +0.4% | 0.624 | 0.0 | 0 | u_loop.stored_reserved[1]/D
   repair 2: 0 endpoints of the change below 0.60 ns        (034e)
   setup repair: 373 base endpoints held out
   repair 1: 0 endpoints of the change below 0.60 ns        (034f)

.. table:: ECO revision of the block by run

   ======================= ========= ========= =========
   Figure                  034d      034e      034f
   ======================= ========= ========= =========
   Cells added             726       691       192
   Cells moved             359       347       9
   Cells resized           841       848       20
   Setup (flow, slow)      +0.44 ns  +0.44 ns  +0.40 ns
   ======================= ========= ========= =========

The derivative's revision, made with both settings, adds 180 cells and
moves 13 (setup +0.39 ns, run 034g).

3 The derivative's rate path
============================

make signoff of ``e90f112`` (run 034h) gave SIGNOFF PASS for ``trk``,
``trk-eco`` and ``trk16``, but the derivative's rate check failed and the
run was stopped in ``trk16-eco``'s sign-off:

.. code-block:: text

   FAIL into    slack 1.232 ns  from u_loop.step[2]/Q  to u_loop.rate_new[9]/D
   FAIL out_of  slack 0.595 ns  from u_loop.rate_new[4]/Q  to u_loop.rate_acc[11]/D

The paths are short in logic, and the derivative's placement left the rate
registers apart from the decode of ``step`` and from ``rate_acc``. The
grade holds the same paths by a layout constraint of its own, so the
derivative gained one (``constraints/trk16_rate.sdc``), read by synthesis
and layout of its base only. Three forms were tried on the derivative's
base, each timed with sign-off's slow parasitics:

.. table:: Rate constraint of the derivative by run

   ============================ ======== ======== ======== ===========================
   Constraint                   Into     Out of   Worst    Result
   ============================ ======== ======== ======== ===========================
   None (034h)                  1.232 ns 0.595 ns +0.374   rate check fails
   Both, 1.6 ns (034i)          2.571 ns 2.316 ns -0.039   ``rate_sum[23]`` misses
   Out of only, 1.6 ns (034j)   1.221 ns 2.083 ns +0.427   rate check fails into
   Both, 1.5 ns (034k)          2.704 ns 2.034 ns +0.388   kept
   ============================ ======== ======== ======== ===========================

In run 034i the routed repair left ``u_loop.rate_sum[23]`` at -0.09 ns by
the flow's extraction (-0.039 ns with sign-off's), a 40-cell adder chain
from ``job_valid``. The kept form holds both sides to the period less
1.5 ns, the late change's own figure. Its placement moved the rate spare
cluster with the rate registers, so a third grid point of the derivative
fell within half a pitch of it and was dropped, as the derivative's rule
means it to. CI's floorplan check, which held the grid to 61 groups, failed
on that (60), and the derivative's plan is now 60 groups (design
specification, section 10.6).

4 Release make signoff
======================

One ``make signoff SIGNOFF_LEVELS="trk trk16" SIGNOFF_ARGS=--record`` of
a clean checkout of ``ef88e7e`` (run 034l), inside the project's folder so
that sign-off compares the lock, with ``build/`` linked to an empty
folder, 8 threads on CPUs 0 to 7, took 78 minutes and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS build/trk/final.gds: content sha256 2ba176b404608b5d...
   SIGNOFF PASS trk-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS build/trk-eco/final.gds: content sha256 c5c7482e87317b0b...
   SIGNOFF PASS trk16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS build/trk16/final.gds: content sha256 e2a69dda83a13a62...
   SIGNOFF PASS trk16-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS build/trk16-eco/final.gds: content sha256 5097b6128edb81f1...

Every own check of the four passed, and every bad-input check failed as it
must: clock insertion and skew, the rate path, TopMetal2, the final
floorplan, scan shift through the eight chains, the reset simulation of the
RTL and of each final netlist (three orders each), the views, the placed
netlist's proofs and their bad netlists, the tied-reset netlist, and the
bad layouts. Its figures are those of the README, section 1, and
``runs/signoff.csv`` is the file that its ``--record`` wrote.

.. table:: Own checks of run 034l

   ========================== ============== ============== ============== ==============
   Check                      trk            trk-eco        trk16          trk16-eco
   ========================== ============== ============== ============== ==============
   Insertion / skew, slow     2.128 / 0.388  2.156 / 0.414  2.076 / 0.385  2.097 / 0.406
   Rate into / out of (ns)    1.828 / 1.626  0.772 / 1.606  2.704 / 2.034  0.750 / 2.010
   Scan chains flushed        8              8              8              8
   Reset simulation, netlist  3 orders pass  3 orders pass  3 orders pass  3 orders pass
   ========================== ============== ============== ============== ==============

The grade was not in this run (``SIGNOFF_LEVELS``), and was not laid out
again on this RTL. A clean clone of ``ef88e7e`` ran ``bash .ci/run`` with
an empty HOME: 28 steps passed, none failed, 1,135 s of steps. CI had
failed on ``50bcc90`` and ``7f4f7d2`` before (the grade's reset
synchronizer box and capture regions, then the derivative's grid), as the
commits after them record.

5 Kit's extra DRC rules
=======================

``signoff run signoff/NAME-drc.toml --only drc`` ran once on each final
layout, one run each, two threads each on CPUs 8 to 14:

.. code-block:: text

   trk        PASS  drc  3 of 3 items passed, 4701 s
   trk-eco    PASS  drc  3 of 3 items passed, 4752 s
   trk16      PASS  drc  3 of 3 items passed, 4559 s
   trk16-eco  not finished when this record was written

The block's two runs read the layouts of run 034h, whose content digests
equal those of run 034l, and the derivative's the layouts of run 034l.
The run on ``trk16-eco`` had not finished when the release was recorded,
so that layout's extra rules are not checked in this release. Density was
not checked (the runs' note).

6 Release runs
==============

``signoff run signoff/NAME.toml --release``, one after the other on the
layouts of run 034l, each with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trk-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trk16: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trk16-eco: 31 passed; not applicable: rebuilt, levels, faults

7 Not run
=========

The kit's extra DRC rules on ``trk16-eco`` did not finish in time (section
5). The 160 MHz grade keeps the figures of release 1.6 (run records 032 and
033).
