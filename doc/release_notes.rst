.. ---------------------------------------------------------------------------
.. release_notes.rst : releases of the Jostaberry-TRK block
.. ---------------------------------------------------------------------------

==============================
Jostaberry-TRK release notes
==============================

1 Products and revisions
========================

Jostaberry-TRK is built as one hard block (level ``trk``, top module
``trk_top``) in IHP SG13G2. Releases 1.0 to 1.4 deliver the twelve-channel
block, whose three correlator lanes each serve four channel slots. Three is
the lane count whose placed size lies nearest the planned size (run record
*First synthesis and lane count*). Release 1.5 is to add the sixteen-channel
derivative, the same RTL with four lanes (configurations ``trk16`` and
``trk16-eco``), which has not been built yet.

The releases are listed below with the commit and the sign-off run of each.

.. table:: Releases

   ======== =========== ========== =====================
   Release  Commit      Run record Signed off
   ======== =========== ========== =====================
   1.4      ``19f6749`` 025        Base and ECO revision
   1.3      ``6b3b897`` 019        Base and ECO revision
   1.2      ``81e19b6`` 014        Base and ECO revision
   1.1      ``65301a6`` 011        Base revision only
   1.0      ``810a19f`` 010        Neither revision
   ======== =========== ========== =====================

Every release holds the same two revisions, built by ``make signoff`` (or
``make views``) with their views in ``build/trk/views`` and
``build/trk-eco/views``. The views are the GDS, LEF abstract, Liberty at the
slow, typical and fast corners, final netlist, SPEF of each corner, and the
SDC of each mode (integration notes, section 8). The revisions are listed
below.

.. table:: Revisions

   ========= ============================= ===============================================
   Revision  Sign-off configuration        Content
   ========= ============================= ===============================================
   Base      ``signoff/trk.toml``          The block without the Doppler-rate clamp
   ECO       ``signoff/trk-eco.toml``      The base layout with the clamp added by the
                                           scripted ECO (late change document)
   ========= ============================= ===============================================

1.1 Contents
------------

A release is a commit of the repository, whose folders are listed below.

.. table:: Folders

   ================= =========================================================
   Folder            Contents
   ================= =========================================================
   ``doc/``          Design specification, interface specification, the late
                     change's design, design review table, integration notes,
                     release notes
   ``rtl/``          SystemVerilog RTL of the base revision, one module per file
   ``tb/``           Reference model and self-checking testbench
   ``eco/``          The late change as a patch of ``rtl/``, ``tb/`` and
                     ``design.json``, applied to a copy by ``make eco-src``
   ``tests/``        Own checks: scan shift and reset simulations, test cases
   ``constraints/``  SDC of the ``func`` and ``shift`` modes
   ``flow/``         Layout stages in Tcl, the ECO stage, hand-off views, and
                     their settings by stage
   ``scripts/``      Floorplan, clock, rate path, TopMetal2 and view checks,
                     pictures, GDS merge, IR feed points
   ``signoff/``      Sign-off configurations of every product and revision,
                     locked limits
   ``designs/``      Design description of the sixteen-channel derivative
   ``runs/``         Run table, run records, layout pictures
   ``tools/``        Everything that names the synthesis, layout, simulation
                     and equivalence tools, with their versions
   ================= =========================================================

1.2 Make targets
----------------

A release is built and checked by the make targets below.

