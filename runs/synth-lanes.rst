.. ---------------------------------------------------------------------------
.. synth-lanes.rst : first synthesis and the choice of LANES
.. ---------------------------------------------------------------------------

==================================
First synthesis and lane count
==================================

1 Runs
======

The complete RTL was first synthesized at commit ``e732f69`` with the
project's synthesis script at medium effort against the slow corner, every
register kept. The same RTL was then synthesized with ``LANES`` set to 3 in
a scratch copy, to size the choice that the specification leaves open. The
counts are given below; the placed count of four lanes comes from the flow
through detailed placement at the same commit.

.. table:: Cell counts by lane count

   ====== ======== ================= ========== ============== ==============
   LANES  Channels Synthesized cells Registers  Cell area um2  Placed cells
   ====== ======== ================= ========== ============== ==============
   4      16       36,985            10,949     779,586 (a)    44,854
   3      12       31,671            9,096      656,901 (a)    about 38,400 (b)
   ====== ======== ================= ========== ============== ==============

(a) Standard cells only; the nine macros add 637,512 um2.

(b) Estimate: the four-lane ratio of placed to synthesized cells (1.21)
applied to the three-lane netlist. It was not placed.

2 Decision
==========

``LANES`` is 3. The plan sets the lane count once, after the first
synthesis, to the value whose placed cell count lies nearest 32,000, and
the requirements accept 3 to 5 lanes once trial synthesis gives the area;
their 16 bursts at once are the throughput of four lanes. Three lanes give
12 channels and track 12 bursts at once, which is the locked goal
``bench_bursts_tracked``. Five lanes cannot be addressed by the four-bit
channel fields. The function is neither padded nor cut.

An earlier freeze kept four lanes for the 16 bursts of the requirements'
throughput figure. It was set aside for the rule above.

3 Three lanes as built
======================

The three-lane RTL of the freeze (commit ``21d2c51``) measures as below,
from sign-off's figures and the flow's stage reports of the full sign-off
run recorded in ``runs/signoff.csv``.

.. table:: Three-lane sizes as built

   =============================== ==============
   Figure                          Value
   =============================== ==============
   Synthesized cells               31,856
   Registers                       9,133
   Cells at first placement        38,832
   Placed cells after routing      42,593
   Cell area after routing         920,066 um2
   =============================== ==============

The planned size is therefore about 42,600 placed cells, not 32,000. The
plan left out the dump registers, the double-buffered NCO words and the
interface registers of each slot, which hold most of the lanes' 5,300 (1,768 a lane)
flip-flops, and the clock tree, repair and hold buffers add 10% to the
cells of the first placement.
