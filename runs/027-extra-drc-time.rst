.. ---------------------------------------------------------------------------
.. 027-extra-drc-time.rst : run time of the kit's extra DRC rules
.. ---------------------------------------------------------------------------

=====================================
Run time of the kit's extra DRC rules
=====================================

1 Cause
=======

The kit's extra DRC rules took 8,188 s on the base layout and 8,189 s on
the ECO layout of release 1.4 (run 025), against 2,424 s and 2,470 s on
those of release 1.3 (run 019). The layouts are not the cause. The extra
deck did about the same work in both releases, but in run 025 it ran as one
process on one core, and the three runs of the main deck waited behind it.

Unless it is given ``-j``, the sign-off command takes as many cores as its
process has CPUs. With more than two it cuts the extra deck into six runs
(LU.a, LU.d, LU.d1, LU.c with LU.c1, the metal, via, fill and slot rules,
and the rest), runs four of them at a time beside the main deck, and gives
each tiled run of the main deck two threads. With one core it runs the
extra deck whole and the main deck's runs one after the other, each on one
thread. The command lines in the ``drc`` folders show which case each run
met. Run 019 has six ``extra`` runs and ``thr=2`` on the tiled runs, and
run 025 has one ``extra`` run and ``thr=1``, so the command saw one core in
run 025. Its own command line is not kept, so whether ``-j 1`` or a one-CPU
affinity did that is not known.

In run 019 the time of the check was that of its largest part (2,171 s in
the base, the rules outside the latch-up and metal groups), after 249 s of
export and GDS comparison. In run 025 it is the sum of every part: 210 s
before the deck, 6,706 s of extra rules, then 255 s, 506 s and 485 s for
the wells, front and back runs of the main deck.

The single-core work changed little. The six parts of run 019 add up to
6,284 s in the base and 6,252 s in the ECO revision, and the one run of
release 1.4 took 6,706 s and 6,708 s, 7% more, although each part repeats
the loading and the layer derivations that one run does once. The release
1.4 layouts hold 3.4% fewer polygons in the deck's own count, and no layer
grew but text and diode recognition, by two shapes each. The SRAM ties, the
spare flop clocks and the net buffering therefore did not add to the work
of the rules. The latch-up rules are the heaviest part of the deck, 3,480
of the 6,284 s of run 019. On one thread the tiled rules of the main deck
took about twice as long (Cnt.c 29 s against 64 s, M1.b 23 s against 44 s),
and its untiled steps took the same time.

The cause of the extra deck's 7% rise is not known. The release runs of
both revisions ran one after the other on the same machine from 04:24 to
04:59, during the first 36 minutes of the extra deck. The one run held 5.5
GB at its end, against 3.1 GB at most for a part of run 019, on a machine
of 48 GiB with no swap. KLayout logs wall time only.

2 Times
=======

The times of each part of the check are given below, in seconds, from the
KLayout logs and the report of each run. Run 025 has no times for the
groups of the extra deck, since that deck prints no time for each rule.

.. table:: Times of the extra DRC check

   ================================= ======== ======== ======== ========
   Part                              019 base 019 ECO  025 base 025 ECO
   ================================= ======== ======== ======== ========
   Extra deck, rules of no group     2,171    2,199    \-       \-
   Extra deck, LU.c and LU.c1        1,158    1,136    \-       \-
   Extra deck, LU.d                  967      938      \-       \-
   Extra deck, LU.d1                 843      859      \-       \-
   Extra deck, metal, via and slot   633      641      \-       \-
   Extra deck, LU.a                  512      479      \-       \-
   Extra deck, all parts             6,284    6,252    6,706    6,708
   Main deck, wells (deep)           221      226      255      249
   Main deck, front (tiled)          377      380      506      535
   Main deck, back (tiled)           417      399      485      459
   Export and GDS comparison         249      266      210      212
   KLayout runs at once              4        4        1        1
   Threads of a tiled run            2        2        1        1
   Whole check                       2,424    2,470    8,188    8,189
   ================================= ======== ======== ======== ========

The shape counts of the two base layouts are given below. The layers were
counted read-only in each ``final.gds`` over its hierarchy, and the last
row is the deck's own count of the GDS that it checked.

.. table:: Shapes of the base layouts

   ============================== ============ ============ ========
   Layer                          Run 019      Run 025      Change
   ============================== ============ ============ ========
   Activ                          1,834,245    1,830,147    -0.2%
   GatPoly                        1,414,170    1,406,954    -0.5%
   Cont                           6,033,805    5,849,173    -3.1%
   Metal1                         2,642,666    2,618,179    -0.9%
   Metal2                         1,716,280    1,695,246    -1.2%
   Metal3                         769,895      758,969      -1.4%
   Metal4                         152,050      142,255      -6.4%
   Metal5                         75,649       68,724       -9.2%
   Via1 to Via4                   2,543,252    2,526,259    -0.7%
   NWell                          272,303      271,220      -0.4%
   Recog.diode                    32           34           +2
   All layers of ``final.gds``    22,619,655   22,309,254   -1.4%
   All polygons, the deck's count 9,962,554    9,621,843    -3.4%
   ============================== ============ ============ ========

Both layouts are 2,092.32 by 1,394.82 um.

3 Log lines
===========

Run 019, base, one of the six parts (``drc/extra4.log``)::

    Klayout will use 1 thread(s)
    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Memory Usage (2074368K) : KLayout DRC run for maximum ruleSet
        completed in 1158.11 seconds

Run 025, base, the whole deck (``drc/extra.log``)::

    2026-12-26 04:22:55 +0000: ... Klayout will use 1 thread(s)
    2026-12-26 06:14:39 +0000: Memory Usage (5510040K) : KLayout DRC run
        for maximum ruleSet completed in 6705.85 seconds

The front run of the main deck, run 019 and then run 025
(``drc/front.log.cmd``)::

    klayout -b -r .../drc/tiled.drc ... -rd thr=2 -rd threads=2 -rd run_mode=flat
    klayout -b -r .../drc/tiled.drc ... -rd thr=1 -rd threads=1 -rd run_mode=flat

4 A larger layout
=================

By the sign-off command's own notes, the time of these decks follows the
area of the core. Scaled by 15%, a layout of 3.35 mm2 with the same kinds
of cells is estimated at about 9,400 s (2 h 37 min) on one core, and at
about 2,800 s (47 min) when the deck is cut into parts as in run 019, where
the largest part sets the time. These estimates assume linear scaling,
which two layouts of one die size cannot test. On one core the extra deck
alone would take an estimated 129 minutes of the 180 that the sign-off
command allows a KLayout run on a large die.

The extra rules must be given more than two cores (``-j 4`` under a
taskset of four CPUs) to be cut into parts. That was not tried on the
release 1.4 layouts.

5 Not checked
=============

The CPU time of each process was not recorded, and the load and memory of
the machine during run 025 are not known. The time of each rule inside the
extra deck is not printed, and the groups of run 019 stand in for it. The
command line that started run 025's extra DRC is not kept. Vertex counts
of the polygons were not measured. The check was not run again.
