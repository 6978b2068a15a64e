.. ---------------------------------------------------------------------------
.. 002-groute-congestion.rst : global-route overflow at the macro stacks
.. ---------------------------------------------------------------------------

========================================
Global-route overflow at the stacks
========================================

1 First route
=============

The first global route of the clock-tree database, with the layer
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, ended with
5,352 tracks of overflow on 1,815 gcell edges, 158 of them past their real
capacity, and the tightest area at (1368, 288) um. The router's report lines
are excerpted in ``tools/logs/groute_overflow.txt``.

Two causes were found in the congestion report. The upper loop-state channel
was full of horizontal wires from its mouth (x 1,339 um) to x 1,470 um, 33 to
35 wires on edges that hold 19 or 20. They belonged to loop-update logic
(``freq_acc``, ``nco_freq``, ``rate_acc``) that the placer had pulled into
the channel, so every net of it left through the mouth. The second cause was
vertical: the 10 um strips between the macro stacks and the east and west
die edges carried 30 to 32 wires on edges that hold 19, from the write data
of ``u_pred[0]`` and ``u_state[1..2]`` running round the southeast stack.

2 Fixes
=======

Each change was judged at global route, which takes under a minute. Only the
rows beside each macro edge stay open in a channel (30% of its rows), so the
read capture flops and write drivers sit at the pins and the loop logic stays
outside. The core margin grew to 25 um and the east margin to 110 um, as wide
as a channel, for the wires round the east stacks. Metal3 keeps back 0.40
instead of 0.5, because the two SRAMs of the upper channel bring about 300
pin nets out through 110 um on Metal3 and Metal5 alone. A 40 um strip along
the west face of the southeast stack, from the upper channel to 40 um above
the stack, holds no cells.

A region adjustment that gave the die margins back their capacity was tried
and dropped: the router only cuts capacity with it, and the margins lost 4
tracks an edge. A 60 um strip and 100 congestion rounds gave no gain.

3 Figures
=========

The overflow after each step is listed below; the other settings stay as in
the row above.

.. table:: Global-route overflow by step

   ========================================== ========= ==================
   Step                                       Overflow  Setup WNS clk_core
   ========================================== ========= ==================
   First route                                5,352     -0.38 ns
   Channel density 30% in spread rows         2,095     -0.73 ns
   Pin rows only, 25 um margins, M3 at 0.40   675       +0.10 ns
   East margin 60 um                          570       -0.38 ns
   East margin 110 um                         36        +0.13 ns
   Strip west of the southeast stack          31        +0.48 ns
   ========================================== ========= ==================

The last 31 tracks lie on 27 edges at the northwest corner of the southeast
stack, where TopMetal1 via stacks take Metal2 and Metal4 tracks; every one
of them has free tracks left (94% of what detailed routing can fill). The
detailed router then finished in six passes with no violation, so they were
left.
