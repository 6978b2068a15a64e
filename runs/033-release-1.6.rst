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
