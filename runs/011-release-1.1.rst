.. ---------------------------------------------------------------------------
.. 011-release-1.1.rst : closing sign-off and release 1.1
.. ---------------------------------------------------------------------------

==============================
Closing sign-off, release 1.1
==============================

1 Runs
======

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean checkout of
commit ``65301a6`` in the project's working folder, with ``build/`` linked
to an empty folder, on eight threads. It built both revisions, ran the
sign-off of each with its own checks and hand-off views, and the base's
equivalence proof of the placed netlist with its bad cases. It took 57
minutes. The final DEF of each revision is the same byte for byte as in
run 010, and the figures it recorded equal those of ``runs/signoff.csv``.
``signoff run --release`` then ran on both configurations, one after the
other, each with its own ``--out``.

The verdicts of ``make signoff`` and of the two release runs are given
below::

    SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels,
        faults, record
    SIGNOFF OPEN trk-eco (not signed off): 29 passed; open: mutants; not
        applicable: rebuilt, levels, faults, record

    SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels,
        faults
    SIGNOFF FAIL trk-eco (not signed off): 30 passed; failed: mutants; not
        applicable: rebuilt, levels, faults

The ECO revision's failing lines, from its release run::

    FAIL  mutants      1 of 2 items passed, 1000 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others
            proved equivalent)

The base revision is signed off, in ``make signoff`` and in its release
run. The ECO revision is not.

The lock check passes in both runs, since the checkout lay in the
project's working folder (run 010 ran outside it and read it as not
applicable).

2 What changed since release 1.0
================================

Only the bench, the interface specification, the equivalence proof and
records changed. RTL, the ECO patch's RTL, the constraints and the layout
scripts are those of release 1.0.

Mutants. Each survivor of both draws was simulated in every bench run
(eight for the base, nine with the clamp run for the ECO revision), from
starts of zeros, ones and random values, with every output port of
``trk_top`` written at every rising edge of both clocks and compared with
the same run of the unchanged design: 288 trace pairs for the base and 378
for the ECO revision, 4.8 and 5.4 million ``clk_core`` edges. No port
differed for any survivor. The probe was shown to see a difference on four
caught mutants. The only survivor that a test could reach was the crossing
reset synchronizer's first stage, which opens the core side of the record
crossing one cycle early. The interface specification now states the
outcome of a record by the cycle of its first entry after ``hresetn``
rises (section 5.1), and the resets run sweeps the release from 4 cycles
after to 6 cycles before a record's first entry, checking both bounds,
``seq`` and DROP_COUNT in each group. The mutant fails it::

    hresetn release: record due in cycle 2 after the rise was kept: seq 34 ...

The bench's eight runs took 26.0 s together by the wall times in this
run's bench logs, and 27.5 s in run 010. The sweep adds about 0.3 ms of
simulated time to the resets run, and wall times vary with the machine's
load.

Equivalence. The proof of the RTL against the placed netlist had found no
register relation, for two causes together: the job had no hints, because
synthesis wrote no inner stages, and the reference holds x where the
channel busy flags are read past channel 11, which the netlist had to
match for both values. Synthesis now writes its stages (the netlist is
unchanged byte for byte), and the proof runs as two linked jobs, the RTL
against the synthesized netlist with the stages as hints and the x as
don't care, and the synthesized netlist against the placed one with
registers paired by name. A single job from the RTL to the placed netlist
stays undecided, because the stages do not describe the cones that
placement repair rebuilt. In this run::

    equiv synth: EQUIVALENT, exit 0, 11 s
    equiv placed: EQUIVALENT, exit 0, 1 s
    equiv-bad synth/bad: NOT-EQUIVALENT, exit 1, 82 s
    equiv-bad placed/bad: NOT-EQUIVALENT, exit 1, 2 s

Extra DRC rules. They ran once on the ECO layout, whose final DEF equals
this run's, from their own configuration (``signoff run
signoff/trk-eco-drc.toml --only drc --out build/signoff-eco-drc-extra``)::

    PASS  drc          3 of 3 items passed, 3155 s

3 Figures before and after
==========================

The figures that changed are listed below. Timing, power, IR drop, clock,
rate path, ECO size and every own check are those of run 010.

.. table:: Release 1.0 against release 1.1

   ================================ ============== ============== ============== ==============
   Figure                           Base, 1.0      Base, 1.1      ECO, 1.0       ECO, 1.1
   ================================ ============== ============== ============== ==============
   Mutants caught, all              25 of 30       26 of 30       24 of 30       25 of 30
   Mutants caught, control          19 of 20       19 of 20       19 of 20       19 of 20
   Own proof of the placed netlist  undecided      proved         \-             \-
   Extra DRC rules                  clean          clean (010)    not run        clean
   Sign-off verdict                 OPEN           PASS           OPEN           OPEN
   Release run                      FAIL           PASS           FAIL           FAIL
   ================================ ============== ============== ============== ==============

4 Not run or open
=================

The ECO revision's mutant score stays open in ``signoff/pending``: its
five survivors change no output in any cycle of any run, so no test from
the specifications catches them, and with this draw it cannot reach 26.
The release runs leave the kit's extra DRC rules out for a design of over
10,000 cells; their own runs are given above. Density rules were not
checked, as the block carries no fill beyond the rows' filler cells.
