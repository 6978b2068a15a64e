.. ---------------------------------------------------------------------------
.. integration.rst : what the chip needs to place and feed trk_top
.. ---------------------------------------------------------------------------

=====================================
Jostaberry-TRK integration notes
=====================================

1 Block
=======

Jostaberry-TRK is delivered as one hard block, ``trk_top``, in IHP SG13G2,
in two revisions that share one outline, one pin map and one power grid
(section 7). Its base revision holds 44,161 placed standard cells and nine
SRAM macros (release 1.4, run 025). It is routed on Metal1 to Metal5 and
brings its supplies out on TopMetal1. TopMetal2 is left to the chip. The
outline is given below.

.. table:: Outline

   =================== =======================
   Item                Value
   =================== =======================
   Die                 2,092.32 x 1,394.82 um
   Core                2,041.44 x 1,341.90 um
   Core offset         25.44 um west, 26.46 um south
   Highest signal      Metal5
   Supply layer        TopMetal1
   =================== =======================

The chip must keep its own wires out of the whole die on Metal1 to
TopMetal1.

2 Signal pins
=============

Every signal pin lies on the die edge, on Metal2 (north and south) or Metal3
(east and west). The pins of each group lie in the span below, measured from
the die's lower-left corner.

.. table:: Signal pins by edge

   ======== =============================================== ====================== ==========
   Edge     Ports                                           Span                   Clock
   ======== =============================================== ====================== ==========
   West     ``smp_i[3:0]``, ``smp_q[3:0]``, ``smp_valid``   y 602 to 628 um        clk_core
   North    ``clk_core``, ``rst_core_n``                    x 59 to 60 um
   North    ``hclk``, ``hresetn`` and the AHB-Lite slave,   x 80 to 1,344 um       hclk
            ``irq``
   East     ``tk_time[47:0]``, ``tk_epoch``                 y 634 to 852 um        clk_core
   South    ``scan_en``, ``test_mode``, ``scan_in[7:0]``,   x 748 to 1,202 um      both
            ``scan_out[7:0]``
   ======== =============================================== ====================== ==========

Inputs are timed with a ``sg13g2_buf_4`` driver and outputs with a 20 fF
load. The input and output delays of the specification count from the mean
clock arrival at the block's registers, so the chip's clock tree must bring
each clock to the pin with its port registers' budget in view (section 4).
The port budgets are those of the requirements: 2.5 ns on the sample bus,
5.0 ns on the AHB-Lite inputs and outputs, and 3.6 ns on the time count.

3 Supplies and feed points
==========================

``VDD`` and ``VSS`` are pins on every TopMetal1 strap of the block grid.
The straps run north to south, 3.2 um wide, with one strap of each net every
75.6 um (27 of ``VDD`` and 28 of ``VSS``). The first ``VSS`` strap is
centred at x = 44.34 um and the first ``VDD`` strap 7.2 um east of it. The
28th ``VSS`` strap stands off that pitch at x = 2,039.78 um, near the east
core edge, and is drawn only in part, so a chip strap finds a block strap
under it only where one is drawn.

The chip feeds the block from horizontal TopMetal2 straps that cross these
TopMetal1 straps, with a via at each crossing of the same net. The
sign-off IR-drop run places its feed points there. It assumes ``VDD`` and
``VSS`` straps that alternate, each net at a pitch of 150 um, the first
``VDD`` strap at y = 50 um and the first ``VSS`` strap at y = 125 um. Nine
chip straps of each net then cross the die. The sign-off supply sources are
written by ``scripts/power_sources.py`` from the TopMetal1 straps drawn in
the layout, keeping only points that lie on a drawn strap. That gives 243
feed points on ``VDD`` (27 x 9) and 244 on ``VSS``, nine on each of the 27
straps on the pitch and one on the 28th.

