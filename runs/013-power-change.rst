.. ---------------------------------------------------------------------------
.. 013-power-change.rst : lane slot banks and the runs that judged them
.. ---------------------------------------------------------------------------

==============================
Lane power change
==============================

1 Cause and change
==================

The power breakdown of release 1.1 (run record "Power breakdown of release
1.1") puts 43.4 mW of the block's 75.3 mW in the three lane rings: 4,596
flops that turn one step in every cycle while a lane's gate is open, which
is 62% of the workload. Each lane now keeps a slot's state in a bank of its
own, loaded only in the slot's cycle of a turn and only while the slot is
in use or a load waits for it. The dump field left the slot state for dump
registers that load only at a dump. A head register, loaded one cycle
ahead, keeps the lane's datapath starting at a register. Every bank, dump
register, the NCO load fields and the dump output register sit behind
clock gates of their own, 11 a lane. The port behaviour is that of release
1.1 in every cycle (``make lane-proof``), and the testbench, held
unchanged, passes all eight runs with the same figures.

2 Estimates before routing
==========================

Each step was judged before routing with ``scripts/power_estimate.tcl``:
the layout's netlist with placement wires, the typical corner and the
workload's activity from sign-off's gate-level run of that netlist. With
ideal clocks at placement the flops' clock pins see no slew, so the figures
there are high and serve only for comparison. At the clock-tree stage the
estimate of release 1.1 came within 1.5% of its sign-off figure. All
figures below are estimates.

.. table:: Workload power estimates (mW)

   ========================== ================ ===================
   Layout stage               Release 1.1 RTL  Slot banks
   ========================== ================ ===================
   Placement, ideal clocks    89.6             64.5
   Clock tree                 76.4             54.2
   ========================== ================ ===================

At placement the rings' flops took 51.9 mW. The banks took 13.1 mW, the
head registers 9.4 mW and the per-slot dump registers 2.0 mW, while the
combinational logic rose from 2.9 to 5.0 mW for the head's read of the
banks. The three lanes' dump output registers (339 flops, 2.3 mW at
placement) and NCO load fields (249 flops), which load a few times in a
dump interval, were put behind gates next.

3 Sign-off of the development layouts
=====================================

The first routed base layout with all lane gates was judged by a whole
sign-off run (``signoff-dev12``). Every check passed but the record of
figures, which the change moves by design. The ECO stage then stopped on
that base: no leaf of the loop update's gated clock within 400 um of the
rate flop had a free load, because the new tree filled all but three of
its 95 leaves to the fanout limit of 8::

    Error: eco_clamp.tcl, 815 u_loop.rate_clamped$_DFFE_PP0P_: no leaf net
        of u_loop.u_cg.u_cell within 400 um has fewer than 8 loads

The tree below that gate is now built with at most seven loads a leaf, so
that the late change finds room beside its flops. The rate flop then joined
a leaf 15.6 um away. The ECO revision's sign-off (``signoff-eco12``)
passed every check but the record.

.. table:: Development sign-off runs

   ============================== ============== ==============
   Figure                         Base           ECO revision
   ============================== ============== ==============
   Power                          48.61 mW       48.84 mW
   Clock network                  13.77 mW       13.97 mW
   Sequential                     30.09 mW       30.13 mW
   Setup slack, slow              0.355 ns       0.007 ns
   Hold slack, fast               0.065 ns       0.086 ns
   Placed cells                   45,620         46,234
   Utilization                    59.8%          60.1%
   Mutants                        90.0% of 30    86.7% of 30
   ============================== ============== ==============

The ECO revision's worst setup path is the recovery of the crossing reset
synchronizer from ``hresetn``, which arrives at 5.75 ns by its port budget
and reaches ``u_rst_xcore.stage2`` through eight buffers and a gate, with
7 ps left. A partial run on the base with the seven-load tree
(``signoff-dev12c``: slack, electrical, clocks, mutants and power) showed
the same path at the same 7 ps, so it comes from the base's tree change,
not from the ECO. It meets the limit and was not worked further.

4 Hold repair
=============

``make hold-origin`` follows each hold repair cell of the final netlist to
the endpoints that it serves. On the development base, 1,190 of the 2,273
cells serve scan data pins, which only the shift mode times: chains are
stitched by location, so a link often joins two leaves of different gated
trees with no logic between them. Another 990 serve SRAM inputs (918 on
data inputs), whose hold windows bind at the typical and fast corners,
and 82 serve register data pins. The tie cells beside constant SRAM pins
and the hold padding of scan links were left as they are, since they draw
almost no power on the workload. A stitch in order of clock arrival would
remove much of the latter and was not tried.

5 Not done
==========

The clock trunk and tree settings were not changed for power beyond the
seven-load leaves of the loop update's gate. The head register's
alternative, a read of the banks through a 4:1 selection in the same
cycle, was not built (design review, finding P4).
