.. ---------------------------------------------------------------------------
.. release_notes.rst : releases of the Jostaberry-TRK block
.. ---------------------------------------------------------------------------

==============================
Jostaberry-TRK release notes
==============================

1 Products and revisions
========================

Jostaberry-TRK is built as one hard block (top module ``trk_top``) in IHP
SG13G2, in two products of the same RTL. The twelve-channel block (level
``trk``) has three correlator lanes, each serving four channel slots, and
is delivered in every release. Three is the lane count whose placed size
lies nearest the planned size (run record *First synthesis and lane
count*). The sixteen-channel derivative (level ``trk16``) has four lanes.
It is built and signed off from release 1.5 on, in the configurations
``trk16`` and ``trk16-eco``.

The releases are listed below with the commit and the sign-off run of each.

.. table:: Releases

   ======== =========== ========== ======================================
   Release  Commit      Run record Signed off
   ======== =========== ========== ======================================
   1.8      ``8c80501`` 035        Base and ECO revision of the block and
                                   the derivative; the 160 MHz grade not
   1.7      ``ef88e7e`` 034        Base and ECO revision of the block and
                                   the derivative; the 160 MHz grade not
   1.6      ``4b69b64`` 033        Base and ECO revision of the block and
                                   the derivative; the 160 MHz grade not
   1.5      ``44e4ae8`` 029        Base and ECO revision of both products
   1.4      ``19f6749`` 025        Base and ECO revision of the block
   1.3      ``6b3b897`` 019        Base and ECO revision of the block
   1.2      ``81e19b6`` 014        Base and ECO revision of the block
   1.1      ``65301a6`` 011        Base revision of the block only
   1.0      ``810a19f`` 010        Neither revision
   ======== =========== ========== ======================================

Every release holds the block's base and ECO revisions, and release 1.5
adds those of the derivative. ``make signoff`` (or ``make views``, with
``LEVEL=trk16`` for the derivative) builds them with their views in the
folders listed below. The views are the GDS, LEF abstract, Liberty at the
slow, typical and fast corners, final netlist, SPEF of each corner, and the
SDC of each mode (integration notes, section 8). The revisions are listed
below.