.. table:: Make targets

   ========================= ====================================================
   Target                    Result
   ========================= ====================================================
   ``make place``            Synthesis through detailed placement, with pictures
   ``make gds``              Clock tree, routing, routed repair, final views, GDS
   ``make eco-layout``       The ECO revision on the base's routed database.
                             ``ECO_METHOD=metal`` makes it from the spares alone
   ``make signoff``          Both revisions from a clean checkout: layouts, the
                             sign-off run of each, every own check, hand-off views
   ``make views``            GDS, LEF, Liberty at three corners, netlist, SPEF and
                             SDC of a revision (``BUILD=build/trk-eco`` for the
                             ECO revision)
   ``make check-views``      The views against the final database
   ``make check-clock``      Insertion delay and skew on the routed layout
   ``make check-rate``       Setup slack into and out of the rate register
   ``make equiv``            Equivalence of the placed netlist with the RTL, in
                             two linked proofs through the synthesized netlist
   ``make lane-proof``       The lane against the release 1.1 lane at its ports,
                             every cycle, by induction
   ``make cell-origin``      Placed cells by kind and by the stage that added them
   ``make buffer-origin``    Buffers and inverters of net buffering by net class
                             and by the limit or repair that needs them
   ``make hold-origin``      Endpoints and mode of the hold repair cells' paths
   ``make scan-hold-report`` Hold of every chain hop and SRAM input by clock
                             leaf, before hold repair (``SCAN_HOLD_DB``)
   ``make check-floorplan``  Floorplan, scan, spare and tie plan on the placed
                             layout. ``check-floorplan-final`` adds the spare
                             share of the delivered layout
   ``make power-breakdown``  Power by unit, group and register bank of a
                             sign-off run (``POWER_DIR``)
   ``make scan-sim``         Scan shift through every chain of a netlist
   ``make reset-sim``        Four-state reset simulation
   ========================= ====================================================

2 Release 1.4
=============

Release 1.4 is commit ``19f6749``. It recovers the area and power that the
layout spent beside the function. The grid spare flops hang on
free-running clock trees, the SRAMs' constant pins share tie cells, the
scan chain hops get no hold cells that they do not need, and placement
keeps each lane in one piece.

2.1 Changes
-----------

Each change was judged at placement and global route before the changes
were routed together (run records 020 to 024). They are listed below.

* Grid spare flops take the clock port net of the nearest flop on a
  free-running clock and that clock's synchronized reset, never a port, so
  no gated tree is balanced against a far spare flop (design review,
  finding T6, and run record 020).
* The 2,036 constant SRAM pins share 267 ties, at most 8 pins over 180 um
  of their macro's pin edge, from the tie cell's Liberty limits and the
  kit's antenna rule (design specification, section 7.2, and run record
  022).
* No scan chain hop missed hold before repair, so the 1,729 hold cells on
  scan data pins served the margin alone. The hops now get a margin of
  their own, 0.07 ns, and only the hops below it are padded. The chains
  keep their order and need no lock-up latch (design specification,
  section 8.1, and run record 021). The SRAM inputs keep their hold cells,
  since the macros' own hold time binds and an earlier macro clock would
  break the skew limit.
* Global placement keeps only its late repairs. Its early pass had split
  lanes 0 and 1 into two parts each, with their slot trees reaching both
  (design specification, section 7.3, and run record 023). Net repair
  keeps 20% of the slew and load limits in hand.
* The repair on the routed layout reads each corner's wires as sign-off
  scales them, which took the worst setup from +0.158 to +0.417 ns (run
  record 024).

The RTL, the testbench, the outline, the SRAMs, the power grid and the
clock tree's structure are those of release 1.3, and the ECO revision is
made by the all-layer method on the new base. The delivered ECO revision
still adds and resizes cells and so changes every base-layer mask. The
metal-only change on the spares is open (README, section 3).

The placement of the base by unit in run 025 is shown below. Every lane
stands in one piece.

.. figure:: ../runs/units.png
   :width: 600

   Units of the release 1.4 base revision (run 025)

2.2 Figures against release 1.3
-------------------------------

The figures before and after are given below, from the sign-off runs of
releases 1.3 (run 019) and 1.4 (run 025), at the typical corner for power
and the slow corner for clock and setup.

