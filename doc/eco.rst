.. ---------------------------------------------------------------------------
.. eco.rst : Doppler-rate clamp, the late change
.. ---------------------------------------------------------------------------

==========================================
Jostaberry-TRK late change: rate clamp
==========================================

1 Function
==========

The loop update limits the new Doppler rate ``R_new`` of every tracking
update to plus or minus ``2^k`` clamp units. A clamp unit is 2^16 in the
stored format of ``R`` (design specification, section 4.8), so the limit
is ``L = 2^(k+16)``, from 2^16 at ``k`` = 0 to 2^23 at ``k`` = 7. The limit
acts on ``R_new`` as the specification forms it, a 24-bit sum that wraps.
A rate above ``L`` is replaced by ``L``, a rate below ``-L`` by ``-L``, and
the update is said to clamp. A rate
exactly at either limit is kept. The frequency of the same update,
``F_new``, and the rate written back are formed from the clamped ``R_new``.

Loop-state bit 188 becomes a sticky clamp flag. Every tracking update
writes it as the stored bit OR a clamp in this update, and record flag 4
carries the value written. An acquisition writes the stored bit unchanged,
and a fresh update starts from zero.

The base revision is built without the change. The ECO revision is the
base layout with the change made by a scripted ECO (section 4), and both
are delivered.

2 Firmware view
===============

The field of LOOP_CFG that the change uses is given below.

.. table:: LOOP_CFG field of the ECO revision

   ======== ======= ====== ======= ===============================================
   Register Bits    Access Reset   Function
   ======== ======= ====== ======= ===============================================
   LOOP_CFG 14:12   RW     7       k, rate clamp at plus or minus 2^(k+16)
   ======== ======= ====== ======= ===============================================

The loop update copies ``k`` at the start of each job, as it copies ``kp``,
``ki`` and ``kd``. A write of LOOP_CFG therefore takes effect from the next
job that starts after the write, and an update already running keeps the
``k`` of its start. A job that starts in the cycle of the write takes the
old value.

The base revision reads bits 14 to 12 of LOOP_CFG as zero and ignores
writes to them. Firmware writes them as 7 in both revisions, so that the
same firmware runs on either and the base revision's writes never narrow
the ECO revision's clamp. After a core reset LOOP_CFG reads 0x0642 in the
base revision and 0x7642 in the ECO revision.

The flag is read in record flag 4 of every tracked record of the
satellite. Missed-burst records carry zero in flag 4. Being sticky, the
flag shows that a clamp occurred since the loop state was last discarded,
not how often. It is cleared only when the loop state is discarded: by a
restart (SAT_RESTART) or a core reset. The next job of that satellite then
starts from the prediction alone (an acquisition or a fresh update) with
the flag clear.

The reset value, ``k`` = 7, is the widest clamp. Its limit, 2^23, lies at
the end of the 24-bit range: the most negative rate equals ``-L`` and is
kept, and no positive rate exceeds ``L``. No update clamps at the reset
value, and the ECO revision's records equal the base revision's until
firmware narrows the clamp. A narrower limit binds on the loop's rate
integrator ``R``. Since the rate takes the phase error only within 1/8
cycle (design specification, section 4.8), one update moves it by at most
131,072 (a phase error of -8,192 at ``ki`` = 0), and ramps of updates carry
it to the limit.

3 Logic
=======

The clamp sits between ``rate_sum`` and ``rate_new`` in the loop update
unit, the step at which ``rate_new`` is loaded (design specification,
section 3.3). ``rate_sum`` is ``L.R`` plus the rate step, which is the
phase error's where it lies within 1/8 cycle and zero elsewhere (design
specification, section 4.8). It adds no cycle. The base revision keeps at least 1.5 ns of
setup slack at the slow corner on that path and on the paths out of
``rate_new`` for it. The change adds the following registers.

.. table:: Registers added by the change

   ============================== ====== ===============================================
   Register                       Bits   Clock leaf
   ============================== ====== ===============================================
   ``u_regs.cfg_clamp``           3      An existing leaf of the register unit
   ``u_loop.job_clamp``           3      An existing ungated leaf of the loop update unit
   ``u_loop.rate_clamped``        1      An existing leaf of the loop's gated clock
   ============================== ====== ===============================================

The path from ``rate_sum`` through the clamp into ``rate_new`` takes about
2 ns at the slow corner before wires. The base revision's slack on the
paths into and out of ``rate_new`` is measured on the routed layout with
sign-off's parasitics and must be at least 1.5 ns; the ECO revision's slack
after the change is measured the same way and reported beside it.

``rate_clamped`` is loaded with the clamp indication in the step that
loads ``rate_new``, in every tracking update. Bit 188 of the write data is
loaded in the step that loads the rate and frequency (``STEP_LOAD``), as
``used_reserved[0] OR rate_clamped``, and no longer in the earlier step
that loads the other stored fields. The comparison is made in a module of its own,
``trk_loop_clamp``, with inputs ``rate_sum`` and ``k`` and outputs the
clamped rate and the clamp indication, so that its netlist can be
synthesized alone for the ECO.

