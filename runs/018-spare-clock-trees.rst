.. ---------------------------------------------------------------------------
.. 018-spare-clock-trees.rst : grid spare flops and the gated clock trees
.. ---------------------------------------------------------------------------

==========================================
Grid spare flops and the gated clock trees
==========================================

1 Run
=====

The release run of commit ``6b3b897`` (run 019, the run record of release
1.3) passed in both revisions::

    SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels,
        faults, record
    SIGNOFF PASS trk-eco: 30 passed; not applicable: rebuilt, levels,
        faults, record

The base drew 52.65 mW on the workload against 48.79 mW in release 1.2,
and 13.96 mW of it had gone to 17.31 mW in the clock network. The spare
flops themselves account for about 0.4 mW (design review, T14).

2 Cause
=======

``scripts/cell_origin.py`` on the final layout counted 2,861 clock-tree
buffers, against 1,859 in release 1.2 and 1,846 in the layout of the reset
path fix, which has no spares. By the net that they drive, the growth is in
the trees below the clock gates: 1,792 leaf buffers on gated nets against
1,095, and 424 middle-level buffers against 207. Each grid group's flop took
the clock of its nearest flop, and 25 of the 46 landed on nine gated trees
(lane slot banks and dump registers, the search and the loop update). A
tree builder that balances skew brings every other sink of such a tree to
the latency of its far spare flop.

3 Fix tried
===========

In commit ``909a68f`` a grid flop took the clock and reset of the nearest
scanned flop whose clock net comes straight from a clock port, ``clk_core``
or ``hclk``; the clusters kept the clock of the register that the change
copies. A ``make signoff`` from a clean checkout of that commit gave the
base below, and was stopped after the base's sign-off.

.. table:: Base before and after the fix

   ============================= ============ ============
   Figure                        Run 019      Fix
   ============================= ============ ============
   Clock-tree buffers            2,861        1,911
   Placed cells                  48,620       47,110
   Power on the workload         52.65 mW     50.05 mW
   Clock network power           17.31 mW     14.59 mW
   Setup slack, slow             +0.231 ns    +0.344 ns
   Hold slack, fast              +0.073 ns    +0.081 ns
   Rate path, into/out of        2.439/2.088  2.421/1.731
   ============================= ============ ============

Its sign-off failed on one item::

    FAIL  crossings    6 of 7 items passed
        fail reset/rst_core_n: rst_core_n to spare_grid_5_4_flop_0: stage 1 of 2
        (spare_grid_5_4_flop_0) must feed one flip-flop of its own clock and
        nothing else, and feeds nothing

The nearest free-running flop of that grid group was reset straight from
the port ``rst_core_n``, so its spare took the same reset and looks like a
synchronizer's first stage. The fix also needs the flop that lends its
reset to have a synchronized one. There was no time for a third full run
before the release, so release 1.3 is commit ``6b3b897`` with the first
form, which is signed off and meets the power goal; the flow is back at
that form, and the finding stands in the design review (T6).