.. table:: Release 1.3 against release 1.4

   =============================== ================== ==================
   Figure                          Release 1.3        Release 1.4
   =============================== ================== ==================
   Placed cells, base and ECO      48,620, 48,799     44,161, 44,336
   Cells of the function           31,888             31,937
   Cells added, global placement   6,578              5,368
   Cells added, detailed placement 4,865              2,867
   Cells added, clock tree stage   4,027              2,803
   Cells added, routed repair      1,504              460
   Clock-tree buffers              2,865              1,709
   Net buffers and inverters       4,876, 2,229       4,087, 2,052
   Buffers kept from synthesis     1                  893
   Fanout, port and slew buffers   743                816
   Ties, SRAM and other            2,036, 1           267, 1
   Spare cells and their ties      1,034 and 253      1,034 and 253
   Hold cells                      2,560              948
   Hold cells at scan data pins    1,732              8
   Hold cells at SRAM inputs       722                880
   Hold cells at register data     101                51
   Hold cells at other logic       5                  14
   Cell area, base                 1,052,907 um2      991,992 um2
   Utilization, base               61.7%              59.5%
   Power, base and ECO             52.65, 52.72 mW    48.79, 48.85 mW
   Clock network                   17.31 mW           13.51 mW
   Clock pins of registers         20.33 mW           20.43 mW
   Register data                   10.04 mW           10.02 mW
   Combinational                   4.86 mW            4.73 mW
   Lanes 0, 1 and 2                8.87, 9.13,        7.80, 8.01,
                                   8.98 mW            7.67 mW
   Window search, capture          3.32, 4.33 mW      3.30, 4.52 mW
   Loop update, measurement        7.03, 2.30 mW      6.87, 2.34 mW
   Registers and AHB, spares       2.97, 0.26 mW      2.91, 0.38 mW
   Shared clock network            5.18 mW            4.68 mW
   Worst setup slack, base and ECO +0.231, +0.259 ns  +0.417, +0.417 ns
   Worst hold slack, base and ECO  +0.073, +0.073 ns  +0.043, +0.043 ns
   clk_core insertion, base, ECO   2.047, 2.050 ns    2.007, 2.007 ns
   clk_core skew, base, ECO        0.370, 0.373 ns    0.391, 0.391 ns
   Rate path, base, into/out of    2.439/2.088 ns     2.241/2.390 ns
   Rate path, ECO, into/out of     0.270/2.019 ns     0.480/2.328 ns
   ECO cells added, moved          184, 30            180, 10
   ECO cells resized, removed      49, 5              16, 5
   ECO nets rerouted               761                329
   =============================== ================== ==================

Power by unit and group comes from ``make power-breakdown`` on each
sign-off run, and hold cells by endpoint from ``make hold-origin``. A hold
cell that serves a scan data pin and an SRAM input counts in both rows.
The worst hold slack fell from +0.073 to +0.043 ns, since the chain hops
now keep 0.07 ns in the flow where they kept 0.10 ns. It is a chain hop at
the fast corner in both revisions.

2.3 Placed cells by kind
------------------------

The base of release 1.4 holds 44,161 placed cells in a core of 2,041.44 x
1,341.90 um and a die of 2,092.32 x 1,394.82 um (1.5 to 1, 2.92 mm2), and
draws 48.8 mW at the typical corner on the testbench's workload (run 025).
The specification estimates the logic at about 32,000 cells, which is not
a limit. Synthesis maps it to 32,252 cells, and 31,937 of the placed cells
carry it after timing repair (``make cell-origin``). The other 12,224
placed cells are listed below by kind.

.. table:: Placed cells beside the function, release 1.4 base

   ================================================== ======
   Kind                                               Cells
   ================================================== ======
   Buffers in the clock trees and trunks              1,709
   Buffers from net buffering                         4,087
   Buffers from hold repair                           586
   Buffers in fanout trees                            447
   Buffers at the ports and in slew and load repair   369
   Buffers kept from synthesis                        893
   Inverters of net buffering                         2,052
   Tie cells (267 shared by the constant SRAM pins)   268
   Delay cells                                        525
   Antenna diode                                      1
   Spare cells with their ties                        1,287
   Total                                              12,224
   ================================================== ======

The buffers come to 8,091. The ECO revision's cells are not counted by
kind. It adds 180 cells, moves 10, resizes 16 and removes 5.

2.4 Sign-off
------------

``make signoff`` from a clean checkout of commit ``19f6749`` (run 025)
built and judged both revisions and ended SIGNOFF PASS for each. ``signoff
run --release`` ran on both configurations after ``make signoff`` and
passed on each (run record 025), and so did the kit's extra DRC rules on
both layouts. Both revisions are signed off. The metal-only ECO revision
was not signed off and is not delivered, and the density rules of the
kit's deck were not run (run record 025).

