.. ---------------------------------------------------------------------------
.. 023-net-buffering.rst : net buffering and the split lanes
.. ---------------------------------------------------------------------------

=================================
Net buffering and the split lanes
=================================

1 Cause
=======

``make buffer-origin`` (``scripts/buffer_origin.py``) sorted the 7,725
buffers and inverters of net buffering in the release 1.3 layout (run 019)
by the net that each serves and the limit that its net breaks without it.
The fanout limit of 8 binds most: the reset and scan enable trees hold
about 1,700 each, near the least count that the limit allows plus 20%. Of
the rest, 6,513 came from timing-driven global placement, which kept the
repairs of a first pass made at an overflow of 0.29 (7.5% more cell area)
as well as those of its late pass near 0.18.

The first pass cut each lane's broadcast nets, the turn step decodes that
select a slot bank for the head register (245 to 272 loads each), into
buffer trees while the placement was still far from its end. Each lane's
fields then drew toward their own neighbours. The accumulators, slot dumps,
dump register and code generator went north, toward the loop update's dump
path, and the code NCO fields south, beside ``u_loop.nco_code_rate``. Lanes
0 and 1 stood in two parts 716 and 656 um apart (``runs/units.png`` of
release 1.3). The 48 nets between the parts carried 1,026 buffers and
inverters, 610 of which the fanout limit needs anyway, and 0.75 mW of
switching. The larger cost was the clock: the lanes' gated trees reached
both parts and held 2,078 buffers.

2 Fix
=====

Global placement keeps the repairs of its late pass alone, at an overflow
of 0.2 or less. Net repair keeps 20% of the slew and capacitance limits in
hand and sets no wire length limit, derived in the design specification,
section 7.3. No placement region was needed, since each lane now forms in
one piece.

3 Runs
======

Runs 023a and 023b started from the synthesis of run 019 on 4 threads;
023a kept none of the placement's repairs, 023b those of the late pass.
Setup figures before sign-off are the flow's own.

.. table:: Runs 019, 023a and 023b

   ================================== ============== ============== ==============
   Figure                             Run 019        Run 023a       Run 023b
   ================================== ============== ============== ==============
   Placed cells at placement          43,089         42,998         43,126
   Cells after the tree               47,116         45,228         45,409
   Setup after the tree               +0.51 ns       +0.69 ns       +0.61 ns
   Global route overflow (tracks)     215            815            181
   Routed cells                       48,620         46,650         46,885
   Buffers and inverters of nets      7,725          6,516          6,722
   Lane slot tree buffers             2,078          not counted    1,015
   Power on the workload              52.65 mW       not run        48.36 mW
   Clock network power                17.31 mW       not run        13.14 mW
   Sign-off setup / hold (fast)       +0.231/+0.073  not run        +0.384/+0.077
   ================================== ============== ============== ==============

Run 023a overflowed at the mouths of the loop-state channels, so the late
pass's repairs stay. On run 023b every lane stands in one piece, the
insertion delay is 2.006 ns and the skew 0.415 ns, the rate path keeps
2.144 ns into and 2.446 ns out of ``rate_new``, and sign-off's power,
slack and electrical items passed. A whole sign-off was not run on it.

By class, run 023b holds 2,373 buffers and inverters on data nets
(3,352 in run 019), 1,707 on resets, 1,718 on the scan enable, 757 at
macro pins, 134 on tie nets and 33 at the ports. The 1,195 cells that
timing repair added on nets that meet every limit were not worked on.