The pitch is derived from the TopMetal1 share of the drop. The block draws
48.79 mW at the typical corner on the testbench's workload (41 mA at 1.2 V,
release 1.4, run 025), shared by 27 straps of 1,395 um, which is 1.1 uA for
each um of strap. A TopMetal1 strap of 3.2 um at 0.021 ohm a square has 6.6
mohm for each um, and between feeds p apart its drop peaks midway at
i r p^2 / 8. At p = 150 um that is 0.02 mV, so the pitch is free for the chip to
choose from its own needs. The block's own drop comes from its Metal1 rails
and vias: the release 1.4 sign-off read a static IR drop of 0.06% from these
feed points (run 025), the block's IR share against the 3% limit of each
rail. The chip's TopMetal2 grid and pads add their own drop on top, and the
chip must budget that separately.

TopMetal2 straps over the block must follow TM2.bR of the kit: where a
strap is wider than 5 um and runs beside another for over 50 um, the two
stand at least 5 um apart. The 75 um between a ``VDD`` and a ``VSS`` strap
meets it with room to spare.

4 Clocks
========

``clk_core`` enters at the north edge, 60 um from the west corner. A trunk
of ``sg13g2_buf_16`` cells on Metal4 and Metal5, at twice the default width
and spacing, carries it to a tap near the centroid of its sinks, and the
tree below the tap reaches every register and SRAM clock pin. ``hclk``
enters at x = 1,288 um on the north edge and has its own tree. The two
clocks are asynchronous.

Insertion delay and skew of ``clk_core`` on the routed layouts of release
1.4, over every register and SRAM clock pin without derates, are listed
below (``make check-clock``, run 025). The check ran in both modes at the
slow, typical and fast corners and met the limits at each. Run 025 records
the slow corner's figures, which the chip budgets against. The ECO revision
adds seven flops to existing leaves and changes no clock cell.

.. table:: clk_core insertion and skew at the slow corner, run 025

   ============== ======== ============ =======
   Figure         Base     ECO revision Limit
   ============== ======== ============ =======
   Insertion      2.007 ns 2.007 ns     2.7 ns
   Skew           0.391 ns 0.391 ns     0.6 ns
   ============== ======== ============ =======

The decimator's launch into ``smp_i``, ``smp_q`` and ``smp_valid`` is
budgeted against the slow-corner insertion delay, which the chip must
match within the spread of 0.391 ns.

5 Modes and timing views
========================

The block is timed in two modes, each with its own constraints, as listed
below. Setup is signed off at the slow corner and hold at every corner,
with 5% on-chip variation.

