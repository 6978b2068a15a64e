.. ---------------------------------------------------------------------------
.. 015-reset-path.rst : hresetn into the crossing reset synchronizer
.. ---------------------------------------------------------------------------

===============================================
hresetn into the crossing reset synchronizer
===============================================

1 Path
======

The crossing reset synchronizers ``u_rst_xcore`` (``clk_core``) and
``u_rst_xhclk`` (``hclk``) are reset by ``both_rst_n``, the AND of
``rst_core_n`` and ``hresetn``. The release of ``hresetn`` is timed into
``u_rst_xcore`` by the crossing's bound of one ``clk_core`` period
(7.142 ns), counted from the AHB input budget of 5.0 ns after the mean
``hclk`` arrival (0.75 ns). After the recovery time of about 0.21 ns,
1.18 ns remain for the path inside the block.

In release 1.2 this is the worst setup path of the block, at +0.007 ns
against +0.198 ns in release 1.1 (run 011), from sign-off's slow corner::

    5.7663 ^ hresetn (in)
    5.9024 ^ hold15147/X (sg13g2_buf_1)
    6.0551 ^ input10241/X (sg13g2_buf_8)
    6.1875 ^ rebuffer2490/X (sg13g2_buf_16)
    6.3046 ^ fanout12641/X (sg13g2_buf_16)
    6.4278 ^ rebuffer2496/X (sg13g2_buf_16)
    6.5433 ^ load_slew12656/X (sg13g2_buf_16)
    6.7471 ^ _25913_/X (sg13g2_and2_2)
    6.9001 ^ load_slew12708/X (sg13g2_buf_16)
    6.9241 ^ u_rst_xcore.stage2$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
    0.0073   slack (MET)

2 Cause
=======

The port ``hresetn`` stands on the north edge at (1305.0, 1394.1). Nothing
held the AND gate or the synchronizers near it, so the placer put the
synchronizers beside the core reset logic and their loads, at (1392 to
1424, 949 to 956), some 440 um south of the port. The AND gate
``_25913_`` stood between them at (1357.0, 1081.1). Its ``hresetn`` input
was one more load of the ``hclk`` reset fanout, which reaches 48 AHB
registers, so repair fed it from the fifth level of that tree
(``load_slew12656`` at (1389.6, 1134.0), which also drives
``irq_threshold``). The gate then stood 120 um from its six loads, and
repair added ``load_slew12708`` to drive them over 326 um of routed wire.
The routed nets along the path total 920 um.

Each stage costs the following at the slow corner.

.. table:: Stages of the release 1.2 path

   ================ =========== ============= ========== ==========
   Cell             Master      Place (um)    Net (um)   Delay (ns)
   ================ =========== ============= ========== ==========
   hold15147        buf_1       1316.6 1360.8 13         0.136
   input10241       buf_8       1304.6 1360.8 138        0.153
   rebuffer2490     buf_16      1328.6 1277.6 37         0.132
   fanout12641      buf_16      1341.6 1266.3 118        0.117
   rebuffer2496     buf_16      1397.3 1213.4 104        0.123
   load_slew12656   buf_16      1389.6 1134.0 116        0.116
   _25913_          and2_2      1357.0 1081.1 24         0.204
   load_slew12708   buf_16      1347.8 1058.4 326        0.153
   ================ =========== ============= ========== ==========

The net is the routed length of the cell's output net, branches to other
loads included. The wire into ``RESET_B`` adds 0.024 ns.

Release 1.1 placed the same cells as far from the port (synchronizers at
about (1440, 915)), but its AND gate stood next to them and drove them
directly, fed from the fourth tree level. Against release 1.1 the arrival
is 0.217 ns later: 0.104 ns for the extra tree level, 0.153 ns for the
buffer after the gate, 0.020 ns for its wire and 0.017 ns at the port and
the first two buffers, less 0.077 ns because the gate drives one buffer
and not five loads. The recovery time is 0.026 ns shorter, which leaves
the loss of 0.191 ns. The lane change of release 1.2 moved cells
throughout the block, and the placement of the gate moved with them,
since nothing constrained it.