4 Implementation on the base layout
===================================

The RTL and testbench change is a patch in ``eco/``, which make applies to
a copy of the base sources. One patch step builds the change on the final
base database as new cells: the clamp, synthesized alone and held to the
spare types (design specification, section 7.1), the write-data and flag
logic copied from the registers whose logic they follow, the LOOP_CFG
read-back decode, and seven new registers. Two methods then make it part of
the layout. ``ECO_METHOD=metal`` is the method for which the base carries
its spares, and ``ECO_METHOD=all`` makes the delivered revision.

4.1 Metal-only method
---------------------

1. Every new cell whose type no spare has is mapped by a table to a few
   gates of the spare types (an AND gate to NAND and inverter, and so on).
2. Each new register takes the nearest free spare flip-flop whose clock
   has the same root (port or clock gate) as the register that it copies,
   within 200 um of its target. Its loads move to the spare's output, which
   keeps its place in the scan chain, and its D logic to the spare's D pin.
   The stage reports each one's leaf and chain place.
3. The other cells are bound in rounds, from the placed pins inwards, each
   to the free spare of its type nearest to its target, where every um
   outside the box of the pins that it joins counts three times. The
   clamp's own cells go nearest to its target alone, so that it stays
   together in the rate cluster. The stage fails when no spare of a type
   lies within the reach of 200 um, and reports each binding with its
   distance, the spares used by type and the nets changed.
4. A changed net whose loads lie over 400 um from its driver takes spare
   buffers along the way.
5. No cell is added, removed, moved or resized; the stage fails
   otherwise.
6. The changed nets are routed in a separate session in which every other
   net is special, so that the router cannot move it, up to a top layer
   (Metal3, or Metal4 as a fallback). A changed net that only gained pins
   keeps its wire and gets the way to each new pin; one that lost a pin is
   laid again. The result is spliced into the patched layout, and a
   comparison fails if any other net or any shape on the held layers
   differs.

The ECO revision's frozen checks would then add ``base_layers`` and
``placement`` to the kept items, with the held layers listed.

4.2 Status of the metal-only method
-----------------------------------

Three attempts were made on the release 1.3 base, each described in the
run record of the metal-only change. None gave a layout that signs off:

1. Changed nets laid again on Metal2 and Metal3 alone: the router left
   over 400 violations in the rate cluster, where Metal2 and Metal3 are
   full, and the changed nets lost 60 Metal5 and 75 Via4 shapes that they
   had in the base.
2. Up to Metal4, with the spare nets and the rate sum kept below Metal5 in
   the base and changed nets that only gained pins keeping their wires: two
   to five router violations were left, a few gained nets still used Metal5
   (so a kept Metal5 needs each such net's new pins joined to its old wire,
   which the router does not do), and setup missed by 1.4 to 2.9 ns on the
   paths into ``job_clamp`` and ``rate_new``, through fixed drive-1 spares
   on wires of 300 to 800 um.
3. Half of Metal2 and Metal3 kept back over the clusters in the base's
   global route: the base's own detailed route then left 1,404 violations.

On the release 1.4 base the method's mapping and binding still run, with
no cell added, moved, resized or removed. Its route of the changed nets was
tried once and stopped before routing: the router found no access point on
13 spare output pins (``sg13g2_inv_1`` and ``sg13g2_o21ai_1`` in the rate
and state clusters and one grid group), shut in by the held wires of their
neighbours, which the base routed over the unused outputs. A base that
keeps those pins open was not tried. The open items of the README list
this with its figures.

4.3 All-layer method (delivered)
--------------------------------

1. The new cells are placed next to the registers they join. The clamp's
   cells take a block of windows 60 um wide in the twelve blocked channel
   rows nearest to their target, since the rate registers' neighbours
   leave no room at the target itself. Where legalization needs more room,
   the stage opens further windows in the placement blockages of the
   loop-state channels' middle rows, found by query. No base cell is
   resized or moved unless legalization must.
2. The seven new flip-flops join existing clock leaves of their domain
   whose fanout is below the cell library's limit of 8, the nearest such
   leaf first. No clock buffer is added, and the tree's cells and places
   stay. The stage reports each new flop's leaf with its fanout before and
   after, and fails when no leaf within 400 um has room. Insertion delay
   and skew are checked again on the ECO layout.
3. Each new flip-flop is inserted into the scan chain of its clock that
   holds the nearest flop, after that flop. The stage reports the chain
   lengths before and after.
4. The changed nets are routed incrementally, and repair runs on them.
   Paths through the change's cells are repaired to 0.6 ns of setup
   slack, while every other endpoint is held out; then each other endpoint
   that the change made worse is repaired to 0.2 ns. Repair changes a few
   cells at a time and moves none.
   The SRAMs, the power grid and the clock tree stay as they are. The
   unused spares stay where they are, tied low.

The change must add or move at most 300 cells. The ECO netlist is proved
equal to synthesis of the patched RTL and compared with the patched RTL
itself, so that a fault of that synthesis is not carried into both sides.
The ECO revision has its own sign-off configuration with the base database
as the start of its frozen checks.
