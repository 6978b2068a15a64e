.. ---------------------------------------------------------------------------
.. 031-grade-layout.rst : first layouts of the 160 MHz grade
.. ---------------------------------------------------------------------------

====================================
First layouts of the 160 MHz grade
====================================

The grade is the block's RTL synthesized at 6.25 ns (34,480 cells, 9,943
registers, against the block's 34,003; synthesis met its own layout
estimate with 0.01 ns to spare) in the block's outline, stacks, pins and
grid. These runs tried the plan of the design specification, section 11,
on 8 threads. None reached a routed layout that meets 6.25 ns, and the
grade is not signed off.

1 Read-capture regions (runs 031a and 031b)
===========================================

Each SRAM's read-capture flops stand in regions in front of groups of
eight data-out pins, three rows deep, and the block's mouths and bands keep
the write-side flops (``floorplan_interface.rpt``). Run 031a stopped in
detailed placement (DPL-0036, 1,178 and then 854 sites short): the bands of
``u_bank[1]`` and ``u_fifo[1]`` had shrunk to one whole row, because their
boxes did not start on a row edge once the capture regions took the rows
next to the halo. The capture regions and the bands behind them now start
and end on row edges, and neighbouring capture regions meet halfway between
their outer pins. Run 031b placed with a worst setup slack of -0.11 ns
(estimate) and -0.06 ns after the tree, with the rate target of
``constraints/trk160_rate.sdc``; a first run had left that target out,
since the Makefile set the layout constraints before the line that set
the sign-off constraints.

In the unit picture of run 031b lane 2 stands in two parts, above and
below the loop update, and lane 1 has a part beside the loop; in the
block's layout each lane is in one piece.

2 Clock lead and tree (runs 031c and 031d)
==========================================

Each SRAM clock pin leaves its leaf buffer for that buffer's input net
(``cts_lead.rpt``: 13 pins, every leaf left without loads and removed,
including the two FIFO read ports on ``hclk``). With the block's tree
skew bound of 0.25 ns, the global route of run 031c gave these leads
against the mean arrival at each macro's capture flops, at the slow corner
without derates:

.. code-block:: text

   u_bank[0] 0.431  u_bank[1] 0.402  u_pred[0] 0.421  u_pred[1] 0.366
   u_state[0] 0.757  u_state[1] 0.813  u_state[2] 0.814
   u_fifo[0] 0.137  u_fifo[1] 0.367 (hclk)
   clk_core sinks 0.423 to 3.064 ns

The loop-state capture flops run on the loop update's gated clock, whose
tree reached into the southeast channels with 0.87 to 1.26 ns of latency
(0.83 to 0.90 ns in the block) and 32,779 um of wire (18,491 um); the tap
tree's sinks lay 0.93 to 1.68 ns (1.02 to 1.34 ns in the block). The
latest sink, 3.06 ns, is over the 2.7 ns insertion cap, and the leads are
two to four times the plan's 0.10 to 0.20 ns (design review, finding W3).

Two trials from the same placement: without the lead (run 031d-1) the
global route gave -0.94 ns; with the lead and a tree skew bound of
0.10 ns (run 031d-2) the tap tree's sinks lay 1.13 to 1.50 ns and the
gated tree's 0.91 to 1.18 ns, and the leads at the tree stage came to:

.. code-block:: text

   u_bank[0] 0.166  u_bank[1] 0.189  u_pred[0] 0.121  u_pred[1] 0.142
   u_state[0] 0.213  u_state[1] 0.273  u_state[2] 0.213
   u_fifo[0] 0.163  u_fifo[1] 0.156 (hclk)
   clk_core sinks 0.610 to 2.207 ns

So the grade keeps the 0.10 ns bound (``flow/config/trk160/cts.tcl``).

3 Global route and the strip east of the southeast stack (run 031c)
===================================================================

Global route of run 031c overflowed by 948 tracks on 515 gcell edges,
17 edges short (the block: 276 and 0), 239 of the congested edges in the
cell-free strip east of the southeast stack, x 2,000 to 2,100 um and
y 390 to 600 um, all vertical: the outputs of the capture flops at the
channels' east ends run north through the strip to the loop update. A
Metal2 adjustment of 0.15 in the strip, where no cell pin takes tracks,
changed the overflow to 998 and was taken out. With the tree skew bound of
0.10 ns (run 031d-2) the global route overflowed by 290 tracks with no edge
short, and the detailed route left no violation.

4 Routed base (run 031d-2)
==========================

Setup at the slow corner, failing endpoints by class (``scripts/grade_timing.tcl``
and ``scripts/grade_classes.py``, flow extraction scaled as sign-off scales it):

