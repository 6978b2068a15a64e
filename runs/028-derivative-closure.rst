.. ---------------------------------------------------------------------------
.. 028-derivative-closure.rst : closure of the sixteen-channel derivative
.. ---------------------------------------------------------------------------

=========================================
Closure of the sixteen-channel derivative
=========================================

1 First layout
==============

Run 028a took the derivative from its fixed outline (run record 026) to GDS
on 8 threads in about four minutes. The router left no violation and no
antenna fault. Its sign-off (``build/so16-run1``) passed every check but the
record, which has no row for ``trk16`` until the first run with
``--record``.

.. code-block:: text

   figures: ... setup_slack_ns=0.37755 hold_slack_ns=0.000746 ... power_mw=55.975
   SIGNOFF FAIL trk16 (not signed off): 29 passed; failed: record

The hold slack of +0.001 ns is a chain hop at the fast corner, from
``u_loop.pred_word[86]`` to the scan input of ``u_loop.pred_word[84]``,
whose clocks leave the tree on two branches (leaves 215 and 24) 0.22 ns
apart. The routed repair had read it at +0.076 ns and left it, since the
hop margin is 0.07 ns. The loss of 0.075 ns between the flow's estimate and
sign-off is larger than the block's worst of 0.067 ns (design specification,
section 8.1), so the derivative's hops are padded to 0.10 ns
(``flow/config/trk16/cts.tcl``).

The clock check of run 028a gave an insertion of 2.196 ns and a skew of
0.424 ns at the slow corner, against the estimate of about 2.17 and 0.55 ns
in the design specification, section 10.4. At the clock-tree stage the
tree builder gave a latency of 1.18 to 1.44 ns below the tap and a largest
source latency of 2.01 ns. The rate path kept 3.237 ns into and 1.875 ns out
of ``u_loop.rate_new``, and the spares took 1,512 of 51,829 placed cells
(2.92%).

2 Late change
=============

The first ECO revision (run 028a) added 211 cells and moved 9, but repair
left eleven endpoints of ``u_loop.rate_new`` short, 0.12 ns at worst in the
flow's corner-scaled estimate. Two more rounds of repair changed nothing.
The worst path runs from the new register ``u_loop.job_clamp[1]`` through 13
clamp gates, each driving 0.05 to 0.08 pF with slews up to 1.1 ns.

All 128 clamp cells aim at one target, the middle of the rate registers at
(1,367.5, 65.3) um, just west of the southeast stack. There the loop update's
own cells and the rate spare cluster leave no room, and legalization spread
the clamp over some 200 um (138 new cells beyond 25 um of their target).
Its reach of 60 um found no blocked channel row to open. In the block the
same target had free rows beside it and the clamp stood in 104 x 34 um.

Run 028b let new cells open rows up to 120 um away. Windows opened in 22
rows, but the clamp still split between them and the crowded target, and
setup fell to -4.25 ns. Run 028c gave the clamp a block of its own: windows
60 um wide in the twelve blocked channel rows nearest its target, with every
clamp cell aimed at the block's middle (1,446.2, 132.3) um
(``flow/config/trk16/eco_clamp.tcl``; the setting is off for the block).
The flow then read +0.23 ns with 207 cells added and none moved.

.. table:: ECO revisions of the derivative

   ============================== ========= ========= ========= =========
   Figure                         Run 028a  Run 028b  Run 028c  Run 028d
   ============================== ========= ========= ========= =========
   Clamp placement                target    rows to   block of  block of
                                            120 um    12 rows   12 rows
   Cells added, moved             211, 9    not kept  207, 0    193, 0
   Setup after repair (flow)      -0.12 ns  -4.29 ns  +0.23 ns  +0.26 ns
   ============================== ========= ========= ========= =========

3 Second layout
===============

Run 028d (commit c2d3742) carries the 0.10 ns hop margin and holds the spare
grid to its 61 groups. The base routed with the flow reading +0.42 ns of
setup and +0.101 ns of hold at the fast corner, in 52,149 cells. Its
sign-off (``build/so16-run2``) again passed every check but the record.

.. code-block:: text

   figures: ... setup_slack_ns=0.46443 hold_slack_ns=0.052257 ... power_mw=55.974
   SIGNOFF FAIL trk16 (not signed off): 29 passed; failed: record

The ECO revision of run 028d added 193 cells, moved none, removed 5 and
resized 1, and rerouted 280 nets. Its clock, TopMetal2, floorplan, scan
shift, reset and hand-off view checks passed; its insertion is 2.184 ns and
its skew 0.409 ns at the slow corner. Its sign-off (``build/so16eco-run2``)
passed every check but the record as well.

.. code-block:: text

   figures: ... setup_slack_ns=0.31007 hold_slack_ns=0.046663 ... power_mw=56.043
       eco_cells_added_or_moved=193 eco_cells_resized=1 eco_cells_removed=5
   SIGNOFF FAIL trk16-eco (not signed off): 30 passed; failed: record

The release was started from the commit after run 028d (3474b36), whose
changes touch only CI and the checks that ``make signoff`` runs.

4 Lanes
=======

Each lane's datapath, its slot banks, accumulators, code generator and NCO
fields, stands in one piece. The 16-bit stamp field of each lane's dump
registers (bits 1 to 16 of the four slot dumps and of the dump register, 80
registers a lane) stands apart, 1,070 to 1,210 um from the middle of its
lane and 605 to 655 um from the time base ``u_meas.time_now``, beside the
loop update's record path. The field is loaded from the time base and read
only by the record, so neither end of its paths lies in the lane. The block
of release 1.4 places its three stamp fields the same way (640 to 970 um
from their lanes).

5 Not checked
=============

Every figure of the release comes from the release run (run record 029). Power here is sign-off's
typical-corner figure of the workload run.
