.. ---------------------------------------------------------------------------
.. 021-hold-margins.rst : hold cells on the scan chain hops
.. ---------------------------------------------------------------------------

=================================
Hold cells on the scan chain hops
=================================

1 Cause
=======

``make hold-origin`` on the release 1.3 layout (run 019) counted 2,560 hold
cells, 1,729 of them on scan data pins. ``make scan-hold-report``
(``scripts/scan_hold.tcl``) timed every chain hop on that placement with
the trees built and hold repair left out, at the three corners in the shift
mode. No hop missed hold at any corner, except the first hop of chain 3 from
``scan_in[3]`` (-0.034 ns on placement wires, +0.029 ns routed). The cells
served the margin of 0.10 ns alone: 506 at the tree stage, and 1,226 in the
repair on the routed layout, which by default pads ends that already meet
its margin (routed slacks of 0.059 to 0.146 ns, median 0.117 ns).

.. table:: Chain hops of run 019 by the trees of their flip-flops, fast corner

   ==================== ===== ========== ============ ===================
   Hop                  Hops  Hold cells Least slack  Capture less launch
   ==================== ===== ========== ============ ===================
   Within one leaf      1,871 0          0.169 ns     at most -0.042 ns
   Leaves of one tree   2,451 16         0.093 ns     at most 0.018 ns
   Between trees        5,653 1,715      0.021 ns     at most 0.059 ns
   From ``scan_in``     8     1          -0.034 ns
   ==================== ===== ========== ============ ===================

Hops between trees lose the common clock path and carry the skew between
the trees, so the margin falls on them. No hop crosses ``clk_core`` and
``hclk``. A reordering of each chain by tree within 80 um windows, estimated
on the placed positions, cut the hops between trees to about 1,900 for
91 mm more chain wire (37%), for at most about 70 cells. Since no hop misses
hold, neither that nor lock-up latches was taken.

The SRAM inputs miss hold by the macros' own hold time, before any margin:
232 of the 448 data inputs at the fast corner (worst -0.224 ns) and 230 at
the slow corner (worst -0.534 ns), 15 ``A_ADDR`` and 11 ``B_ADDR`` pins.
The macro clocks already arrive 0.14 to 0.22 ns (fast) and 0.37 to 0.57 ns
(slow) before the launching flops. Moving them a further 0.55 ns early
would take the clock skew past its limit of 0.6 ns, so they keep their
cells (design specification, section 8.1).

2 Fix and runs
==============

Function-mode hold is repaired first at 0.10 ns with the scan data pins
held out, and then the chain hops at 0.07 ns, the worst fast-corner loss of
a hop's slack from the tree stage to the routed layout (0.067 ns). Run 021a
changed the tree stage alone; run 021b also split the routed repair and
padded only the ends under the margin, in both of its repairs. Both started
from the placement of run 019.

.. table:: Hold cells and timing of runs 019, 021a and 021b

   =============================== ============ ============ ============
   Figure                          Run 019      Run 021a     Run 021b
   =============================== ============ ============ ============
   Hold cells                      2,560        2,412        705
   Scan data pins                  1,729        1,572        82
   SRAM ``A_DIN``                  640          651          548
   SRAM ``A_ADDR`` / ``B_ADDR``    40 / 16      36 / 16      30 / 15
   Register data                   101          96           4
   Placed cells                    48,620       48,482       46,775
   Sign-off setup, slow            +0.231 ns    +0.292 ns    +0.298 ns
   Sign-off hold, worst            +0.073 ns    +0.074 ns    +0.033 ns
   Shift hold at scan data, fast   +0.077 ns    +0.076 ns    +0.035 ns
   =============================== ============ ============ ============

Sign-off figures come from ``signoff run --only parasitics,slack,clocks``
on each layout, which passed in both runs. The scan shift simulation passed
through all eight chains of both routed netlists. Run 021b thinned the
SRAM inputs' hold from +0.074 to +0.033 ns, because the function-mode
repair no longer padded ends above its margin. The flow therefore pads
only the chain hops that way (commit ``3a1c313``), and keeps the default
repair for function-mode paths; run 024 shows the result with every change
of the release.
