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

``LANES`` stays at 4. The rule of taking the lane count whose placed cell
count lies nearest 32,000 would pick three lanes, but three lanes give 12
channels, and the specification asks the block to track 16 bursts at once
(the goal ``bench_bursts_tracked`` of at least 16). Five lanes cannot be
addressed by the four-bit channel fields. The function is neither padded
nor cut.

The count is about 40% over the specification's estimate of 32,000. The
lanes hold 7,070 flip-flops (1,768 each) against the plan's 4,600, because
the plan left out the dump registers, the double-buffered NCO words and the
interface registers of each slot. The locked size limit (64,000 planned
cells, 1.5 times that for the synthesized netlist) is met.
