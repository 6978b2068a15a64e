.. ---------------------------------------------------------------------------
.. 024-integration.rst : the release 1.4 changes together
.. ---------------------------------------------------------------------------

================================
The release 1.4 changes together
================================

1 Runs
======

Run 024a built the base from synthesis to GDS with all four changes of
runs 020 to 023 (commit ``3f34730``), on 8 threads, and ran a whole
sign-off on it. Every check passed but the record of figures, which the
changes move by design::

    PASS  goals        5 of 5 items passed
    PASS  crossings    7 of 7 items passed
    FAIL  record       13 of 17 items passed
        fail power_mw: 48.79, recorded as 52.653 (within 1.05)
    SIGNOFF FAIL trk (not signed off): 29 passed; failed: record

The crossings check passed, so no grid spare flop takes a port reset. The
goals read 48.79 mW against 51.0 and 44,103 placed cells against 46,000.

2 Setup on the routed layout
============================

Run 024a's worst setup fell to +0.158 ns, below the +0.231 ns of release
1.3, on a path from ``u_loop.step[1]`` to ``u_loop.record[38]``::

    6  156.25  0.5109  0.6096  4.2988 ^ _25967_/X (sg13g2_and3_2)
    2  186.20  0.5968  0.5189  5.1669 ^ rebuffer9429/X (sg13g2_buf_2)
    1  120.26  1.6369  1.3592  7.8982 v _28267_/Y (sg13g2_nand3_1)
                                       0.1580   slack (MET)

The repair on the routed layout timed the same path at +0.627 ns, with
0.106 pF where sign-off has 0.120 pF on the ``nand3_1`` output. Sign-off
scales the nominal extraction by 1.12 at the slow corner, and on a chain of
weak cells driving long wires the larger loads and slower edges added up to
0.56 ns. Raising the repair's setup margin from 0.40 to 0.60 ns (run 024b)
changed nothing, since the path met that margin in the flow's view. In
commit ``66d1a32`` the repair on the routed layout reads each corner's wires
as sign-off scales them. Run 024c, the routing stages of run 024a run
again with that change, repaired the path.

.. table:: Setup and hold at sign-off, runs 024a and 024c

   ============================ ==================== ====================
   Figure                       Run 024a             Run 024c
   ============================ ==================== ====================
   Setup, slow                  +0.158 ns            +0.417 ns
   Worst setup path             ``u_loop.step[1]``   SRAM ``u_pred[0]``
                                to ``record[38]``    ``A_DOUT[39]`` to
                                                     ``pred_word[39]``
   Hold, fast                   +0.043 ns            +0.043 ns
   Placed cells                 44,103               44,161
   ============================ ==================== ====================

The worst hold of both runs is a chain hop from ``spare_grid_1_4_flop_0`` to
``u_lane[1].u_lane.head[217]``, which the flow timed above its margin of
0.07 ns and sign-off at +0.043 ns. The release keeps that margin.

3 Counts
========

``make cell-origin`` and ``make hold-origin`` on run 024c gave the
following.

.. table:: Cells of run 019 and run 024c

   ================================ ========= =========
   Kind                             Run 019   Run 024c
   ================================ ========= =========
   Placed cells                     48,620    44,161
   Clock-tree buffers               2,865     1,709
   Net buffering buffers            4,876     4,087
   Net buffering inverters          2,229     2,026
   Hold cells                       2,560     948
   Hold cells at scan data pins     1,729     8
   Ties                             2,290     521
   ================================ ========= =========

The clock check gave 2.007 ns of insertion and 0.391 ns of skew at the slow
corner. The rate path kept 2.241 ns into and 2.390 ns out of ``rate_new``.
The ECO revision built on run 024c added 180 cells and moved 10.
