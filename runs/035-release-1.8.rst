.. ---------------------------------------------------------------------------
.. 035-release-1.8.rst : PLL pull-in from any carrier phase, laid out and signed
.. ---------------------------------------------------------------------------

=========================================================
Release 1.8: PLL pull-in from any carrier phase, signed
=========================================================

Release 1.7's loop law did not pull in from a carrier phase near half a
cycle at the payload start. This record reproduces the failure on the RTL,
finds its cause with a bit-exact model, chooses the mend from the model's
runs, shows it on the RTL, and lays out and signs off the block and the
derivative again. The bench runs below used Verilator builds of the bench
and, for ``make pull-in-sim``, the project's simulator; the model is
``scripts/loop_pull_in.py``. Runs 035a to 035n were made with 8 threads at
the commits that the run table gives.

1 The failure on release 1.7
============================

The bench's ``+test=pull_in`` (LOOP_CFG at its reset value, SEARCH_CFG
``0x04004000``, satellite 10 fresh before each burst, prediction Doppler
``0x010000`` and delay 100, a clean signal of amplitude 4 at exactly
``0x010000``, 48 dump intervals) on release 1.7's RTL, at a carrier phase
0.465 cycle ahead of the slot at the payload start:

.. code-block:: text

   pull_in: dump  0 phase error  0.4944 cycle doppler 75785 magnitude 0x16be
   pull_in: dump  1 phase error  0.4944 cycle doppler 78062 magnitude 0x16be
   pull_in: dump  4 phase error  0.0530 cycle doppler 74978 magnitude 0x0b70
   pull_in: dump  8 phase error -0.4911 cycle doppler 61460 magnitude 0x16ad
   pull_in: dump  9 phase error  0.4986 cycle doppler 79928 magnitude 0x16ba
   pull_in: dump 17 phase error  0.4973 cycle doppler 85340 magnitude 0x1637
   pull_in: dump 46 phase error  0.4134 cycle doppler 107748 magnitude 0x0b8d
   pull_in: offset 0 phase 0.465 NOT LOCKED, largest |phase error| of dumps 32 to 47 0.4620 cycle

Every record equalled the bench's model. Swept over the full cycle in
steps of 0.005, 198 of 200 bursts locked, missing 0.465 and 0.470 cycle.
With the signal 12,000 LSB above the acquired frequency (SEARCH_CFG bin
step ``0x8000``, so that the search keeps the prediction's bin), none of
200 locked.

The model equals the RTL bit for bit on these bursts, the magnitudes
included. The dip to ``0x0b70`` at dumps 4 and 5 is the DLL's: the code
NCO's phase sits exactly on a chip edge at the payload start, so the code
rate's first correction of 33 LSB below nominal moves every chip edge by
one sample for an interval, and the DLL then steps it back.

2 Cause
=======

Two terms act at the wrap of the discriminator.

1. The proportional term. Release 1.7's law adds ``(e >>> kp) - (EPH >>>
   kp)``, so the frequency holds ``2^-kp`` times the latest phase error.
   When the phase passes through half a cycle, the error jumps from about
   -0.5 to +0.5 cycle, and the frequency jumps by ``2^-kp`` cycle (16,384
   LSB at ``kp`` 2) against the phase's motion: dump 8 to 9 above, 61,460
   to 79,928.
2. The rate integrator. The first two updates both see the whole initial
   error (the two-interval delay), each adding 32,398 to ``R``, and every
   update after a slip adds an error of the same sign again, so ``R``
   ratchets and the frequency walks away.

The model's runs at 200 phases and 48 intervals, by law, gains and the
signal's frequency above the acquired one, count the bursts that are not
locked from dump 32 on (clean signal, amplitude 4):

