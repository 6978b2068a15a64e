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
integrator, which a first update after an acquisition can drive far with a
large phase error.

3 Logic
=======

The clamp sits between ``rate_sum`` and ``rate_new`` in the loop update
unit, the step at which ``rate_new`` is loaded (design specification,
section 3.3). It adds no cycle. The base revision keeps at least 1.5 ns of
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
a copy of the base sources. The ECO stage reads the final base database
and makes the change in place:

1. The clamp module and the changed write-data and flag logic are taken
   from synthesis of the patched RTL, as kit cells.
2. The new cells are placed next to the registers they join. Where
   legalization needs room, the stage removes the placement blockages of
   the loop-state channels' middle rows, found by query, which the
   floorplan keeps free for the change. No base cell is resized or moved
   unless legalization must.
3. The seven new flip-flops join existing clock leaves of their domain
   whose fanout is below the cell library's limit of 8, the nearest such
   leaf first. No clock buffer is added, and the tree's cells and places
   stay. The stage reports each new flop's leaf with its fanout before and
   after, and fails when no leaf within 400 um has room. Insertion delay
   and skew are checked again on the ECO layout.
4. Each new flip-flop is inserted into the scan chain of its clock that
   holds the nearest flop, after that flop. The stage reports the chain
   lengths before and after.
5. The changed nets are routed incrementally, and repair runs on them.
   The SRAMs, the power grid and the clock tree stay as they are.

The change must add or move at most 300 cells. The ECO netlist is proved
equal to synthesis of the patched RTL and compared with the patched RTL
itself, so that a fault of that synthesis is not carried into both sides.
The ECO revision has its own sign-off configuration with the base database
as the start of its frozen checks.
