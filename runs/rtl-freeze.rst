.. ---------------------------------------------------------------------------
.. rtl-freeze.rst : RTL freeze and the fixed outline
.. ---------------------------------------------------------------------------

==========================
RTL freeze and outline
==========================

1 Freeze
========

The RTL of release 1.2 is frozen at commit ``2eeb1dd``. It changes only
the correlator lane since release 1.1: the slot state is held in place
behind clock gates of its own instead of turning through a ring, and the
NCO load fields and the dump output register sit behind gates too. The
reason is the
power report of release 1.1, which puts 43.4 mW of the block's 75.3 mW in
the rings (run record "Power breakdown of release 1.1"). The change was
reviewed (design review, findings P1 to P7), and the review's assertions
are part of the frozen RTL. The outline stays as fixed below.

The RTL of releases 1.0 and 1.1 was frozen at commit ``21d2c51``, which
sets ``LANES`` to 3 and re-pipelines the rate path of the loop update
(section 3). At that commit, with the testbench brought to three lanes in
``cbb0233`` and ``1f0c124``, every bench run passes. Later RTL changes need a reason from a report, a
review or a failing test. The late change is not made in ``rtl/``: it is a
patch applied to a copy (``eco/``).

An earlier freeze at ``72a4076`` held four lanes. It was lifted for the two
changes of this record: the lane count that the sizing rule gives (run
record "First synthesis and lane count") and the rate path, whose slack was
short of what the late change needs.

2 Outline
=========

The outline comes from the area of the scan-inserted three-lane netlist at
its first placement, with flip-flops counted as their scan twins, plus the
nine macros, over a core at 52%. The die, not the core, is 1.5 wide to 1
tall, with 25 um between core and die on every side, rounded up to the
site (0.48 um) and row (3.78 um) grid. Routing space that the southeast
stack needs lies inside the core: the stack stands 60 um in from the core's
east edge, and that strip holds no cells. The derivation is given below.

.. table:: Outline derivation at RTL freeze

   ============================== ==========================================
   Figure                         Value
   ============================== ==========================================
   Standard-cell area             792,916 um2
   Macro area                     637,512 um2
   Core area at 52%               2,750,824 um2 (needed)
   Margins                        25.44 um (53 sites), 26.46 um (7 rows)
   Core                           2,041.44 x 1,341.90 um (4,253 sites,
                                  355 rows), 2,739,408 um2
   Die                            2,092.32 x 1,394.82 um, 1.50006 to 1,
                                  2,918,410 um2
   Utilization at floorplan       52.2%
   ============================== ==========================================

With 355 rows the core is the smallest on the grid whose starting
utilization is not below 52%; 356 rows would give 51.9%. The die lies
under the ceiling of 3,000,000 um2 by 2.7%. The floorplan check holds the
die's aspect ratio to 1.5 within one site and one row, the margins to 25 um
within one row, and the starting utilization to 52% within one row of the
outline (``make check-floorplan``), and is seen failing on a die 110 um too
wide and on a core sized for 10% less area (``make check-floorplan-bad``).

3 Rate write-back path
======================

The architecture keeps 1.5 ns of setup slack at the slow corner into and
out of the rate register ``u_loop.rate_new`` for the late change's clamp.
On the four-lane layout of record 006 the project's rate path check
(``make check-rate``, sign-off's slow parasitics) read the slacks below.

.. table:: Rate path slack at the slow corner before the change

   ======================================= ========
   Path                                    Slack
   ======================================= ========
   Into ``u_loop.rate_new``                0.824 ns
   Out of ``u_loop.rate_new``              1.278 ns
   ======================================= ========

The path into the register began at the job's step counter, whose decode
selected the operands of an adder shared by two steps. The register is now
loaded from ``rate_sum`` alone, one step after the sum is formed, and the
sum with the predicted rate is built in two 12-bit halves over two steps.
The loop update takes 28 cycles instead of 26, the limit of its budget
(design specification, section 3.3). The slacks on the new layout are
given in the closure record.