.. table:: Revisions

   ========== ======== ========================== ========================= ===================================
   Product    Revision Sign-off configuration     Views                     Content
   ========== ======== ========================== ========================= ===================================
   Block      Base     ``signoff/trk.toml``       ``build/trk/views``       Three lanes, without the
                                                                            Doppler-rate clamp
   Block      ECO      ``signoff/trk-eco.toml``   ``build/trk-eco/views``   The block's base layout with the
                                                                            clamp added by the scripted ECO
                                                                            (late change document)
   Derivative Base     ``signoff/trk16.toml``     ``build/trk16/views``     Four lanes, without the clamp
   Derivative ECO      ``signoff/trk16-eco.toml`` ``build/trk16-eco/views`` The derivative's base layout with
                                                                            the clamp added by the same ECO
   ========== ======== ========================== ========================= ===================================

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
                     their settings by stage (``flow/config``, with the
                     derivative's own in ``flow/config/trk16``)
   ``scripts/``      Floorplan, clock, rate path, TopMetal2 and view checks,
                     pictures, GDS merge and comparison, IR feed points,
                     cells and area by unit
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

   ============================== ====================================================
   Target                         Result
   ============================== ====================================================
   ``make place``                 Synthesis through detailed placement, with pictures
   ``make gds``                   Clock tree, routing, routed repair, final views, GDS
   ``make eco-layout``            The ECO revision on the base's routed database.
                                  ``ECO_METHOD=metal`` makes it from the spares alone
   ``make signoff``               Both revisions of both products from a clean
                                  checkout: layouts, the sign-off run of each, every
                                  own check, hand-off views
   ``make views``                 GDS, LEF, Liberty at three corners, netlist, SPEF and
                                  SDC of a revision (``BUILD=build/trk-eco`` for the
                                  ECO revision)
   ``make check-views``           The views against the final database
   ``make check-clock``           Insertion delay and skew on the routed layout
   ``make check-rate``            Setup slack into and out of the rate register
   ``make equiv``                 Equivalence of the placed netlist with the RTL, in
                                  two linked proofs through the synthesized netlist
   ``make lane-proof``            The lane against the release 1.1 lane at its ports,
                                  every cycle, by induction
   ``make cell-origin``           Placed cells by kind and by the stage that added them
   ``make buffer-origin``         Buffers and inverters of net buffering by net class
                                  and by the limit or repair that needs them
   ``make hold-origin``           Endpoints and mode of the hold repair cells' paths
   ``make scan-hold-report``      Hold of every chain hop and SRAM input by clock
                                  leaf, before hold repair (``SCAN_HOLD_DB``)
   ``make check-floorplan``       Floorplan, scan, spare and tie plan on the placed
                                  layout. ``check-floorplan-final`` adds the spare
                                  share of the delivered layout
   ``make power-breakdown``       Power by unit, group and register bank of a
                                  sign-off run (``POWER_DIR``)
   ``make unit-area``             Cells, registers and area by unit of both products'
                                  synthesized netlists. ``unit-area-final`` counts
                                  their final layouts
   ``make check-release-gds``     A rebuilt GDS against the content digest of its
                                  release, for the block and the derivative
   ``make scan-sim``              Scan shift through every chain of a netlist
   ``make reset-sim``             Four-state reset simulation of the RTL.
                                  ``reset-sim-gates`` runs it on a netlist
                                  (``SCAN_NETLIST``), ``reset-sim-gates-bad`` on a
                                  copy with one flop's reset tied high
   ``make crossing-sim``          The top level with one group of crossing flops
                                  cleared late, at every phase of a reset's fall.
                                  ``crossing-sim-bad`` on chains that assert with
                                  the pin
   ``make pull-in-sim``           The bench's PLL pull-in sweeps on the RTL, 200
                                  carrier phases at the acquired frequency and 200
                                  at 12,000 LSB above it. ``pull-in-sim-eco`` on the
                                  ECO revision's RTL, ``pull-in-sim-bad`` on release
                                  1.7's loop law
   ``make check-pull-in-model``   The pull-in model of the loop law at the reset
                                  gains, and on release 1.7's law
   ============================== ====================================================

2 Release 1.8
=============

Release 1.8 is commit ``8c80501``. It mends the PLL's pull-in in every
product, rebuilds the late change's patch and repair on it, and lays the
block and the derivative out again from synthesis. ``make signoff
SIGNOFF_LEVELS="trk trk16" SIGNOFF_ARGS=--record`` of a clean checkout
took 60 minutes. It ended SIGNOFF PASS for the block's base and both
revisions of the derivative, with every own check and bad-input check of
theirs passing, and failed on the block's ECO revision alone: files that a
stopped earlier run had written into its output folder made its sign-off
stop before it began, and its rate check then found no parasitics. That
part (the ECO revision's sign-off, own checks and views) ran again in the
same checkout, ended SIGNOFF PASS, and every check of it passed (run
record 035). The release runs of the four passed, and the kit's extra DRC
rules passed on the four layouts. The 160 MHz grade was not laid out
again, and its figures stay those of release 1.6's RTL.

2.1 Changes
-----------

* The PLL's proportional path takes the wrapped 16-bit change of the phase
  error, and the rate integrator takes the phase error only within 1/8
  cycle, so that a slip through half a cycle neither steps the frequency
  against the motion nor drives the rate (design specification, section
  4.8). A clean burst locks from any carrier phase at the payload start.
  The usable gains are ``kp`` 2 with ``ki`` 3 to 15 and ``kp`` 3 with
  ``ki`` 5 to 15, and the reset gains lock with the acquired frequency up
  to 12,000 LSB from the signal's (interface specification, section 3.2).
* The bench adds ``+test=pull_in`` and ``+test=pull_in_offset``, 200
  carrier phases each, which ``make pull-in-sim`` runs in CI and in ``make
  signoff`` on both revisions' RTL, ``+test=pull_in_short`` in sign-off's
  bench, and ``make pull-in-sim-bad`` on release 1.7's law. ``make
  check-pull-in-model`` holds the model of specification 4.8 to the reset
  gains.
* The late change's patch is rebuilt on the mended loop. Its clamp runs
  plant payloads worked out through the model, since silent samples no
  longer move the rate.
* The ECO stage repairs the change's paths to 0.6 ns with the other ends
  held out, then the others to 0.2 ns, by steps that change a few cells
  and move none (late change document, section 4).
* The block's base holds the rate register's paths to 1.5 ns in synthesis
  and layout (``constraints/trk_rate.sdc``), as the derivative's does.

2.2 Figures against release 1.7
-------------------------------

The figures of both products are compared below with those of release 1.7
(run record 034). The block's power falls and its cells rise slightly;
the derivative's setup rises.

.. table:: Figures of release 1.8 against release 1.7

   ================================ =============== =============== =============== ===============
   Figure                           Block, 1.7      Block, 1.8      Derivative, 1.7 Derivative, 1.8
   ================================ =============== =============== =============== ===============
   Setup, base / ECO (ns)           +0.399 / +0.377 +0.383 / +0.379 +0.388 / +0.397 +0.444 / +0.375
   Hold, fast, base / ECO (ns)      +0.043 / +0.043 +0.041 / +0.037 +0.064 / +0.064 +0.064 / +0.064
   Insertion / skew, base (ns)      2.128 / 0.388   2.014 / 0.390   2.076 / 0.385   2.073 / 0.404
   Power, base / ECO (mW)           49.19 / 49.24   48.68 / 48.73   56.21 / 56.26   55.63 / 55.68
   Placed cells, base / ECO         45,134 / 45,321 45,240 / 45,431 53,212 / 53,388 53,138 / 53,319
   Synthesized cells, base          34,637          34,758          40,678          40,695
   Static IR drop                   0.07%           0.08%           0.09%           0.10%
   Rate into / out of, base (ns)    1.828 / 1.626   2.784 / 2.143   2.704 / 2.034   2.340 / 1.982
   ECO cells added plus moved       201             197             214             187
   Mutants caught, all, base / ECO  90% / 87%       90% / 87%       90% / 87%       90% / 87%
   ================================ =============== =============== =============== ===============

3 Release 1.7
=============

Release 1.7 is commit ``ef88e7e``. It mends three defects of the RTL in
every product and the reset simulation of the netlists, and lays the block
and the derivative out again from synthesis. ``make signoff
SIGNOFF_LEVELS="trk trk16" SIGNOFF_ARGS=--record`` of a clean checkout
ended SIGNOFF PASS for both revisions of both products, with every own
check and bad-input check passing, and the release runs of the four passed
(run record 034). The kit's extra DRC rules passed on three layouts and had
not finished on ``trk16-eco``. The 160 MHz grade was not laid out again,
and its figures stay those of release 1.6.

3.1 Changes
-----------

* The loop update's proportional paths act on the NCO for one update and
  are taken out by the next through the stored errors, and the PLL gains
  an integral path, so both loops are stable at the reset gains (design
  specification, section 4.8). Loop-state bits 183 to 168 hold the last
  delay error in place of the burst counter.
* A lane moves a waiting NCO load into its slot's bank between sample
  turns, so no load is lost when samples come late or pause (section 4.7).
* Each side of the register crossing enters reset through a chain on its
  own clock, its receiving flops first and its sending flops later, so a
  reset of one domain no longer acts through the crossing on the other
  (section 6). Both clocks must run while a reset is asserted.
* ``make signoff`` runs the four-state reset simulation on the final
  netlist of every revision, and on a bad copy of each base's netlist.
* The testbench adds ``+test=pll_lock`` and ``+test=sample_gaps``, CI runs
  ``make crossing-sim``, and the model takes the bin step as the search
  starts.
* The ECO stage places the block's clamp in a block of channel windows, as
  the derivative's, and repairs only paths through the change's cells to
  the change's margin. The derivative's base holds the rate register's
  paths to 1.5 ns in synthesis and layout (``constraints/trk16_rate.sdc``).
* The interface specification states eleven outcomes it left open and two
  corrections (flag 4 as written, wait states by product).

3.2 Figures against release 1.6
-------------------------------

The figures of both products are compared below with those of release 1.6
(run 029, which release 1.6 rebuilt, and its sign-off records). Power and
cells rise with the loop update's new terms and the lanes' load move.

.. table:: Figures of release 1.7 against release 1.6

   ================================ =============== =============== =============== ===============
   Figure                           Block, 1.6      Block, 1.7      Derivative, 1.6 Derivative, 1.7
   ================================ =============== =============== =============== ===============
   Setup, base / ECO (ns)           +0.417 / +0.417 +0.399 / +0.377 +0.464 / +0.310 +0.388 / +0.397
   Hold, fast, base / ECO (ns)      +0.043 / +0.043 +0.043 / +0.043 +0.052 / +0.047 +0.064 / +0.064
   Insertion / skew, base (ns)      2.007 / 0.391   2.128 / 0.388   2.163 / 0.388   2.076 / 0.385
   Power, base / ECO (mW)           48.79 / 48.85   49.19 / 49.24   55.97 / 56.04   56.21 / 56.26
   Placed cells, base / ECO         44,161 / 44,336 45,134 / 45,321 52,149 / 52,337 53,212 / 53,388
   Synthesized cells, base          33,994          34,637          39,906          40,678
   Static IR drop                   0.06%           0.07%           0.13%           0.09%
   Rate into / out of, base (ns)    2.241 / 2.390   1.828 / 1.626   3.237 / 1.861   2.704 / 2.034
   ECO cells added plus moved       190             201             193             214
   Mutants caught, all, base / ECO  90% / 87%       90% / 87%       90% / 87%       90% / 87%
   ================================ =============== =============== =============== ===============

4 Release 1.6
=============

Release 1.6 is commit ``4b69b64``, with the placed-netlist proof's fix of
``4dcbc09``. It adds the 160 MHz grade of the twelve-channel block
(``trk160`` and ``trk160-eco``) in the block's outline, pins, stacks and
grid. The grade is not signed off: three attempts missed setup on the
loop-state write data (run records 031 and 032), and its misses stand in
``tb/pending``. The block and the derivative are as released: ``make
signoff SIGNOFF_ARGS=--record`` of a clean checkout (run record 033) rebuilt
both revisions of both, ended SIGNOFF PASS for all four and gave their
releases' GDS content digests.

4.1 Changes
-----------

* The grade's flow settings stand in ``flow/config/trk160``: read-capture
  flops and the flops that drive each SRAM's own inputs in regions in front
  of their pins, four rows deep (``capture_inputs``), a drive-8 buffer
  beside each read-capture flop (``capture_buffer_cell``), the reset trees
  held as placement repair builds them (``reset_tree_held``), the SRAM clock
  pins one buffer up their tree with a lead of at least 0.10 ns in the
  clock check, and the write flops one buffer below their leaf
  (``write_clock_stages``). The stage scripts take these as options that
  the block and the derivative leave unset.
* The grade's clamp is synthesized to a budget of its own, 1.5 ns at
  6.25 ns (``constraints/trk160_loop_clamp.sdc``), and placed as in the
  block.
* The ECO patch lets held nets and cells take the change, and the
  placed-netlist proof clears held nets in its copy.
* The clock check's lead step reads each macro's capture flops from the
  netlist; it had stopped on a command that the timer lacks.

4.2 The grade's figures beside the block's
------------------------------------------

See run record 033 for the grade's sign-off of this release. The block's
figures are those of section 5.2 (run 029), unchanged.

4.3 Cells and area by unit at synthesis
---------------------------------------

``make unit-area UNIT_LEVELS="trk trk160"`` counts the synthesized netlists
of the block (7.142 ns) and the grade (6.25 ns). The grade's netlist has
550 more cells (+1.6%) and 5,004 um2 more cell area (+0.4%), all in logic;
every unit keeps its registers.

.. table:: Cells and area by unit, synthesis (make unit-area)

   =================== ========= ============== ============ ================= ===========
   Unit                trk cells trk area (um2) trk160 cells trk160 area (um2) Difference
   =================== ========= ============== ============ ================= ===========
   u_capture               2,522       49,261.0        2,555          49,380.7      +119.8
   u_search                4,629       74,161.8        4,693          74,668.0      +506.2
   u_lane[0]               5,243      131,182.9        5,361         132,353.2    +1,170.3
   u_lane[1]               5,264      131,553.1        5,397         132,694.3    +1,141.3
   u_lane[2]               5,441      133,002.8        5,589         134,488.8    +1,486.0
   u_loop                  7,925      135,816.9        8,000         136,676.9      +860.0
   u_meas                    882       22,600.2          883          22,547.5       -52.6
   u_regs                  1,532       26,804.1        1,524          26,604.5      -199.6
   u_ahb                     540       10,558.0          526          10,530.8       -27.2
   SRAM macros                 9      637,512.2            9         637,512.2        +0.0
   Top level and other        16          366.5           16             366.5        +0.0
   Total                  34,003    1,352,819.4       34,553       1,357,823.5    +5,004.1
   =================== ========= ============== ============ ================= ===========

5 Release 1.5
=============

Release 1.5 is commit ``44e4ae8``. It adds the sixteen-channel derivative,
whose four lanes track 16 bursts at once, beside the twelve-channel block
of release 1.4. ``make signoff SIGNOFF_ARGS=--record THREADS=8`` of a clean
checkout (run 029) built both revisions of both products and ended SIGNOFF
PASS for all four configurations. The block's rebuilt layouts are those of
release 1.4 (section 5.7).

5.1 Changes
-----------

The changes from release 1.4 are listed below.

* The top's lane count is taken from the define ``TRK_LANES``, 3 unless
  defined, so the block's RTL and netlist are unchanged. The design
  description ``designs/trk16.json`` defines it as 4, and the define
  reaches synthesis, the equivalence reference, the reset simulation and
  the testbench, whose channel counts all follow from it. The derivative
  is signed off in ``trk16`` and ``trk16-eco`` against
  ``signoff/trk16.limits.toml``, and the part that every configuration
  shares stands in ``signoff/trk-common.toml``.
* ``make LEVEL=trk16`` builds the derivative in ``build/trk16`` and
  ``build/trk16-eco``. The stage scripts read their settings from
  ``flow/config``, and the files of ``flow/config/trk16`` override the
  block's for the derivative. Each of them sources the block's file, so
  only the derivative's differences stand there.
* The outline was fixed from the derivative's sizing run (run record 026).
  A lane adds 171,628 um2 of scan-inserted cell area at the floorplan,
  which gives a core of 2,221.44 x 1,459.08 um at 52% and a die of
  2,272.32 x 1,512.00 um (3,435,748 um2, limit 3,450,000 um2). The
  loop-state channel spare groups take a window 48 um wide.
* In the derivative alone, a spare grid point within half a pitch (100 um)
  of a cluster or a channel group is dropped, which takes its grid from 63
  to 61 groups and its spare cells and ties from 1,542 to 1,512. The
  delivered base holds them in 2.90% of its placed cells.
* The derivative's ECO stage places the clamp in a block of windows 60 um
  wide in the twelve blocked channel rows nearest its target. At the
  crowded target itself, legalization had spread the clamp over about 200
  um and left the rate paths 0.12 ns short after repair (run record 028).
* The derivative's scan chain hops are padded to a hold margin of 0.10 ns,
  where the block keeps 0.07 ns, because sign-off read one hop between two
  branches of the tree at +0.001 ns against the routed repair's +0.076 ns
  (run record 028).
* The floorplan check counts spare cells and ties in the starting
  utilization, holds the derivative's grid to its 61 groups, and takes the
  cell area of its bad outline 15% low, on which it fails for both
  products.
* The GDS merge writes no header times, so a rebuild gives the same file.
  ``make check-release-gds`` holds the block's rebuilt layouts to the
  content digests of release 1.4 and fails on a copy with one point moved.
* ``make unit-area`` and ``make unit-area-final`` count cells, registers
  and area by unit in the synthesized netlists and the final layouts of
  both products (``scripts/unit_area.py``).
* CI also runs the derivative's lock, design, bench, coverage and mutants,
  its flow through placement with the floorplan check and the early
  sign-off, and the proof of its placed netlist. Its bad layouts and bad
  netlists run in ``make signoff``, to keep CI within 20 minutes.
* ``make signoff`` judges both products. The first release run, of commit
  ``3474b36``, synthesized the derivative with the block's empty defines
  (34,003 cells, three lanes), because the block's make exported its file
  list, defines and base folder to the derivative's. Sign-off's RTL and
  gate-level checks failed on it and the run was stopped. The project's
  own proof and reset simulation would have read the same three-lane RTL.
  Commit ``44e4ae8`` starts each product's make without those variables
  and takes the defines and base folder afresh.

The block's layouts, power grid, clock tree and spare plan are those of
release 1.4. The ECO revisions of both products are made by the all-layer
method, and the metal-only change stays open (README, section 3).

5.2 Figures of both products
----------------------------

The figures of both products are given below from run 029, at the slow
corner for setup, clock and the rate path, and at the fast corner for
hold. Power is sign-off's figure for the testbench's workload run at the
typical corner.

.. table:: Figures of both products, run 029

   =============================== ============== ============== ============== ==============
   Product                         Derivative                    Block
   ------------------------------- ----------------------------- -----------------------------
   Figure                          Base           ECO            Base           ECO
   =============================== ============== ============== ============== ==============
   Worst setup slack, slow         +0.464 ns      +0.310 ns      +0.417 ns      +0.417 ns
   Worst hold slack, fast          +0.052 ns      +0.047 ns      +0.043 ns      +0.043 ns
   clk_core insertion, slow        2.163 ns       2.184 ns       2.007 ns       2.007 ns
   clk_core skew, slow             0.388 ns       0.409 ns       0.391 ns       0.391 ns
   Power on the workload, typical  55.97 mW       56.04 mW       48.79 mW       48.85 mW
   Placed cells                    52,149         52,337         44,161         44,336
   Die area                        3,435,748 um2  3,435,748 um2  2,918,410 um2  2,918,410 um2
   Cell area                       1,197,729 um2  1,199,571 um2  991,992 um2    993,799 um2
   Utilization                     56.6%          56.7%          59.5%          59.5%
   Spare cells and ties            1,512 (2.90%)  1,512, none    1,287 (2.91%)  1,287, none
                                                  used                          used
   Static IR drop, VDD and VSS     0.06%, 0.13%   0.06%, 0.13%   0.06%, 0.06%   0.06%, 0.06%
   Rate path, into and out of      3.237,         0.874,         2.241,         0.480,
                                   1.861 ns       1.839 ns       2.390 ns       2.328 ns
   ECO cells added, moved          \-             193, 0         \-             180, 10
   ECO cells resized, removed      \-             1, 5           \-             16, 5
   ECO nets rerouted               \-             280            \-             329
   Bursts tracked at once          16             16             12             12
   Loop update cycles              28             28             28             28
   Line and branch coverage        99.5%, 99.3%   99.5%, 99.3%   99.5%, 99.3%   99.5%, 99.3%
   Mutants caught, all and control 90%, 100%      87%, 100%      90%, 100%      87%, 100%
   =============================== ============== ============== ============== ==============

The block's figures are those of release 1.4 (run 025) in every row.
Neither ECO revision uses a spare cell, since every spare cell keeps the
connections of its base in the final DEF. The derivative's clock insertion
and skew lie within the estimates of the design specification, section
10.4 (about 2.17 and 0.55 ns), and its spare share within the 2.9%
expected in section 10.6. Its static IR drop on ``VSS``, 0.13%, is above
the estimate of about 0.07% in section 10.5 and far within the limit of 3%
on each rail.

5.3 Cells and area by unit
--------------------------

The placed cells, their area and their power are given below by unit. The
cells and areas come from ``make unit-area-final`` on the final layouts of
runs 025 and 028d, and the power from ``make power-breakdown`` on the
sign-off runs of the same layouts (run 025 for the block, run 028d for the
derivative). Run 029 rebuilt both base layouts byte for byte, so the
figures hold for release 1.5. Areas are the LEF sizes of the cells.

.. table:: Cells, area and power by unit, base revisions

   ===================== ====== ========== ===== ====== ========== =====
   Product               Block                   Derivative
   --------------------- ----------------------- -----------------------
   Unit                  Cells  Area (um2) mW    Cells  Area (um2) mW
   ===================== ====== ========== ===== ====== ========== =====
   Capture               3,187  66,338     4.52  3,200  67,207     4.51
   Window search         5,538  94,616     3.30  4,808  89,410     3.74
   Lane 0                5,801  176,982    7.80  5,871  178,548    7.09
   Lane 1                5,879  177,831    8.01  6,246  181,019    7.23
   Lane 2                5,967  178,648    7.67  6,000  179,606    7.09
   Lane 3                \-     \-         \-    6,040  179,791    6.92
   Loop update           11,684 195,609    6.87  14,351 221,166    7.84
   Measurement           2,307  40,133     2.34  1,629  35,844     2.35
   Registers and AHB     2,217  44,745     2.91  2,361  46,251     2.97
   SRAM macros           9      637,512    0.10  9      637,512    0.13
   Spare cells and ties  1,287  14,506     0.38  1,512  17,364     0.50
   Shared clock network  \-     \-         4.68  \-     \-         5.34
   Top level and other   294    2,586      0.22  131    1,524      0.28
   Total                 44,170 1,629,505  48.79 52,158 1,835,241  55.97
   ===================== ====== ========== ===== ====== ========== =====

The totals include the nine SRAM macros. The two counts give a layout
cell to a unit by different rules. The area count takes the most common
unit of the cells on its small signal nets, as the unit picture does, so
most clock buffers join a unit. The power breakdown gives a clock buffer
to a unit only when every clock pin below it lies there, and the rest form
the shared clock network.

The placement of the derivative's base by unit is shown below.

.. figure:: ../runs/trk16-units.png
   :width: 600

   Units of the release 1.5 derivative's base revision (layout of runs
   028d and 029)

5.4 A lane against the block's
------------------------------

A lane of each product is compared below. The areas come from ``make
unit-area`` and ``make unit-area-final``, the power from the breakdowns of
section 5.3.

.. table:: A lane of each product

   =============================== ================= ================= ===============
   Figure                          Block             Derivative        Change
   =============================== ================= ================= ===============
   Lanes                           3                 4                 +1
   Mean lane area, synthesis       131,913 um2       132,209 um2       +296 um2, +0.2%
   Mean lane area, placed          177,820 um2       179,741 um2       +1,921 um2,
                                                                       +1.1%
   Lane area, placed               176,982 to        178,548 to
                                   178,648 um2       181,019 um2
   Mean lane cells, placed         5,882             6,039             +157
   Lane power                      7.67 to 8.01 mW   6.92 to 7.23 mW
   Mean lane power                 7.83 mW           7.08 mW           -0.75 mW, -9.5%
   Mean lane energy, workload run  7.28 uJ           7.42 uJ           +2.0%
   Lane clock gate open            62.3%             55.3%
   Slot clock gates open           13.2%             11.7%
   All lanes, power                23.48 mW          28.32 mW          +4.84 mW
   Power on the workload           48.79 mW          55.97 mW          +7.18 mW, +14.7%
   Workload run                    929.6 us          1,048.2 us        +12.8%
   =============================== ================= ================= ===============

A lane of the derivative covers 1.1% more placed area than a lane of the
block and draws 9.5% less power. The workload run tracks one burst on
every channel and lasts 12.8% longer in the derivative (sign-off's run
lengths). Each lane does the same work in it, so the lane's gated clocks
are open for a smaller share of the run and its power falls, while its
energy over the run, the mean power times the run's length, rises by
2.0%.

5.5 Placed cells by origin
--------------------------

The placed cells of both base layouts are counted below by the stage that
added them and by kind (``make cell-origin`` on the layouts of runs 025 and
028d). Detailed placement includes the spare stage, with the spare cells,
their ties and the 267 SRAM ties.

.. table:: Placed cells by origin and kind, base revisions

   ============================== ======== ========== ========
   Cells                          Block    Derivative Change
   ============================== ======== ========== ========
   From synthesis                 32,663   38,245     +5,582
   Added by global placement      5,368    6,455      +1,087
   Added by detailed placement    2,867    3,264      +397
   Added by the clock tree stage  2,803    3,517      +714
   Added by the routed repair     460      668        +208
   Logic                          28,786   33,784     +4,998
   Inverters                      5,203    6,257      +1,054
   Buffers                        8,091    9,788      +1,697
   Delay cells                    525      539        +14
   Ties, antenna diodes           268, 1   268, 1     \-
   Spare cells and their ties     1,287    1,512      +225
   Placed cells                   44,161   52,149     +7,988
   Cells of the function          31,937   37,398     +5,461
   ============================== ======== ========== ========

Cells of the function are the logic and the inverters from synthesis. The
derivative has 18.1% more placed cells than the block and 17.1% more cells
of the function.

5.6 Die and lane against the plan
---------------------------------

The plan's estimates for the derivative are compared below with the
delivered base (design specification, section 10.2, and run record 026).

.. table:: The derivative against the plan's estimate

   ============================= ================== ============= ======
   Figure                        Estimate           Delivered     Change
   ============================= ================== ============= ======
   Die area                      about 3.35 mm2     3,435,748 um2 +2.6%
   Mean lane, placed cell area   about 150,000 um2  179,741 um2   +19.8%
   Mean lane at synthesis,       \-                 132,209 um2   \-
   without scan
   ============================= ================== ============= ======

The die was fixed from the sizing run before closure (run record 026). It
lies 2.6% above the estimate and within its limit of 3,450,000 um2. The
mean lane of the delivered layout covers 19.8% more than the estimate.
About 29,600 um2 of it is the scan twins of the lane's 2,038 flip-flops,
and the rest is the buffers, hold cells and clock tree that the layout
adds and the unit count assigns to the lane. At synthesis, without scan,
a lane covers 132,209 um2.

5.7 Sign-off
------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` of a clean checkout of
commit ``44e4ae8`` (run 029) built and judged both revisions of both
products and ended with exit status 0. Its verdicts are given below.

.. code-block:: text

   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trk-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS trk16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trk16-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks passed on all four revisions: clock insertion and skew,
the rate path, TopMetal2, the floorplan check with the spare share of the
delivered layout, scan shift, the reset simulation and the hand-off views.
On each base, the equivalence proofs of the synthesized and placed
netlists passed, and both failed on a netlist with one gate flipped. The
block's rebuilt layouts matched the content digests of release 1.4, as
shown below, and the comparison failed on a copy with one point moved.
The derivative's floorplan check failed on each of its bad layouts.

.. code-block:: text

   PASS build/trk/final.gds: content sha256 02e19bd4448c31cde01a4c5dfacb4dc44284434bd67d4309398a47f8000c1233, 6291648 records
   PASS build/trk-eco/final.gds: content sha256 35e8c41c52f04d6b6aa9f842a9f551db0c9a58d194bbb9fb3acb8bdca7904895, 6330318 records

``signoff run --release`` then ran on the four configurations, one after
the other with their own output folders, and each ended SIGNOFF PASS
(``trk16`` 30 passed, ``trk16-eco`` 31, ``trk`` 30, ``trk-eco`` 31).
The kit's extra DRC rules passed on both of the derivative's layouts (3 of
3 items each, 3,359 s and 4,071 s, density not checked); the block's results
of run 025 stand, since its GDS content equals release 1.4's (run record
029).

6 Release 1.4
=============

Release 1.4 is commit ``19f6749``. It recovers the area and power that the
layout spent beside the function. The grid spare flops hang on
free-running clock trees, the SRAMs' constant pins share tie cells, the
scan chain hops get no hold cells that they do not need, and placement
keeps each lane in one piece.

6.1 Changes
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

6.2 Figures against release 1.3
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

6.3 Placed cells by kind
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

6.4 Sign-off
------------

``make signoff`` from a clean checkout of commit ``19f6749`` (run 025)
built and judged both revisions and ended SIGNOFF PASS for each. ``signoff
run --release`` ran on both configurations after ``make signoff`` and
passed on each (run record 025), and so did the kit's extra DRC rules on
both layouts. Both revisions are signed off. The metal-only ECO revision
was not signed off and is not delivered, and the density rules of the
kit's deck were not run (run record 025).

7 Release 1.3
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

8 Release 1.2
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

9 Release 1.1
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

10 Release 1.0
==============

Release 1.0 is commit ``810a19f``. ``signoff run --release`` was run on
both configurations after ``make signoff``. Both fail on the mutant score
of each revision, because an open item may not stand at a release (run
record 010). Release 1.0 is therefore not signed off.
