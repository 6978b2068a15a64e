.. ---------------------------------------------------------------------------
.. 029-release-1.5.rst : release 1.5, both products
.. ---------------------------------------------------------------------------

=================================
Release 1.5, both products
=================================

1 First release run
===================

The first ``make signoff SIGNOFF_ARGS=--record`` of a clean checkout of
commit 3474b36 (8 threads) passed ``trk`` and ``trk-eco``, but built the
derivative with three lanes. The block's make exports the file list and the
defines of its own design description, and the derivative's make, started
from it, kept the empty defines because the Makefile set them only where
they were unset (``?=``). Its synthesis gave the block's 34,003 cells, and
sign-off caught it.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed      (2130 registers of the RTL have no partner)
   FAIL  gatesim      2 of 16 items passed     (push of ch 12 sat 63: ERROR where OKAY was due)
   SIGNOFF FAIL trk16 (not signed off): 25 passed; failed: gatesim, rtl, power, ir

The project's own placed-netlist proof and reset simulation take the same
defines, so they would have read three-lane RTL as well. The run was stopped
during the derivative's own checks. Commit 44e4ae8 takes the defines and the
base folder afresh in every make and starts each product's make without the
variables that the other exports.

2 Release run
=============

Release 1.5 is commit 44e4ae8. Its ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout (build/ linked to an empty folder, 8 threads) took
about 115 minutes and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trk-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS trk16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trk16-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed on all four configurations: clock insertion and
skew, rate path, TopMetal2, floorplan with the spare and tie plans, scan
shift through the eight chains of each final netlist, the four-state reset
simulation, the hand-off views and their check, and on each base the
placed-netlist proof with its bad netlists. The block's layouts were
compared with release 1.4, and the derivative's bad layouts were rejected.

3 The block against release 1.4
===============================

The block's final DEF files equal release 1.4's byte for byte (``trk``
807f946d..., ``trk-eco`` cc8ba2df...). The GDS files differ from release
1.4's only in the write times of their 376 library and structure headers,
which the GDS merge no longer writes: ``scripts/gds_compare.py`` gave the
content digests of release 1.4 for both, and failed on a copy with one point
moved by one unit.

.. code-block:: text

   PASS build/trk/final.gds: content sha256 02e19bd4448c31cd..., 6291648 records
   PASS build/trk-eco/final.gds: content sha256 35e8c41c52f04d6b..., 6330318 records

The figures of both revisions equal those of run 025, so the kit's extra DRC
rules of run 025 stand for them.

4 The derivative
================

The derivative's layouts equal those of run 028d byte for byte, so the
breakdowns made from run 028d below hold for the release. Its figures are
given below beside the block's.

.. table:: Figures of both products (run 029)

   =============================== ============ ============ ============ ============
   Figure                          trk          trk-eco      trk16        trk16-eco
   =============================== ============ ============ ============ ============
   Setup, slow                     +0.417 ns    +0.417 ns    +0.464 ns    +0.310 ns
   Hold, fast                      +0.043 ns    +0.043 ns    +0.052 ns    +0.047 ns
   Insertion, skew (slow)          2.007, 0.391 2.007, 0.391 2.163, 0.388 2.184, 0.409
   Power on the workload, typical  48.79 mW     48.85 mW     55.97 mW     56.04 mW
   Placed cells                    44,161       44,336       52,149       52,337
   Spares and ties                 1,287 (2.9%) 1,287        1,512 (2.9%) 1,512
   Die area                        2,918,410    2,918,410    3,435,748    3,435,748
                                   um2          um2          um2          um2
   Static IR drop                  0.06%        0.06%        0.13%        0.13%
   Rate path into, out of          2.241, 2.390 0.480, 2.328 3.237, 1.861 0.874, 1.839
   ECO cells added, moved          \-           180, 10      \-           193, 0
   ECO cells resized, removed      \-           16, 5        \-           1, 5
   Bursts tracked, update cycles   12, 28       12, 28       16, 28       16, 28
   Coverage, lines and branches    99.5, 99.3%  99.5, 99.3%  99.5, 99.3%  99.5, 99.3%
   Mutants caught, all and control 90, 100%     86.7, 100%   90, 100%     86.7, 100%
   =============================== ============ ============ ============ ============

The IR drop of the derivative, 0.13%, is about twice the design
specification's estimate of 0.07% (section 10.5), which scaled the block's
figure by cell area and strap length; it stays far below 3%.

The ECO revision of the derivative rerouted 280 nets in the ECO stage, and
sign-off counts 546 nets changed against the base (625 in the block's).
Insertion, skew and the rate path are the project's own checks, at the slow
corner; the rate path of an ECO revision is held to zero, that of a base
to 1.5 ns.

5 Figures against the plan
==========================

Cells and area by unit come from ``make unit-area`` (synthesized netlists)
and ``make unit-area-final`` (final layouts of run 028d and of the block).
A lane is given below in both products.

.. table:: A lane in both products

   =================================== ============== ==============
   Figure                              Block          Derivative
   =================================== ============== ==============
   Lane area at synthesis (mean)       131,913 um2    132,209 um2
   Lane area placed (mean)             177,820 um2    179,741 um2
   Lane power on the workload          7.67-8.01 mW   6.92-7.23 mW
   =================================== ============== ==============

A placed lane is 19.8% above the plan's estimate of about 150,000 um2. The
scan twins of its 2,038 flip-flops add about 29,600 um2 over the synthesized
lane, and the rest is the layout's net buffers, hold cells and clock tree
that fall to it. The die, 3,435,748 um2, is 2.6% above the plan's estimate of
about 3.35 mm2, since the outline rule counts cells as scan-inserted at the
first placement, before that repair. A lane takes 0.5 to 1.1 mW less in the
derivative's workload run than in the block's. That run is 12.8% longer
(1,048,167 ns against 929,557 ns), while each lane still tracks four bursts,
so a lane's energy over the run is about 2% higher than in the block.
The power breakdown is that of run 028d's sign-off (``make
power-breakdown``), the same layout, at the typical corner.

6 Release runs and the kit's extra DRC rules
============================================

The release runs, ``signoff run --release`` on the four configurations one
after the other, each with its own ``--out``, were started after run 029 on
8 CPUs. The kit's extra DRC rules were started on the derivative's two
layouts side by side with ``-j 4``, pinned to four CPUs (base) and three
(ECO), so that the sign-off command splits the extra rule set (run record
027).

.. code-block:: text

   SIGNOFF PASS trk16: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trk16-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trk-eco: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules passed on both of the derivative's layouts, 3 of
3 items each, in 3,359 s (base) and 4,071 s (ECO), with the rule set split
over those CPUs and the release runs beside them; density was not
checked.