.. code-block:: text

   stage         class       group              count  worst ns
   detailed      SRAM read   -                      0         -
   route         SRAM input  u_loop                 4    -0.606
                 crossing    hclk to clk_core       2    -0.060
                 logic       u_loop                43    -0.757
                 logic       u_lane[2]              4    -0.066
                 logic       u_capture              1    -0.047
   routed        logic       u_loop (recovery)     89    -4.851
   repair        crossing    hclk to clk_core       2    -0.060
                 logic       u_lane[2], u_capture   5    -0.074

- No SRAM read fails: the capture flops at the pins and the lead close them.
- SRAM inputs: the write-side flops stand at the channel mouths, and the
  hold cells of the loop-state inputs (``dlygate4sd3_1``, ``dlygate4sd1_1``)
  each drive 0.27 to 0.32 pF of the wire to the pin at 1.7 to 2.7 ns of
  slew, which raises the macro's setup time to 1.57 ns.
- Logic: ``u_loop.job_valid`` to the write data ``state_din`` through weak
  cells on 0.1 to 0.17 pF (design review, finding W4).
- Reset: the routed repair buffered the loop update's reset to the capture
  flops in the channels as a chain of about forty buffers, 6 ns long, so
  recovery fails by up to 4.85 ns on 89 endpoints.
- Rate path on the routed base: 2.163 ns into ``u_loop.rate_new`` (target
  1.8 ns) and 1.299 ns out of it (target 1.5 ns). The paths out of the
  register now have a target of their own in ``trk160_rate.sdc``.

A run with 0.3 ns of setup margin at placement and after the tree (run
031f) made it worse: -0.36 ns at global route, -1.29 ns after detailed
routing and -1.26 ns after the routed repair, with recovery at -5.50 ns.
The margins were taken out.

5 The clamp at 6.25 ns (run 031e)
=================================

The late change's patch and ECO stage ran on the routed base of run 031d-2
before the grade's netlist is fixed, as the specification asks. The ECO
stage made 173 cells and removed 6 base cells; the clamp's cells stood up
to 101.7 um from their target at the loop-state channel's mouth
(1,067.4, 197.8 um), which the capture and write-side flops now crowd. Its
routed repair ended at -2.98 ns with 69 failing endpoints. The worst path
runs from the new ``u_loop.job_clamp[2]`` through 13 drive-1 clamp cells
to ``u_loop.rate_new[16]``: 8.30 ns of data against 6.09 ns in the
block's ECO revision (run 029), 0.4 to 0.8 ns a cell. The clamp does not
close at 6.25 ns on this base (design review, finding W7).

6 Where this leaves the grade
=============================

Not closed: the SRAM inputs and the loop update's write data through the
channel mouths, the reset into the capture flops in the channels, the
``hresetn`` crossing (-0.06 ns) and the clamp. The reads themselves, the
lanes and the rate target hold. The next attempts, each needing a run:

- write-side flops in front of their pins as the capture flops, with the
  hold cells at the pin;
- the reset and scan enable of the channel flops from a branch of their own,
  built before the routed repair;
- the clamp synthesized against the grade's budget, and placed in a block
  beside ``rate_new`` as in the derivative (run record 028);
- the ``hresetn`` synchronizer path timed from the pin (finding W5).

7 Spare groups in the loop-state channels (runs 031g to 031j)
=============================================================

The grade's floorplan check failed on the placed layout of run 031g: 23
and 11 cells of the two spare groups in the loop-state channels lay
outside their channels, west of the mouth. Placement repair at 6.25 ns
put buffers for the read-capture flops' outputs into each group's window,
the only open sites in the channel's middle rows, and legalization pushed
the spare cells out. Three attempts followed:

- a window of 48 um, as the derivative's (run 031h): 18 and 5 cells out;
- the spare cells held FIRM through repair (run 031i): 8 cells stood under
  the blockage beside the window, where the spare stage had put them
  and where, in the block, legalization moves them;
- the spare cells legalized first and then held through repair, with the
  block's 40 um window (run 031j): 3 cells out; with the 48 um window
  (run 031k) the check passes, with 1,287 spare cells and ties, 3.07% of
  the 41,957 placed cells before the tree (the share is judged on the
  delivered layout).

The grade keeps the last (``flow/config/trk160/place.tcl`` and
``spares.tcl``). ``flow/detail.tcl`` takes the hold as an option that the
block and the derivative leave unset; their layouts rebuilt with it equal
to their releases' GDS content digests.

8 The committed settings routed (run 031l)
==========================================

Commit 7275753's settings (run 031d-2's, with the spare groups held and
the target on the paths out of ``rate_new``) routed worse than run 031d-2:
-1.00 ns after the tree, -1.89 ns and an overflow of 1,267 tracks (no edge
short) at global route, no router violation, and -3.09 ns after detailed
routing, against -0.13 ns and 290 tracks in run 031d-2. The cause was not
looked into in this run; the spare hold moves the repair's buffers out of
the channel windows, and the out-of target adds repair round ``rate_new``.
