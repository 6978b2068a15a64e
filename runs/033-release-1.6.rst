.. ---------------------------------------------------------------------------
.. 033-release-1.6.rst : make signoff of release 1.6
.. ---------------------------------------------------------------------------

=============================
Release 1.6: make signoff
=============================

One ``make signoff SIGNOFF_ARGS=--record`` of a clean checkout of commit
``4b69b64`` (``build/`` linked to an empty folder, 8 threads on CPUs 0 to
7), which builds and judges the block, the derivative and the 160 MHz
grade, each in its base and ECO revision, one sign-off at a time. The
checkout stood outside the project's folder, so sign-off's lock check had
no lock to compare and was not applicable; ``signoff lock`` in the project
passes.

1 The block and the derivative
==============================

.. code-block:: text

   SIGNOFF PASS trk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS build/trk/final.gds: content sha256 02e19bd4448c31cd...
   SIGNOFF PASS trk-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS build/trk-eco/final.gds: content sha256 35e8c41c52f04d6b...
   SIGNOFF PASS trk16: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS build/trk16/final.gds: content sha256 4709eaa7235c1a0c...
   SIGNOFF PASS trk16-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS build/trk16-eco/final.gds: content sha256 d356d495e07b6d71...

The four layouts were rebuilt with this release's flow scripts, whose new
settings only the grade sets, and their GDS contents equal release 1.4's
(block) and release 1.5's (derivative). Every own check and bad-input check
of the four passed. Their results of run 029 stand.

2 The grade
===========

The grade's part of that run ended when the disk filled at the start of
its base sign-off: every check that wrote a file errored, and the ECO
revision was not built. Its layout had been built before; its GDS equals
that of run 032m (sha256 ``cfb66352...`` of the file). Space was freed and
the grade's part ran again in the same checkout, brought to commit
``4dcbc09``, whose only change to a build input is the placed-netlist
proof's copy (``make signoff SIGNOFF_LEVELS=trk160 SIGNOFF_ARGS=--record``,
section 3).

3 The grade's base, run again
=============================

.. code-block:: text

   SIGNOFF FAIL trk160 (not signed off): 23 passed; failed: power, ir, slack, electrical, goals
   slack       setup func slow -0.791 ns, 39 endpoints: u_loop.step[3] to nco_code_rate[11],
               and step, code_step to state_din (-0.526 to -0.335 ns);
               recovery hresetn to u_rst_xcore -0.086 ns; hold fast -0.027 ns on 3 scan hops
   electrical  slew at 79 SRAM inputs up to 2.622 ns (slow, limit 0.595 ns);
               load at 22 outputs up to 534.4 fF (limit 300 fF)
   power, ir   cannot run: the locked workload name test=workload is not among the grade's
               bench runs, which carry +period_ns=6.25; goals lacks power_mw
   clocks      pass (16 of 16)
   figures     cell area 1,025,890 um2, die 2,918,410 um2, wire 3,741,270 um,
               synthesized cells 34,544

Own checks of the base, all run:

.. code-block:: text

   clock     insertion 2.313 ns, skew 0.550 ns (slow), within 2.7 and 0.6 ns;
             lead FAIL on u_pred[1] (0.045 ns), u_state[0] (-0.003), u_state[1] (0.010),
             against 0.10 ns; the other four macros 0.131 to 0.182 ns
   rate      PASS, 2.513 ns into rate_new (target 1.8), 1.579 ns out of it (target 1.5)
   TopMetal2 PASS; floorplan PASS (spares 2.79% of the delivered cells)
   scan      PASS, 8 chains flushed (1397/1398 x 7, 200)
   reset     PASS, 3 orders; views PASS (11 of 11, Liberty within 38.2 ps)
   proof     synthesized and placed netlists EQUIVALENT; the bad netlists and the
             eight bad layouts fail, as they must

4 The grade's ECO revision
==========================

The late change's stage on the grade's base (run 032m), with the block's
placement of the clamp and the clamp synthesized to its 1.5 ns budget, did
not finish: after its first repair round the detailed route stood at 25 to
27 violations from its 43rd to its 46th iteration, 37 minutes in, and the
run was stopped as not converging. make signoff then ran the sign-off of
``trk160-eco`` without a layout (SIGNOFF FAIL, 5 passed: the checks that
need no layout), and was stopped when the first own check began the ECO
stage again. No ECO layout or own check of ``trk160-eco`` exists in this
release, and its figures were not committed to ``runs/signoff.csv``. On the earlier base of run 032l the
same stage had finished at -1.69 ns with 441 cells added and 169 moved,
over the 300 that the change may add and move (run record 032).

5 Not run
=========

The release runs (``--release``) of ``trk160`` and ``trk160-eco`` and the
kit's extra DRC rules on the grade's layouts were not run: the base is not
signed off and the ECO revision has no layout. The block's and the
derivative's release results stand, since their GDS contents equal their
releases'.
