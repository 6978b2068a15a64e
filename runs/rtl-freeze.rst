.. ---------------------------------------------------------------------------
.. rtl-freeze.rst : RTL freeze and the fixed outline
.. ---------------------------------------------------------------------------

==========================
RTL freeze and outline
==========================

1 Freeze
========

The RTL is frozen at commit ``72a4076``, the last commit that changed
``rtl/``. At that commit the testbench passes every run, RTL coverage is
99.5% of lines and 99.3% of branches, the synthesized and routed netlists
pass the testbench from random starts, and the routed netlist matches the
RTL (full sign-off through ``make signoff``, record 006). Later RTL changes
need a reason from a report, a review or a failing test.

One such reason is already known. The architecture keeps 1.5 ns of setup
slack at the slow corner on the rate write-back path for the late change's
clamp, and the routed layout gives less (section 3).

2 Outline
=========

The outline comes from the measured cell area at the first placement of
the scan-inserted netlist of the frozen RTL, with flip-flops counted as
their scan twins. It is now fixed in the floorplan settings, and the
floorplan stage only warns when the netlist's area drifts more than 2% from
it.

.. table:: Outline at RTL freeze

   =========================== ====================================
   Figure                      Value
   =========================== ====================================
   Standard-cell area          939,542 um2
   Macro area                  637,512 um2
   Core area at 52%            3,032,796 um2 (sized)
   Core                        2,133.12 x 1,425.06 um (3,039,824 um2)
   Die                         2,268.96 x 1,477.98 um (3,353,478 um2)
   Utilization at floorplan    51.9%
   Utilization placed, routed  56.2% (record 006)
   =========================== ====================================

The die adds a 25 um margin on the north, south and west sides and 110 um
on the east side, where wires from the loop update to the far ends of the
southeast channels run round the macro stacks.

3 Rate write-back path
======================

An own timing run on the sign-off parasitics of record 006 (slow corner,
function mode, propagated clocks, the project's constraints) gives the
slack of the rate paths listed below.

.. table:: Rate path slack at the slow corner

   ======================================= ========
   Path                                    Slack
   ======================================= ========
   Into ``u_loop.rate_new`` (R_new)        0.82 ns
   ``rate_new`` to ``rate_acc`` (R + Rp)   1.28 ns
   ======================================= ========

Both are short of the 1.5 ns that the clamp needs. The fix is an RTL change
that registers the rate integrator's input one cycle earlier, using one of
the two spare cycles of the loop update budget; it is not made yet.