3 Release 1.3
=============

Release 1.3 is commit ``6b3b897``. Its base carries 1,034 spare cells and
253 ties beside the late change and on a 200 um grid, placed by a stage
after global placement (run record 016). The crossing reset synchronizers
stand by the ``hresetn`` port, which takes the worst setup path of release
1.2 from +0.007 ns to +0.540 ns (run record 015). The RTL, the testbench,
the outline, the SRAMs, the power grid and the clock tree's structure are
those of release 1.2. The ECO revision is made by the all-layer method on
the new base, and the metal-only method stays open (README, section 3).

The figures before and after are given below, from the sign-off runs of
releases 1.2 (run 014) and 1.3 (run 019), at the typical corner for power
and the slow corner for clock and setup.

.. table:: Release 1.2 against release 1.3

   =============================== ================== ==================
   Figure                          Release 1.2        Release 1.3
   =============================== ================== ==================
   Placed cells, base              46,100             48,620
   Spare cells by type             none               inv 204, buf 96,
                                                      nand2 159, nor2 186,
                                                      aoi21 106, oai21 100,
                                                      mux2 54, xor2 48,
                                                      xnor2 2, flop 63,
                                                      diode 16
   Spare tie cells                 none               253
   Clock-tree buffers              1,859              2,861
   Cell area, base                 1,006,145 um2      1,052,907 um2
   Utilization, base               60.0%              61.7%
   Power, base and ECO             48.79, 48.84 mW    52.65, 52.72 mW
   Clock network, base             13.96 mW           17.31 mW
   Worst setup slack, base and ECO +0.007, +0.007 ns  +0.231, +0.259 ns
   Worst hold slack, base and ECO  +0.086, +0.086 ns  +0.073, +0.073 ns
   hresetn to u_rst_xcore, base    +0.007 ns          +0.540 ns
   clk_core insertion, base, ECO   2.012, 2.028 ns    2.047, 2.050 ns
   clk_core skew, base, ECO        0.430, 0.446 ns    0.370, 0.373 ns
   Rate path, base, into/out of    1.893/1.950 ns     2.439/2.088 ns
   Rate path, ECO, into/out of     0.353/1.902 ns     0.270/2.019 ns
   ECO cells added, moved          140, 50            184, 30
   ECO cells resized, removed      68, 6              49, 5
   ECO nets rerouted               476                761
   ECO spares used                 \-                 none (metal-only trial:
                                                      194 cells and 15 buffers)
   Masks the ECO changes           base layers,       base layers,
                                   Metal1 to Metal5,  Metal1 to Metal5,
                                   Via1 to Via4       Via1 to Via4
   =============================== ================== ==================

The spares cost 3.9 mW, most of it in the clock trees that reach the grid's
spare flops (run record 018), and 2.6% of the placed cells. ``signoff run
--release`` ran on both configurations after ``make signoff`` and passed on
each (run record 019). Both revisions are signed off.

4 Release 1.2
=============

Release 1.2 is commit ``81e19b6``. It lowers the power on the testbench's
workload from 75.3 mW to 48.79 mW in the base revision and to 48.84 mW in
the ECO revision, against a goal of 60 mW. The power report of release 1.1
put 43.4 mW in the lanes' slot rings (run record 012). Each lane now holds
a slot's state in a bank of its own behind its own clock gate, loaded one
cycle in four and only while the slot is in use, with the dump field in
registers that load only at a dump and a head register read one cycle
ahead (run record 013). The testbench was held unchanged. Every run passes
with the figures of release 1.1, and the lane is proved equal to the
release 1.1 lane at its ports in every cycle, by induction (``make
lane-proof``). The RTL freeze moved to ``2eeb1dd``, where the RTL has
stayed frozen since, and the outline, fixed from the area at the first
freeze, is unchanged (run record *RTL freeze and outline*). The ECO patch,
regenerated at the new RTL, is unchanged byte for byte.