.. table:: Modes

   ======= =============================== ===================== ==========================
   Mode    Constraints                     Clocks                Controls
   ======= =============================== ===================== ==========================
   func    ``constraints/trk_func.sdc``    7.142 ns and 10.0 ns  ``scan_en`` and
                                                                 ``test_mode`` at 0
   shift   ``constraints/trk_shift.sdc``   40 ns each            both at 1
   ======= =============================== ===================== ==========================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` of the kit's standard cells, with the SRAMs' slow, typical
and fast (-55 C) views. Parasitics are extracted with the kit's nominal
rules, and capacitance is taken 12% higher at the slow corner and 12% lower
at the fast one. The chip times the block from its Liberty views (section
8), or flat from the final netlist and the parasitics of each corner.

6 What the chip provides
========================

The chip must provide the items below.

.. table:: Chip obligations

   ================================ ==========================================================
   Item                             Requirement
   ================================ ==========================================================
   Supply                           TopMetal2 straps across the block's TopMetal1 straps, with
                                    vias at each crossing of the same net, at a pitch no wider
                                    than the chip's own drop allows
   Keep-out                         No chip wire on Metal1 to TopMetal1 inside the die
   ``clk_core``                     140 MHz from the sample-clock PLL, launched into the
                                    sample bus with the block's insertion delay in view
   ``hclk``                         100 MHz from the AHB fabric, asynchronous to ``clk_core``
   Resets                           ``rst_core_n`` asserted asynchronously, ``hresetn``
                                    released synchronously to ``hclk``, each at least the
                                    length that the design specification states, with
                                    both clocks running while either is asserted
   Test                             ``scan_en`` and ``test_mode`` held at 0 in function mode,
                                    eight chains shifted at up to 25 MHz
   Drive and load                   Inputs driven no weaker than ``sg13g2_buf_4``, outputs
                                    loaded with at most 20 fF
   ================================ ==========================================================

7 Revisions
===========

The block is delivered in two revisions, listed below. Both have the same
outline, pins, pin order, power grid, SRAMs and clock tree, so the chip can
take either into the same place with the same feed points.

.. table:: Revisions

   ========= ========================== ==============================================
   Revision  Build folder               Difference
   ========= ========================== ==============================================
   Base      ``build/trk``              Without the Doppler-rate clamp. LOOP_CFG bits
                                        14 to 12 read zero, reset 0x0642
   ECO       ``build/trk-eco``          With the clamp of the late change (the late
                                        change's design): LOOP_CFG bits 14 to 12 hold
                                        ``k``, reset 0x7642, and record flag 4 is the
                                        sticky clamp flag
   ========= ========================== ==============================================

The chip selects a revision by taking that build folder's views. Firmware
can tell them apart by reading LOOP_CFG after a core reset, and writes bits
14 to 12 as 7 in both, so that one firmware image serves either. At the
reset value the ECO revision tracks exactly as the base does.

The base layout holds spare cells beside the change (design specification,
section 7.1), so that a later change can be made by rewiring them. The
delivered ECO revision is nevertheless made by adding and resizing cells,
because the metal-only change did not yet sign off (late change document,
section 4.2). It therefore changes the masks given below, and the chip must
take every view of the ECO revision again, not only its metal views.

.. table:: Masks that the ECO revision changes

   ============================================ ==========================================
   Layers                                       ECO revision against the base
   ============================================ ==========================================
   Base layers (wells, active, poly, implants,  Changed: cells are added, removed,
   contacts)                                    moved and resized
   Metal1 to Metal5, Via1 to Via4               Changed: nets of the change rerouted
   TopVia1, TopMetal1, TopVia2, TopMetal2       Unchanged: power grid and supply pins
   ============================================ ==========================================

After a change the chip takes the revision's GDS, LEF, Liberty of each
corner, netlist, SPEF of each corner and SDC again. The LEF's pins, the
outline and the supply pins are the same in both revisions.

8 Hand-off views
================

The views of a revision are built from its final routed database by ``make
views`` (``make views BUILD=build/trk-eco`` for the ECO revision) and land in
``views/`` of that build folder. They are listed below.

.. table:: Hand-off views

   ========================== =================================================
   File                       Content
   ========================== =================================================
   ``trk_top.gds``            Layout, a copy of the final GDS
   ``trk_top.v``              Final netlist, without fill cells
   ``trk_top.lef``            Abstract: signal pins with their shapes, ``VDD``
                              and ``VSS`` on TopMetal1, and each used layer
                              from Metal1 to TopMetal1 closed over the die
   ``trk_top_CORNER.lib``     Timing model of function mode at the ``slow``,
                              ``typ`` or ``fast`` corner
   ``trk_top_CORNER.spef``    Parasitics at that corner
   ``trk_top_MODE.sdc``       Constraints of the ``func`` or ``shift`` mode,
                              with propagated clocks
   ========================== =================================================

Each timing model is written in a layout session of its own, which loads only
that corner's libraries and parasitics, so that no arc can take another
corner's delays. The models are written from the function-mode constraints
without their ``set_driving_cell`` lines, because the clock port's driver
would otherwise be counted into every arc. The parasitics are extracted once
with the kit's rules, and the capacitance is scaled by 1.12 at the slow
corner and 0.88 at the fast one through the SPEF unit line. The constraint
files are written from the routed database, so each port budget names its
reference register pin and no file is sourced. Their ``set_driving_cell``
lines name no library, so they read at every corner.

The setup and hold arcs of the models carry the block's own 5% on-chip
variation. The clock-to-output arcs are nominal, and the chip derates them
as it derates its own cells. The early clock-to-output of each output stands
in the timing group that has an ``sdf_cond``, and the late one in the group
without it. Each output pin's capacitance is the block's wire from its
output buffer, which the chip's timer adds to the load of its net. A timer
that leaves that capacitance out reads the output arcs up to 36 ps early at
the slow corner.

``make check-views`` compares the views with the final DEF of the same
revision. The LEF must have the DEF's pins, by name, count and direction, the
die as its size, the supplies on TopMetal1 alone and no TopMetal2 shape. The
constraint files must source nothing and name no tool path. Each model's
setup and hold arcs against ``clk_core`` and ``hclk`` and its early and late
clock-to-output are compared with the block's own timing at that corner,
from the final DEF, the corner's parasitics and libraries and the function
mode's clocks and exceptions, at 0.1 ns transition on every input and 20 fF
on every output. An arc passes within 50 ps. The two timers differ by a few
picoseconds on most arcs and by up to 30 ps on a few hold arcs of the slow
corner. A model of another corner is off by several hundred picoseconds on
most arcs, and one without the block's on-chip variation by up to 140 ps.
``make check-views-bad`` renames one LEF pin and scales one arc by 1.5, and
the check must fail on that copy.

9 Sixteen-channel derivative
============================

The sixteen-channel derivative (level ``trk16``) is a hard block of its own,
built from the same RTL with four correlator lanes (design specification,
section 10). It keeps the module name ``trk_top``, the ports, pin order,
pin layers, clocks, modes, port budgets and chip obligations of the block
(sections 2, 5 and 6), and comes in a base and an ECO revision that differ
as in section 7. A chip takes one product or the other. The outline, pin
spans and supply straps differ in size only, as listed below from the
sizing run (run record 026). The LEF of the derivative's release run is the
reference for every pin position.

.. table:: Outline and pins of the derivative

   =========================================== ==============================================
   Item                                        Value
   =========================================== ==============================================
   Die                                         2,272.32 x 1,512.00 um
   Core                                        2,221.44 x 1,459.08 um
   Core offset                                 25.44 um west, 26.46 um south
   West pins, sample bus                       y 563 to 596 um
   North pins, ``clk_core`` and ``rst_core_n`` x 59 to 60 um
   North pins, ``hclk``, AHB-Lite and ``irq``  x 80 to 1,524 um
   East pins, time count                       y 612 to 1,003 um
   South pins, scan                            x 748 to 1,382 um
   TopMetal1 straps                            30 of ``VDD`` and 30 of ``VSS``, 1,512 um long
   =========================================== ==============================================

The TopMetal1 straps keep the block's width, pitch and offsets, with the
first ``VSS`` strap at x = 44.34 um and the first ``VDD`` strap 7.2 um east
of it. The chip feeds them by the rule of section 3: ``VDD`` and ``VSS``
TopMetal2 straps that alternate, each net at a pitch of 150 um from y = 50
um and y = 125 um. Ten chip straps of each net then cross the die. The
derivative's sign-off supply sources are written by the same script from the
straps drawn in its placed layout. None of its straps is cut, so every
crossing lies on a drawn strap, which gives 300 feed points on ``VDD`` and
300 on ``VSS`` (30 x 10 each). The current for each um of strap is about the
block's (design specification, section 10.5), so the choice of pitch in
section 3 holds for the derivative, and TM2.bR is met as there.

The hand-off views are those of section 8 (GDS, LEF abstract, Liberty of
each corner, final netlist, SPEF of each corner and SDC of each mode), built
by the commands below from each revision's final routed database and checked
by ``make LEVEL=trk16 check-views``.

.. table:: Hand-off views of the derivative

   ======== ================================================ =========================
   Revision Command                                          Folder
   ======== ================================================ =========================
   Base     ``make LEVEL=trk16 views``                       ``build/trk16/views``
   ECO      ``make LEVEL=trk16 views BUILD=build/trk16-eco`` ``build/trk16-eco/views``
   ======== ================================================ =========================

The derivative's insertion delay, skew, IR drop and timing models come from
its own release run. None of them has been measured yet, and the block's
figures in sections 3 and 4 do not apply to it.

10 160 MHz speed grade
======================

The 160 MHz grade (level ``trk160``) is the block built for a 40 MS/s
decimator, with ``clk_core`` at 160 MHz (design specification, section 11).
It is the block's RTL with three lanes and takes the block's place in the
chip unchanged. It keeps the module name ``trk_top``, the outline, the pins,
pin order and pin layers, the port budgets in nanoseconds, the modes, the
macro stacks and the power grid with its supply feed points (sections 1 to
3), and comes in a base and an ECO revision that differ as in section 7. A
chip takes one product or another. What differs for the integrator is
listed below.

.. table:: The grade against the block

   ================================ ============================= =============================
   Item                             Block                         160 MHz grade
   ================================ ============================= =============================
   ``clk_core``                     140 MHz, 7.142 ns             160 MHz, 6.25 ns
   ``clk_core`` against ``hclk``    1.4                           1.6
   ``hclk``, scan shift             100 MHz, 25 MHz               100 MHz, 25 MHz
   Function-mode constraints        ``constraints/trk_func.sdc``  ``constraints/trk160_func.sdc``
   Shift-mode constraints           ``constraints/trk_shift.sdc`` ``constraints/trk_shift.sdc``
   Insertion delay and skew, slow   2.007 and 0.391 ns (run 025)  From its release run, within
                                                                  2.7 and 0.6 ns
   Power on the workload, typical   48.79 mW (run 029)            About 55.8 mW (estimate),
                                                                  at most 58.3 mW
   Static IR drop                   0.06% (run 029)               About 0.07% (estimate)
   Build folders                    ``build/trk``,                ``build/trk160``,
                                    ``build/trk-eco``             ``build/trk160-eco``
   ================================ ============================= =============================

The chip's obligations are those of section 6, except that ``clk_core``
runs at 160 MHz from the sample-clock PLL. The decimator's launch into the
sample bus is budgeted against the grade's own slow-corner insertion delay,
which its release run gives. The block's figures of section 4 do not apply,
because the grade's tree takes each SRAM clock pin one buffer level up, so
that the macro's clock leads the registers that capture its read data. The
skew over every register and SRAM clock pin is therefore expected at about
0.49 to 0.59 ns at the slow corner (design specification, section 11.2, an
estimate).

The chip feeds the grade exactly as the block, from the same TopMetal2
crossings of section 3. The grade's sign-off takes the block's supply
sources, 243 feed points on ``VDD`` and 244 on ``VSS``. Its current for
each um of strap is 160/140 of the block's, and the TopMetal1 share of the
drop stays near 0.02 mV, so the choice of pitch in section 3 holds.

The hand-off views are those of section 8, with the same file names:
``trk_top.gds``, ``trk_top.v``, ``trk_top.lef``, ``trk_top_CORNER.lib``,
``trk_top_CORNER.spef`` and ``trk_top_MODE.sdc``. The Liberty models and
``trk_top_func.sdc`` of the grade are timed at 6.25 ns, and the LEF has the
block's outline and pins. Because the names are the block's, the chip must
take every view from the folder of the product that it builds. The views
are built from each revision's final routed database by the commands below
and checked by ``make LEVEL=trk160 check-views`` (with
``BUILD=build/trk160-eco`` for the ECO revision).

.. table:: Hand-off views of the grade

   ======== ================================================== ===========================
   Revision Command                                            Folder
   ======== ================================================== ===========================
   Base     ``make LEVEL=trk160 views``                        ``build/trk160/views``
   ECO      ``make LEVEL=trk160 views BUILD=build/trk160-eco`` ``build/trk160-eco/views``
   ======== ================================================== ===========================

The grade's insertion delay, skew, power, IR drop and timing models come
from its own release run, and none of them has been measured yet.
