.. ---------------------------------------------------------------------------
.. 016-spares.rst : spare cells in the base layout
.. ---------------------------------------------------------------------------

==============================
Spare cells in the base layout
==============================

1 Stage
=======

``flow/spares.tcl`` runs after the first global placement and adds the spare
plan of design specification, section 7.1: five clusters beside the change,
a group in the blocked rows at the mouth of each loop-state channel, and a
200 um grid of generic groups. The development runs that decided its form
are listed below; each ran the flow to GDS in two to four minutes on eight
threads, and the sign-off slack, electrical, structure, routing and antenna
checks where given.

.. table:: Development runs of the spare stage

   ====== ================================================ ==================================================
   Run    Change                                           Result
   ====== ================================================ ==================================================
   1      First stage: clusters at the mean place of their  ``structure`` failed: 116 undriven pins. The stage
          anchors, grid at a 200 um pitch                   skipped clock pins (signal type CLOCK), so the
                                                            spare flops had no clock and the stitching left
                                                            them out of the chains
   2      Clock pins connected                              Chains of 1,396 to 1,397 flops and 203 on hclk;
                                                            ``structure`` passed; setup -0.203 ns at sign-off
                                                            on ``u_loop.job_acq`` to ``u_loop.record[37]``
   3      Clusters anchored on the registers that the       Setup +0.277 ns, hold +0.071 ns; the job cluster
          new flops copy                                    stood 174 um from its anchor, in a channel's open
                                                            rows
   4-8    Channels kept free of clusters and grid groups,   The ECO binding found spares for every cell; a
          job cluster allowed in its channel's open rows,   grid point on a macro moved up to 665 um, so such
          boxes of any row count, grid points on macros     points are now dropped
          dropped, state cluster added
   9      Metal2 keep-outs of pin box plus 0.24 um over     Base routed, but the ECO route found spare inputs
          spare outputs                                     walled in
   12     Rate cluster of 439 cells in the channel's        Base detailed route left 3,331 violations
          reserved rows
   13-18  Smaller keep-outs; spare nets kept to Metal2 and  Base detailed route left 1,404 to 2,971
          Metal3, the rate sum below Metal5                 violations, every one against a keep-out, and
                                                            with the keep-outs in place the router cured no
                                                            antenna (174 nets)
   20     Keep-outs removed; cfg cluster sized to 1.5       Base and all-layer ECO routed clean; sign-off
          times its part of the change                      setup +0.231 ns, hold +0.073 ns, antenna, routing,
                                                            electrical, structure and clocks pass
   ====== ================================================ ==================================================

Run 2's setup miss was not a fault of the spares: the same netlist placed
with other spare places gave +0.28 to +0.51 ns, and the path is the base's
own record logic. The routed repair's margin covers it in the later runs.

2 Result
========

The base of run 20 holds 1,034 spare cells and 253 ties (2.99% of the
43,089 cells at detailed placement, 2.7% of the routed layout's cells). The
floorplan check's summary::

    spares (placed): inv 204, buf 96, nand2 159, nor2 186, aoi21 106, oai21 100,
        mux2 54, xor2 48, xnor2 2, flop 63, diode 16; 1034 cells in 5 clusters,
        2 channel and 46 grid groups (at least 46); 253 ties; 1287 of 43089 placed
        cells (2.99%, at most 3%); clusters within 115.6 um of their anchors
        (reach 200 um)
    check_floorplan: PASS

The check fails, as it must, on the layout without the cfg cluster and on
one with a grid spare flop taken off its chain. The 63 spare flops sit in
the eight chains (1,397 or 1,398 flops on ``clk_core``, 202 on ``hclk``),
and the scan shift simulation flushes 9,983 scan flops. The clock check of
run 20 reads 2.047 ns insertion and 0.370 ns skew at the slow corner with
9,805 sinks.

The figures of the base with spares in the release run, beside release 1.2,
are in the release notes, section 6, and in the run record of release 1.3.
