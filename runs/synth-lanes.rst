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
interface registers of each slot, which hold most of the lanes' 5,300
(1,768 a lane) flip-flops.

4 Placed cells by origin
========================

The specification's estimate describes the logic of the design. Sign-off
counts 30,331 logic cells in the synthesized netlist (buffers and ties
aside, its figure ``logic_cells``), and the layout adds buffers, ties and
delay cells around them. ``make cell-origin`` (``scripts/cell_origin.py``)
gives each placed cell of the final layout its kind and the first stage
that holds its name. The counts below come from the final layout of run
010 at commit ``810a19f``; the base layout rebuilt later is identical to
it, byte for byte in its DEF.

.. table:: Placed cells of the base by kind and stage

   ============== ======== ========= ======== ====== ===== ======= ========
   Stage          Logic    Inverters Buffers  Delay  Ties  Diodes  Total
   ============== ======== ========= ======== ====== ===== ======= ========
   synthesis      26,218   3,426     1        0      1     0       29,646
   global         0        1,426     3,997    72     0     0       5,495
   detail         299      499       766      58     2,036 0       3,658
   cts            19       2         1,986    302    0     0       2,309
   eco (routed)   0        43        1,418    19     0     5       1,485
   total          26,536   5,396     8,168    451    2,037 5       42,593
   ============== ======== ========= ======== ====== ===== ======= ========

Of the 30,331 logic cells of synthesis, 29,644 stand in the final layout.
Net buffering took out 378 of its inverters, and timing repair rebuilt 309
of its gates as 362 restructured ones, so the function takes 30,006 placed
cells. That is the part that the estimate of 32,000 describes. The other
12,587 cells are buffers, ties, delay cells and diodes, of which one
buffer and one tie come from synthesis. The layout added the rest, by the
steps given below.

.. table:: Cells added by the layout

   ========================== ========================== =======
   Step                       Kind                       Cells
   ========================== ========================== =======
   Net buffering              buffers                    4,340
   Net buffering              inverter pairs             1,926
   Net buffering              delay cells used as        72
                              buffers
   Ties, one per SRAM pin     tie cells                  2,036
   Clock trees                buffers                    1,635
   Hold repair                buffers                    1,577
   Hold repair                delay cells                321
   Fanout trees               buffers                    317
   Slew and load repair       buffers and a delay cell   172
   Port buffers               buffers and delay cells    184
   Antenna repair             diodes                     5
   ========================== ========================== =======

Net buffering is the timing-driven global placement, which takes out the
1,514 buffers of synthesis and buffers the long and high-fanout nets anew
for the placed wire lengths (3,997 buffers and 1,426 inverters at that
stage), with setup repair at detailed placement and after the clock tree
adding the rest. The constant inputs of the nine SRAM macros (their BIST
inputs among them) get a tie cell each, 2,036 in all, placed beside the
pin at detailed placement. Hold repair runs after the clock tree and again
after routing, and most of its cells come from the second run (1,295
buffers and 19 delay cells).
