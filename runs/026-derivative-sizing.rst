.. ---------------------------------------------------------------------------
.. 026-derivative-sizing.rst : outline of the sixteen-channel derivative
.. ---------------------------------------------------------------------------

=========================================
Outline of the sixteen-channel derivative
=========================================

1 Sizing run
============

The four-lane netlist (``TRK_LANES`` = 4) was synthesized and placed on a
provisional outline taken from the plan's estimate, a core of 2,190.24 x
1,443.96 um (run 026a, 8 threads). Synthesis gave
the figures below beside the three-lane netlist of the same sources.

.. table:: Synthesis of both products

   ============================== ============== ==============
   Figure                         Three lanes    Four lanes
   ============================== ============== ==============
   Cells                          34,003         39,915
   Registers                      9,943          12,071
   Area with macros (um2)         1,352,594      1,493,289
   Cell area at the floorplan,    859,632        1,031,260
   flops as scan twins (um2)
   ============================== ============== ==============

A lane adds 171,628 um2 of scan-inserted cell area, 14% more than the
plan's estimate of about 150,000 um2 a lane. The plan's figure counts the
placed cells of the delivered three-lane layout divided by three with the
shared units taken out, while this one is taken at the floorplan with every
flop as its scan twin and no repair. The placed cells of the delivered
layouts will be compared in the release run's record.

The spare stage of run 026a added 1,467 spare cells and ties (16,792 um2).
The outline then follows the rule of the design specification, section 7.

.. code-block:: text

   (1,031,260 + 16,792 + 637,512) um2 / 0.52 = 3,241,469 um2 of core
   core 2,221.44 x 1,459.08 um = 4,628 sites x 386 rows, 3,241,238 um2
   die  2,272.32 x 1,512.00 um = 3,435,748 um2 (limit 3,450,000)

The die is 2.6% above the plan's estimate of about 3.35 mm2, within the
10% that needs an explanation.

2 Fixed outline
===============

On the fixed outline (run 026b) the spare grid at its 200 um pitch holds 63
groups, more than on the provisional outline, so the spare cells and ties
come to 1,542 (17,745 um2) and the starting utilization to
52.03%. The floorplan check now counts spare cells and ties in the starting
utilization, as the rule for the derivative says.

.. code-block:: text

   core 2221.4 x 1459.1 um, utilization 52.0% at the floorplan, 53.5% placed; 9 macros;
       chains [1703, 1703, 1704, 1703, 1704, 1703, 1704, 204]
   spares (placed): ... 1238 cells in 5 clusters, 2 channel and 63 grid groups (at least 46);
       304 ties; 1542 of 48472 cells at placed (limit not applied before the tree) (3.18%, at most 3%)

The check failed once on this run: three cells of the channel spare group
``channel0`` stood outside the loop-state channel. The group's 30 cells take
about 46 um of each of its two rows, and the 40 um window of the block's
settings left the rest to the legalizer, which in the block kept them in
the channel's blocked rows and here moved one to the open core. The
derivative's window is 48 um (``flow/config/trk16/spares.tcl``); the check
then passed. The three-lane settings are unchanged.

``make LEVEL=trk16 check-floorplan-bad`` failed on each bad layout, among
them a die 110 um too wide and a core sized for 15% less cell area than the
derivative's netlist.

3 Lanes
=======

The unit picture of run 026b shows lanes 0, 1 and 2 each in one piece.
Lane 3, the one farthest from the loop update, keeps 80 of its registers
(64 slot dump and 16 dump register bits) about 700 um away, beside the
loop update's dump selection, as the three-lane block's lanes did before
the net buffering change of release 1.4 (run record 023).

Run 026c tried a region for each lane round the middle 90% of its
registers after the first global placement. Only registers carry a lane's
name, and their 90% box spanned up to 1,364 um, so the four boxes overlapped
and detailed placement stopped (``DPL-0036``). Run 026d kept only each
lane's slot dump and dump registers (565 a lane) in a region over the middle
half of the lane's registers. It showed that these registers stand at the
edge of every lane that faces the loop update (540, 496, 459 and 444 of them
outside the middle half of lanes 0 to 3), and detailed placement again
stopped, 646 sites short inside the regions. Both trials were taken out,
and lane 3's 80 registers stay beside the dump selection.

4 Not checked
=============

Timing, congestion and power were not judged on these runs. The setup
figures of the placement report (+0.57 ns for ``clk_core``, +1.44 ns for
``hclk``) are the flow's estimates before the clock tree.