The figures of the base revision before and after are given below, from
the sign-off runs of releases 1.1 (run 011) and 1.2 (run 014), at the
typical corner for power and the slow corner for clock and setup.

.. table:: Base revision, release 1.1 against release 1.2

   =============================== ============== ==============
   Figure                          Release 1.1    Release 1.2
   =============================== ============== ==============
   Power on the workload           75.28 mW       48.79 mW
   Clock network                   25.81 mW       13.96 mW
   Clock pins of registers         32.42 mW       20.08 mW
   Register data                   13.90 mW       10.02 mW
   Combinational                   3.05 mW        4.63 mW
   Macros                          0.10 mW        0.10 mW
   Leakage                         0.013 mW       0.014 mW
   Lanes 0, 1 and 2                15.3, 15.5,    7.9, 8.0,
                                   19.0 mW        7.7 mW
   Window search                   3.20 mW        3.20 mW
   Capture                         4.34 mW        4.48 mW
   Loop update                     6.79 mW        7.20 mW
   Measurement                     2.32 mW        2.29 mW
   Registers and AHB               2.79 mW        2.89 mW
   SRAM macros                     0.10 mW        0.10 mW
   Shared clock network            5.74 mW        4.86 mW
   Top level and other             0.20 mW        0.19 mW
   Registers                       9,133          9,943
   clk_core sinks                  8,935          9,745
   clk_core sinks behind gates     5,951 (67%)    7,349 (75%)
   Clock gates                     5              35
   Placed cells                    42,593         46,100
   Cells of the function           30,006         31,940
   Buffers                         8,168          9,413
   Inverters of net buffering      1,926          2,132
   Delay cells                     451            572
   Tie cells                       2,037          2,037
   Antenna diodes                  5              6
   Cell area                       920,066 um2    1,006,145 um2
   Utilization                     56.9%          60.0%
   Worst setup slack, slow         +0.198 ns      +0.007 ns
   Worst hold slack, fast          +0.085 ns      +0.086 ns
   clk_core insertion, slow        1.921 ns       2.012 ns
   clk_core skew, slow             0.294 ns       0.430 ns
   =============================== ============== ==============

Power by unit gives each unit its flops, logic and the clock buffers that
serve only it (``make power-breakdown``). The worst setup path of release
1.2 is the recovery of the crossing reset synchronizer from ``hresetn``,
which the port budget lets arrive at 5.75 ns of the 7.14 ns bound. It
meets the limit by 7 ps. The head registers cost 810 flops, and the 30 new
gates' deeper trees raise insertion and skew, all within their limits.

``signoff run --release`` ran on both configurations after ``make
signoff`` and passed on each (run record 014). Both revisions are signed
off.

5 Release 1.1
=============

Release 1.1 is commit ``65301a6``. Its RTL, the ECO patch's RTL and both
layouts are those of release 1.0, and the final DEF of each revision is the
same byte for byte. The changes between the releases are listed below.

.. table:: Changes from release 1.0

   ================================ ===============================================
   Change                           Effect
   ================================ ===============================================
   Record outcome at the release    Interface specification, section 5.1, states
   of ``hresetn``                   which records are dropped or kept by the cycle
                                    of their first entry, and the resets run sweeps
                                    the release across a record's first entry. The
                                    base's mutant score rises from 25 to 26 of 30,
                                    the ECO revision's from 24 to 25
   Equivalence proof of the placed  Two linked proofs, the RTL against the
   netlist                          synthesized netlist and that against the placed
                                    one, both proved in 12 s, run in CI and in
                                    ``make signoff``
   Kit's extra DRC rules            Run once on the ECO layout, clean
   Placed cell count                Given by kind and stage (``make cell-origin``)
   ================================ ===============================================

``signoff run --release`` ran on both configurations after ``make
signoff`` (run record 011). The base revision passes and is signed off.
The ECO revision fails on its mutant score alone, so it is not signed off.

6 Release 1.0
=============

Release 1.0 is commit ``810a19f``. ``signoff run --release`` was run on
both configurations after ``make signoff``. Both fail on the mutant score
of each revision, because an open item may not stand at a release (run
record 010). Release 1.0 is therefore not signed off.