.. table:: Bursts not locked of 200, by law (model)

   ============================ ======= ====== ====== ====== ====== ====== ======
   Law                          Gains   0      2,000  4,000  8,000  12,000 16,000
   ============================ ======= ====== ====== ====== ====== ====== ======
   Release 1.7                  2, 4    2      8      30     94     \-     \-
   Rate gated at 1/4 cycle      2, 4    0      0      14     103    \-     \-
   Rate gated at 1/8 cycle      2, 4    0      0      15     100    \-     \-
   Rate input clipped, 1/8      2, 4    0      0      21     102    \-     \-
   Wrapped proportional         2, 4    0      0      0      0      0      0
   Wrapped proportional         3, 5    87     95     200    181    197    196
   Wrapped, rate gated 1/4      3, 5    4      14     43     33     15     54
   Wrapped, rate gated 1/8      3, 5    0      0      0      0      0      0
   Wrapped, rate gated 1/8      4, 8    0      14     173    196    200    200
   ============================ ======= ====== ====== ====== ====== ====== ======

(Release 1.7's law at 10,000 LSB: 190 of 200.) Gating the rate alone mends
the exact frequency but not a frequency error; the wrapped proportional
term mends the reset gains at every error tried, and the gate at 1/8 cycle
widens the gains that pull in to ``kp`` 3. With noise of 0.5 rms on each
sample component, at -8,000, -4,000, 4,000, 8,000 and 12,000 LSB and two
seeds, the wrapped term with the gate at 1/8 missed no burst at ``kp``
2 with ``ki`` 4 or 6 and ``kp`` 3 with ``ki`` 5 or 6, where the wrapped
term alone missed 179 to 200 at ``kp`` 3 with ``ki`` 5. At amplitude 2
with noise 1.0, ``kp`` 3 with ``ki`` 6 missed 15 without the gate and none
with it; a gate at 3/8 cycle missed 16 there and 111 at ``kp`` 3, ``ki`` 5,
8,000 LSB with noise 0.5. The mend is therefore both: the proportional
term takes the 16-bit, wrapping difference ``e_phi - EPH``, and the rate
takes ``e_phi`` only where its bits 15 to 13 are equal (design
specification, section 4.8).

3 Pull-in by gain
=================

``scripts/loop_pull_in.py --table -j 8`` on the mended law gives the
table of design specification 4.8: ``kp`` 2 with ``ki`` 3 to 15 and ``kp``
3 with ``ki`` 5 to 15 lock every phase up to 16,000 LSB (the largest
tried); ``kp`` 4 with ``ki`` 7 to 15 and ``kp`` 8 with ``ki`` 15 lock at
the exact frequency only; ``kp`` 1 and ``kp`` 5 to 7 lock not even there.
At the reset gains the model locked every phase at 20,000 and 24,000 LSB
above and 16,000 and 20,000 below, and with noise 0.5 at 12,000 and
16,000 above and 8,000 below.

4 The mended RTL
================

The change in ``trk_loop`` is one 16-bit subtraction into the
proportional step and a three-bit test that zeroes the rate step; the
frequency no longer subtracts the stored error's term at the rotation.
The first build put the gate in a conditional whose zero branch was
unsigned, which made the rate's arithmetic shift logical; the bench's
model caught it at the first negative error (dump 5, Doppler
``0x1228b`` against ``0x1128b``).

On the mended RTL, ``make pull-in-sim`` (sixteen parts of 25 bursts):

.. code-block:: text

   PULL-IN PASS pull_in offset 0: 200 of 200 bursts locked, 8 of 8 parts BENCH PASS
   PULL-IN PASS pull_in_offset offset 12000: 200 of 200 bursts locked, 8 of 8 parts BENCH PASS

It passed on the ECO revision's RTL and the derivative's, and ``make
pull-in-sim-bad`` on release 1.7's law gave 198 of 200 and 0 of 200. The
doppler field of dump 47 lay within 330 LSB of the signal's in every
burst. A first offset sweep at 8,000 LSB with SEARCH_CFG's bin step at
``0x4000`` stopped: at several phases the search took the bin above
(``0x014000``), since the signal lay only 384 LSB nearer the middle bin.
The offset sweep therefore sets the bin step to ``0x8000``.

5 The late change
=================

The late change's patch applied to the mended base with one hunk
rejected, the comment above the rate registers, which was mended by hand.
Its clamp run relied on silent samples, whose CORDIC angle of ``0x4706``
(0.277 cycle) the gated rate no longer takes. The run now plants payloads
worked out through the model: the bounds run in two bursts of 212 and 147
updates, ramping in steps of at most 122,880, and the other three runs
steered to about ``0x1c00`` or ``0x1800``, with k = 1 and 2 where k = 3
served before. It still makes 387 updates with 45 clamps, and takes 5.2 s
where it took 3.7 s. Sign-off's mutants of the ECO revision kept their
four survivors of release 1.7.

6 Layouts
=========

Synthesis gives 34,738 cells in the block and 40,704 in the derivative
(34,637 and 40,678 in release 1.7). Both bases routed with no violation
at the first run (035a, 035b): +0.42 ns and +0.41 ns of setup and +0.072
and +0.100 ns of hold at the fast corner, flow timing, with 45,197 and
53,138 placed cells.

The late change's stage of release 1.7 then gave the block's revision 771
cells added and 279 moved (035c), against the 300 allowed, at +0.42 ns;
the derivative's came to 186 and 4 (035d). The block's report showed the
cause. The first route left four ends 0.24 ns under the change's margin
of 0.6 ns, ``u_loop.rate_acc`` and ``rate_sum``, whose worst paths run
through none of the change's cells but which rerouted neighbours had taken
under the base's margin of 0.40 ns, so that repair took them to 0.6 ns.
Its whole-design buffering step added 540 buffers and resized 439 cells
for them, and gained 0.08 ns.

.. table:: The late change's repair, cells added and moved (flow timing)

   ====== ===================================================== ================ ================
   Run    Repair                                                Block            Derivative
   ====== ===================================================== ================ ================
   035c/d Release 1.7's: every end that the change made worse   771 + 279,       186 + 4
          to 0.6 ns, those off its paths held at 0.40 ns        +0.42 ns
   035e   The change's paths to 0.6 ns with the others held     335 + 54,        \-
          out, then the others to 0.40 ns                       +0.40 ns
   035f   The same, the others to 0.20 ns                       238 + 2,         960 + 458,
                                                                +0.33 ns         +0.22 ns
   035g   The same, by few-cell steps with no cell moved        238 + 2,         186 + 1,
                                                                +0.33 ns         +0.34 ns
   ====== ===================================================== ================ ================

In 035e the second repair took 101 buffers and 378 resized cells for two
ends 0.04 ns under 0.40 ns, and in 035f the change's repair took 771
buffers and 1,579 resized cells for one end of the derivative,
``u_loop.stored_eph[10]``. The stage now holds the other ends out while
it repairs the change's paths, repairs them to 0.2 ns alone, and repairs
by steps that change a few cells at a time and move none (late change
document, section 4). The block's stage made 168 cells, and its repair
left no end of the change under 0.6 ns after the second round.

A ``make BUILD=build/trk16-eco check-release-gds`` without ``LEVEL``
rebuilt the block's flow into the derivative's ECO folder during 035d.
The folder was emptied and the revision made again; its GDS content
equalled the first build's, as did the derivative's base after its own
rebuild (``a7b40a35...``).

7 The block's rate path
=======================

A first ``make signoff`` of a clean checkout of ``dd5ff10`` (035h) ended
SIGNOFF PASS for the block's base, but its rate path check failed:

.. code-block:: text

   FAIL into    slack 1.422 ns  from u_loop.step[0]$_DFFE_PP0P_/Q  to u_loop.rate_new[2]$_DFFE_PP0P_/D
   FAIL out_of  slack 0.781 ns  from u_loop.rate_new[12]$_DFFE_PP0P_/Q  to u_loop.rate_acc[23]$_DFFE_PP0P_/D

Release 1.7's block kept 1.828 and 1.626 ns there without a target of its
own. The run was stopped. The block's base now takes the derivative's
target, every path into and out of ``rate_new`` held to the period less
1.5 ns in synthesis and layout (``constraints/trk_rate.sdc``). Laid out
again (035i), the base closes at +0.41 ns with 45,240 placed cells, and
sign-off's parasitics give 2.784 ns into the register and 2.143 ns out of
it. Its ECO revision (035j) adds 196 cells and moves 1, at +0.34 ns, and
its repair left no end of the change under 0.6 ns after the first round.

8 Release 1.8 sign-off
======================

Run 035k is ``make signoff SIGNOFF_LEVELS="trk trk16"
SIGNOFF_ARGS=--record`` of a clean checkout of ``8c80501`` with build/
linked to an empty folder, on CPUs 0 to 7. It took 3,575 s and exited 2:

.. code-block:: text

   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF ERROR: .../signoff-full-eco holds files that signoff did not write; give another --out
   FAIL rate_slack: build/signoff-full-eco/parasitics/slow_1p08V_125C.spef not found
   make signoff failed:  eco:signoff eco:check-rate
   SIGNOFF PASS trk16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trk16-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff failed for: trk

The block's ECO output folder held tracebacks written at 19:48:16 to
19:48:18, as the checkout of run 035h was deleted and the new one made: a
``make`` of the stopped run had lived on and started its ECO sign-off,
which wrote them into the new build folder. No such process was left
afterwards. The folder was emptied, and the ECO part of ``signoff-level`` (the
ECO revision's sign-off with ``--record``, its own checks, its views and
the release digest check) ran again in the same checkout (035l, 772 s):
SIGNOFF PASS trk-eco, 30 passed, and every check passed. Every other own
check and bad-input check of the run passed; the GDS content of the four
layouts equals ``tests/cases/release_gds.txt``.

.. table:: Release 1.8 figures (runs 035k and 035l)

   =============================== =============== =============== =============== ===============
   Figure                          trk             trk-eco         trk16           trk16-eco
   =============================== =============== =============== =============== ===============
   Setup, slow                     +0.383 ns       +0.379 ns       +0.444 ns       +0.375 ns
   Hold, fast                      +0.041 ns       +0.037 ns       +0.064 ns       +0.064 ns
   Insertion / skew, slow          2.014 / 0.390   2.035 / 0.411   2.073 / 0.404   2.082 / 0.413
   Power, typical, workload        48.68 mW        48.73 mW        55.63 mW        55.68 mW
   Placed cells                    45,240          45,431          53,138          53,319
   Static IR drop                  0.08%           0.08%           0.10%           0.10%
   Rate into / out of              2.784 / 2.143   1.039 / 2.128   2.340 / 1.982   0.679 / 1.884
   ECO added, moved, resized,      \-              196, 1, 2, 5    \-              186, 1, 4, 5
   removed
   Mutants, all / control          90 / 100%       87 / 100%       90 / 100%       87 / 100%
   Coverage, line / branch         99.4 / 99.0%    99.4 / 99.0%    99.4 / 99.0%    99.4 / 99.0%
   =============================== =============== =============== =============== ===============

The release runs (``signoff run --release``, each with its own
``--out``, one after the other in the same checkout, 035m) passed on all
four configurations: trk 30 checks (566 s), trk-eco 31 (593 s), trk16 30
(639 s) and trk16-eco 31 (706 s). The kit's extra DRC rules (``--only
drc`` with ``signoff/trk-drc.toml`` and the like, 035n) ran on layouts of
the same GDS content in the project's own build folder and passed on all
four: trk in 3,125 s, trk-eco in 3,122 s, trk16 in 4,284 s and trk16-eco
in 4,337 s. Density was not checked.

A clean clone of ``8c80501`` ran ``.ci/run`` with an empty HOME on CPUs 8
to 14 beside these runs: 32 passed, 0 failed, 1,037 s. A clean clone of
``97e8639``, whose later commits change documents, pictures and run
tables only, ran it alone: 32 passed, 0 failed, 970 s.

9 Not done
==========

- The 160 MHz grade was not laid out on the mended RTL; its figures are of
  release 1.6's RTL. CI runs its bench on the mended RTL.
- The pull-in on the RTL covers clean bursts at amplitude 4, at the
  acquired frequency and 12,000 LSB above it. Errors below, noise, weaker
  signals and the other usable gains rest on the model, whose figures are
  estimates.
