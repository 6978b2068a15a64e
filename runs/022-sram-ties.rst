.. ---------------------------------------------------------------------------
.. 022-sram-ties.rst : shared tie cells at the SRAM pin edges
.. ---------------------------------------------------------------------------

======================================
Shared tie cells at the SRAM pin edges
======================================

1 Cause
=======

Synthesis drives the 2,036 constant SRAM inputs (BIST inputs, bit masks,
delay selects and the unused write side of the two-port macros) from one
tie cell of each level through trees of buffers and inverters. Repair at
detailed placement gave each such pin a tie of its own and removed the
trees, 2,036 ties in the release 1.3 layout (run 019)::

    [INFO RSZ-9912] Tie cells held too many pins or too much wire:
        added 2036, moved 0, removed 522 buffers behind them.

2 Fix
=====

Detailed placement now builds the tie nets itself before repair. For each
macro and level the constant pins are taken along the pin edge and cut
into groups of at most 8 pins over at most 180 um, each with one tie at
its middle in the first open row on the logic side of the edge. The tie
nets are ``dont_touch`` and the ties fixed, so repair keeps them whole. The
limits follow from the tie cell's Liberty defaults and the kit's antenna
rule (design specification, section 7.2). The floorplan check takes the
constant pins and their levels from the synthesized netlist and fails on
the three bad layouts of ``make check-floorplan-bad``::

    FAIL ties: 1 ties on pins of two macros, such as
        u_loop.u_state0.u_state.u_macro_tie_low_0 ...
    FAIL ties: 1 constant SRAM pins on a tie of the other level, ...
    FAIL ties: 1 constant SRAM pins open, such as
        u_loop.u_state[0].u_state.u_macro A_BIST_DIN[0]

Without ``dont_touch`` on the tie nets, repair split the groups again into
1,769 more ties. Without fixing the ties, legalization pushed them 20 um out
of the row in front of the macro.

3 Runs
======

Run 022a is the flow of commit ``ddc91d0`` (grid flops on free-running
trees), and run 022b the same with the shared ties, both on 4 threads.

.. table:: Runs 022a and 022b

   ============================= =============== ===============
   Figure                        Run 022a        Run 022b
   ============================= =============== ===============
   SRAM, spare and other ties    2,036, 253, 1   267, 253, 1
   Placed cells at placement     43,093          41,359
   Cells after the clock tree    45,543          44,353
   Routed cells                  46,973          45,815
   Clock-tree buffers            1,828           2,002
   Hold cells                    1,933           2,350
   Global route overflow         168 tracks      213 tracks
   Power on the workload         50.05 mW        50.49 mW
   ============================= =============== ===============

Sign-off on run 022b (``--only slack,electrical,antenna,lvs``) passed every
item: setup +0.368 ns, hold +0.056 ns. The worst tie net carries 8 loads
and 0.077 pF against its limit of 0.3 pF, and the worst transition at a
tie's load is 0.010 ns. ``make equiv`` proved the placed netlist equal to
the RTL. The clock buffers and hold cells rose in run 022b, and a trial at
a span of 200 um gave 1,857 clock buffers and 663 hold cells at the tree
stage where 022b had 860, so the rise is taken as the tree builder's spread
between two placements, not an effect of the ties. That was not tested by
further runs. Run 024 holds every change together.
