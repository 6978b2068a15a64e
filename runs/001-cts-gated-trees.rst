.. ---------------------------------------------------------------------------
.. 001-cts-gated-trees.rst : clock tree below the tap and the clock gates
.. ---------------------------------------------------------------------------

=====================================
Clock tree below the tap and gates
=====================================

1 Runs
======

Both runs start from the placed database of commit ``06e3bae`` (44,854 cells)
with the trunk and tap of the clock tree stage. The first run built every
tree in one ``clock_tree_synthesis`` call, listing the tap net, the six
clock-gate output nets and ``hclk`` under ``-clk_nets``. The tree report
gave each tree its own latency, with no balance between them: 0.81 to 1.07
ns for the 3,315 sinks of the tap tree and 1.18 to 1.24 ns for the 1,532
registers behind one lane's gate (the router's reports are excerpted in
``tools/logs/cts_trees.txt``).

The lane registers sit behind a gate that the tap tree reaches at about
1.07 ns, and their own tree adds up to 1.24 ns, while the free registers end
at 1.07 ns. ``report_clock_skew`` read 1.77 ns at the slow corner, and hold
repair inserted 3,874 cells, most of them on scan paths between lanes.

2 Fix
=====

The trees below the clock gates are built first, in a call of their own.
The tree below the tap is built next and sees the gates' insertion delay,
so it drives the gates early and the free registers late. The tap tree then
reported 1.18 to 1.49 ns to its sinks and 1.35 ns of lead at the gates.

3 Figures
=========

The figures of the two runs at the slow corner, on placement parasitics,
are given below.

.. table:: Tree in one call and in two

   ==================== =============== ===============
   Figure               One call        Gated first
   ==================== =============== ===============
   Setup WNS clk_core   +0.03 ns        +0.67 ns
   Hold WNS, fast       +0.100 ns       +0.100 ns
   Hold cells inserted  3,874           777
   Register skew        1.77 ns         0.42 ns
   Cell area            1,086,352 um2   1,074,154 um2
   ==================== =============== ===============

Register skew is ``report_clock_skew`` for the first run and the spread of
register arrivals without derates for the second. The routed figures are in
the route record. Skew across the gated branches was not tuned further
(``-max_skew`` stays at 0.25 ns).
