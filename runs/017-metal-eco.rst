.. ---------------------------------------------------------------------------
.. 017-metal-eco.rst : the rate clamp as a metal-only change, three attempts
.. ---------------------------------------------------------------------------

=================================================
Rate clamp as a metal-only change: three attempts
=================================================

1 Method
========

The base of release 1.3 carries spare cells (design specification, section
7.1). ``make eco-layout ECO_METHOD=metal`` builds the clamp as new cells on
the routed base, maps them to the spare types, binds each to a spare, and
routes the changed nets with every other net held as special wiring in a
separate session (late change document, section 4.1). The binding itself
works on every base of the development runs: the stage reports 0 cells
added, removed, resized or moved. The mapped change is 194 cells (inv 57,
nand2 33, nor2 49, aoi21 27, oai21 20, buf 1, seven flip-flops), plus 3 to
15 spare buffers on long nets. From development run 018::

    cells_added    0
    cells_removed  0
    cells_resized  0
    cells_moved    0
    nets_changed   343
    nets_lost_pin  109

The clamp binds whole in the rate cluster (inv 36, nand2 18, nor2 41, aoi21
17, oai21 16, buf 1), and the seven flip-flops on spares of their own clock
root::

    flop   u_regs.cfg_clamp[0]  -> spare_job_flop_1        37.5 um  root clk_core
    flop   u_loop.job_clamp[0]  -> spare_job_flop_0        11.8 um  root clk_core
    flop   u_loop.rate_clamped  -> spare_grid_5_0_flop_0  144.5 um  root u_loop.u_cg.u_cell

What fails is the route and the timing. The attempts below differ in what
the base keeps for the change and in which layers the change may use.

2 Attempts
==========

.. table:: Attempts on the release 1.3 base

   ======= ==================================== ====================== ================== ========================
   Attempt Base and route                       Router violations      Upper layers       Setup
   ======= ==================================== ====================== ================== ========================
   1       Changed nets laid again, Metal2 and  402 to 430 (shorts in  60 Metal5 and 75   -2.87 ns (rate_new,
           Metal3 only                          the rate cluster)      Via4 shapes lost   clamp west of the
                                                                                          channel, run 009)
   2       Spare nets on Metal2 and Metal3 and  2 to 5 (clamp shorts,  Metal4 changed;    -1.45 ns into job_clamp
           the rate sum below Metal5 in the     a tie net against VSS  a few gained nets  (estimate on the patched
           base; gained nets keep their wire;   at a grid group under  still on Metal5    layout); rate path about
           route up to Metal4                   the grid's vias)                          +0.4 ns (estimate)
   3       Half of Metal2 and Metal3 kept back  1,404 in the base's    \-                 \-
           over the clusters in the base's      own detailed route
           global route
   ======= ==================================== ====================== ================== ========================

Attempt 1 found that the clamp's 128 cells, in a cluster of 80 by 80 um,
need more Metal2 and Metal3 than the base leaves above them, and that the
changed nets' own upper wiring cannot be kept when they are laid again.
Attempt 2 kept the wire of every changed net that only gained pins and
kept the nets that the change rewires below the held layers in the base,
which brought the violations from about 400 to a few; but the router lays
a net with wire above its top layer anew, so a gained net with Metal5 still
changes that mask, and the paths through fixed drive-1 spares on 300 to
800 um of wire miss setup by 1.4 to 2.9 ns. Attempt 3 tried to buy routing
room over the clusters in the base and broke the base's own route in the
loop-state channel, which carries the SRAM pin nets.

Keep-outs on Metal2 above the spare outputs, which attempt 2 first used to
keep a way into them, walled in the tie nets (2,906 violations) and stopped
the router's antenna cure (175 nets); they were taken out of the base flow
(design review, T1).

3 Outcome
=========

The delivered ECO revision of release 1.3 is the all-layer change on the
new base (``ECO_METHOD=all``). The metal-only method stays in the flow, and
its miss is an open item of the README with these figures. What it would
need next: joining a gained net's new pins to its kept upper wire without
laying it again, a buffer bound on each segment of a long net, and drive-2
spares on the rate path.