3 Fix
=====

The floorplan now finds the synchronizers by name, the AND gate as the
driver of their common reset net, and the test-mode muxes as that net's
other loads, and keeps the seven cells in an inclusive region 48 um wide
and five rows deep below ``hresetn``, at the position that pin placement
gave the port. The gate then stands at (1300.3, 1349.5), and the repair
feeds it straight from the port's input buffer, ahead of the ``hclk``
reset tree. The synchronizer outputs now travel from the north edge to
their loads, which they have time for (below).

4 Result
========

The committed flow ran to the final layout in a clone of the project, on
four threads, and ``signoff run --only slack``, then ``--only
electrical,clocks``, ran on that layout. The path is now::

    5.7891 ^ hresetn (in)
    5.8900 ^ hold14565/X (sg13g2_buf_1)
    6.0413 ^ input9574/X (sg13g2_buf_2)
    6.2982 ^ _25913_/X (sg13g2_and2_2)
    6.3002 ^ u_rst_xcore.stage2$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
    0.6083   slack (MET)

The figures before and after are given below. Before is release 1.2
(run 014), which the clone's flow rebuilds byte for byte up to the placed
layout.

.. table:: Release 1.2 against the fix

   ======================================== =========== ===========
   Figure                                   Release 1.2 Fix
   ======================================== =========== ===========
   hresetn to u_rst_xcore recovery, slow    +0.007 ns   +0.607 ns
   Same, typical                            +0.795 ns   +1.187 ns
   Setup slack, slow (all groups)           +0.007 ns   +0.508 ns
   Register setup slack, slow               +0.064 ns   +0.508 ns
   u_rst_core recovery to its loads, slow   +1.297 ns   +1.164 ns
   u_rst_xcore to its loads, slow           +4.300 ns   +2.211 ns
   Hold slack, slow                         +0.259 ns   +0.279 ns
   Hold slack, typical                      +0.172 ns   +0.171 ns
   Hold slack, fast                         +0.086 ns   +0.075 ns
   Hold slack, shift mode, fast             +0.091 ns   +0.090 ns
   Removal of hresetn, fast                 +0.154 ns   +0.163 ns
   Rate path slack, into/out of             1.893/1.950 2.604/1.856
   clk_core insertion, slow                 2.012 ns    2.068 ns
   clk_core skew, slow                      0.430 ns    0.411 ns
   Routing overflow at global route         376         134
   Placed cells                             46,100      45,759
   Utilization                              60.0%       60.0%
   ======================================== =========== ===========

Slew, capacitance, fanout and every clock item pass at all corners in
both modes. The worst fast hold path is now a FIFO address input
(``u_meas.write_addr[6]`` to ``u_fifo[1]`` ``A_ADDR[6]``), 11 ps below the
release figure, and the typical one 1 ps below it. Neither path is near
the moved cells, and both changed because the whole placement moved.

5 ECO revision
==============

``make eco-layout`` built the ECO revision on the new base. It added 140
cells, removed 5 and resized 2, and moved none. Its own ``signoff run
--only slack`` and ``check-rate`` gave the figures below.

.. table:: ECO revision, release 1.2 against the fix

   ======================================== =========== ===========
   Figure                                   Release 1.2 Fix
   ======================================== =========== ===========
   hresetn to u_rst_xcore recovery, slow    +0.007 ns   +0.601 ns
   Setup slack, slow (all groups)           +0.007 ns   +0.431 ns
   Hold slack, fast                         +0.086 ns   +0.075 ns
   Rate path slack, into/out of             0.353/1.902 0.431/1.824
   ======================================== =========== ===========

6 Not checked
=============

On the base, sign-off ran only its slack, electrical and clock checks,
and the project ran ``check-floorplan``, ``check-rate``, ``check-clock``
and ``check-topmetal2``, which all passed. The router reports no DRC
violation after the routed repair. Sign-off's DRC, LVS, antenna, power
grid, IR drop, power, benches, gate-level runs and equivalence proof were
not run on this layout, and neither were the scan and reset simulations.
On the ECO revision only the slack check and ``check-rate`` ran.
