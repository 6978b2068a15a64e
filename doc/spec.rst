.. ---------------------------------------------------------------------------
.. spec.rst : design specification of Jostaberry-TRK
.. ---------------------------------------------------------------------------

=======================================
Jostaberry-TRK design specification
=======================================

1 Design
========

Jostaberry-TRK is the LEO burst ranging tracker of the positioning receiver
SoC. It takes 4-bit complex samples from the decimator at 35 MS/s, finds
each scheduled burst in its preamble, tracks the payload in time-shared
correlator lanes, closes one PLL and one DLL for each of 64 satellites from
burst to burst, and hands measurement records to firmware over AHB-Lite.

The block is one flat level named ``trk`` with top module ``trk_top``, built
in IHP SG13G2 with nine SRAM macros. The same RTL with four correlator lanes
is the sixteen-channel derivative, level ``trk16`` (section 10), and the
block's RTL with ``clk_core`` at 160 MHz is the 160 MHz grade, level
``trk160`` (section 11).
``clk_core`` runs at 140 MHz, four cycles per sample, and the AHB side runs
on ``hclk`` at 100 MHz, asynchronous to it. Ports, registers, records and
resets are specified in the Jostaberry-TRK interface specification. This
document defines the function bit by bit, so that a reference model built
from it gives records equal to the block's, and derives the main sizes, the
floorplan and the clock plan.

2 Units
=======

The block has six units on ``clk_core`` and one on ``hclk``, listed below
with their instance names.

.. table:: Units

   ================== ==================== ================================================
   Instance           Unit                 Function
   ================== ==================== ================================================
   u_capture          Capture              Sample input, burst queue, start judgement,
                                           preamble ping-pong buffer
   u_search           Window search        Doppler and delay grid over the preamble, peak
   u_lane[0..LANES-1] Correlator lanes     Four channel slots each: carrier and code NCOs,
                                           wipe-off, early, prompt and late accumulators,
                                           one dump register per slot
   u_loop             Loop update          Loop-state and prediction memories, CORDIC,
                                           discriminators, PLL and DLL filters, NCO loads
   u_meas             Measurement          Time input, record formatting, measurement FIFO
   u_regs             Core registers       Configuration and status behind the AHB crossing
   u_ahb              AHB-Lite slave       hclk registers, interrupt, FIFO read side
   ================== ==================== ================================================

The number of lanes is the parameter ``LANES``. The twelve-channel block
sets it to 3, the lane count whose placed size lies nearest the planned cell
count (run record "First synthesis and the lane count"), and the
sixteen-channel derivative sets it to 4 (section 10). Channel ``c`` is slot
``c mod 4`` of lane ``c div 4``, so the block has 12 channels and the
derivative 16. Channel numbers are four bits wide in every register and
record, and the block refuses a burst pushed to channel 12 to 15 (interface
specification, section 3.2). The RTL can be built with three or four lanes,
not five, because a channel number holds a lane number of two bits.

3 Operation and sizes
=====================

3.1 Life of a burst
-------------------

Firmware commits a satellite's prediction (epoch, Doppler, Doppler rate and
code delay) and pushes a burst (channel, satellite, number of dump
intervals) into the eight-entry burst queue, in order of start time. The
capture unit reads the epoch of the burst at the queue head and starts the
burst at the first sample that falls in the start window (interface
specification, section 6.1). It writes the 1,024-sample preamble into one
bank of the ping-pong buffer. The search unit then correlates that bank over
three Doppler bins and eight code delays and hands the peak to the loop
update unit, which loads the channel's NCOs (the acquisition). The slot
starts accumulating at a payload start sample fixed 2,560 samples after the
preamble's first sample, shifted by the found delay. Every 256 samples the
slot dumps its accumulators, and the loop update unit runs one update of
that satellite's loops, writes its loop state back, sends the slot its next
NCO words and gives a record.

3.2 Throughput
--------------

One preamble holds the capture unit for 4,096 cycles, and the search of the
other bank ends within 3,200 cycles, so a new preamble can start every 4,096
cycles. A burst whose payload lasts N dump intervals holds its channel for
about 2,560 + 256 N samples. With C = 4 ``LANES`` channels and preambles
4,096 cycles apart, the last of C bursts starts 4,096 (C - 1) cycles after
the first, so C payloads run at once when each lasts more than 4 (C - 1)
intervals. A channel comes round again after C preambles (1,024 C samples).
It stays busy until the update of the burst's last dump, a few samples after
its last interval, so bursts can follow each other at the full preamble rate
without a miss while each payload lasts fewer than 4 C - 10 intervals.
Longer payloads need a gap before the channel's next burst, or the burst is
missed because its channel is busy. The figures of both products are given
below.

.. table:: Throughput by lane count

   ================================== ===================== =====================
   Figure                             Block, 3 lanes        Derivative, 4 lanes
   ================================== ===================== =====================
   Channels C, bursts tracked at once 12                    16
   Start of the last of C bursts      45,056 cycles         61,440 cycles
                                      (11,264 samples)      (15,360 samples)
   Payload for C bursts at once       45 intervals or more  61 intervals or more
   A channel comes round after        12,288 samples        16,384 samples
   Payload for bursts back to back    37 intervals or fewer 53 intervals or fewer
   ================================== ===================== =====================

3.3 Loop update budget
----------------------

The loop update unit serves one job at a time. Its budget, from the cycle in
which a dump register loads to the cycle in which the loop-state write is
issued, is 28 cycles when no other job is queued. It is spent as shown
below.

.. table:: Loop update budget

   ================================================ ======
   Step                                             Cycles
   ================================================ ======
   Dump request seen and granted                    1
   Dump transport, overlapped with the memory read  2
   CORDIC pre-rotation                              1
   CORDIC vectoring, code rate formed alongside     16
   Phase error scaling                              1
   Rate sum into ``rate_sum``, first phase term     1
   ``rate_new`` loaded, second phase term           1
   Prediction merge, two 12-bit halves              2
   Frequency sum                                    1
   Write data and NCO load registered, write        2
   Total                                            28
   ================================================ ======

The rate register ``rate_new`` is loaded from ``rate_sum`` alone, and the
sum of ``rate_new`` with the predicted rate is split into two halves, so
that the paths into and out of ``rate_new`` keep at least 1.5 ns of setup
slack at the slow corner for the Doppler-rate clamp (section 9). The
block's and the derivative's synthesis and layout hold those paths to the
period less 1.5 ns (``constraints/trk_rate.sdc`` and
``constraints/trk16_rate.sdc``), since their placement alone kept less. The clamp takes no cycle of its
own. Dumps whose registers load in the same cycle all
carry the queued flag, including the one served first. An update also waits
before its write while the measurement unit still holds its previous record,
which takes about six cycles, so that wait never occurs when the FIFO drains
normally. A dump interval of 256 samples is 1,024 cycles. The longest queue
is C - 1 dumps of 28 cycles plus one acquisition of 5, which is 313 cycles
in the block (C = 12) and 425 cycles in the derivative (C = 16). Every load
therefore reaches its slot within the interval after the dump that caused
it, in either product.

3.4 Payload start
-----------------

The preamble's last sample arrives 1,023 samples after its first. The search
takes three passes of 1,024 cycles plus its pipeline, 3,200 cycles or 800
samples at most, and the acquisition waits at most one update (28 cycles)
and takes another 30. The acquisition is therefore complete by sample 1,850
of the burst. The payload starts at sample 2,560 plus the found delay,
which is at least -4, so about 700 samples of margin remain.

4 Signal processing
===================

Every quantity below is an integer. Additions wrap at the stated width,
``>>>`` is an arithmetic shift right, ``<<`` a shift left that drops the
bits above the width, and ``sext`` and ``zext`` extend to the stated width.

4.1 Number formats
------------------

The formats used by more than one unit are given below.

.. table:: Number formats

   ================= ====== ========= =============================================
   Quantity          Width  Signed    Unit
   ================= ====== ========= =============================================
   Sample I, Q       4      yes       Decimator LSB
   Carrier phase     24     no        2^-24 cycle
   Carrier frequency 24     yes       2^-24 cycle per sample (2.086 Hz)
   Rate R            24     yes       2^-8 frequency LSB per dump interval
   Code phase        24     no        2^-24 chip, plus a chip counter
   Code rate         24     no        2^-24 chip per sample; nominal 0x800000
   Accumulator       16     yes       Wiped-off sample LSB
   Phase error       16     yes       2^-16 cycle
   Sample index      24     no        Samples since the core reset, wrapping
   ================= ====== ========= =============================================

The code runs at half the sample rate, so the nominal code rate is half a
chip per sample.

4.2 Code generator
------------------

Preamble and payload use one 10-bit Fibonacci generator with the polynomial
x^10 + x^3 + 1. Its state ``g[9:0]`` starts at ``0x3FF``. The chip of step
``k`` is ``g[0]``, and a step sets ``g = {g[0] ^ g[3], g[9:1]}``, so
``g[1]`` is always the next chip. A chip value of 0 multiplies by +1, and 1
by -1. ``C[k]`` denotes the chip of step ``k`` counted from the start state.

4.3 Carrier table and wipe-off
------------------------------

The carrier table has 16 entries, indexed by ``k = phase[23:20]``, with
``COS[k] = round(7 cos(2 pi k / 16))`` and ``SIN[k] = round(7 sin(2 pi k /
16))``. Its values are given below.

.. table:: Carrier table

   === == == == == == == == == == == == == == == == ==
   k   0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15
   === == == == == == == == == == == == == == == == ==
   COS 7  6  5  3  0  -3 -5 -6 -7 -6 -5 -3 0  3  5  6
   SIN 0  3  5  6  7  6  5  3  0  -3 -5 -6 -7 -6 -5 -3
   === == == == == == == == == == == == == == == == ==

A sample ``(I, Q)`` is wiped off with phase ``p`` as::

   Iw = I * COS[p[23:20]] + Q * SIN[p[23:20]]
   Qw = Q * COS[p[23:20]] - I * SIN[p[23:20]]

``Iw`` and ``Qw`` lie between -80 and 80.

4.4 Capture and preamble buffer
-------------------------------

The capture unit counts samples from zero after the core reset in a 24-bit
sample index. Only differences of sample indexes appear in records, so the
index of a given sample need not be known outside the block.

The preamble is the first sample of the burst (index ``S0``) and the 1,023
samples after it. Preambles go to bank 0 and bank 1 in turn, starting with
bank 0 after the core reset. Preamble sample ``j`` is stored in word ``j >>
2`` of the bank, in bits ``8m+7`` to ``8m`` with ``m = j mod 4``, as ``{I,
Q}`` with ``I`` in the upper four bits.

4.5 Window search
-----------------

The search takes the buffered preamble ``x[n]`` (``n`` = 0 to 1023), the
prediction's Doppler ``D`` and code delay ``T`` (16 bits, unsigned) and the
bin step ``B``. ``B`` is SEARCH_CFG bits 15 to 0 as the search starts, three
cycles after the cycle that presents the preamble's last sample. A write
during a search applies to the next search. It evaluates three Doppler bins
``b`` = -1, 0 and +1, in that order, with frequency ``f_b = D + b * B``
(24 bits). For each bin the phase starts at zero and advances by ``f_b``
after every sample, so sample ``n`` is wiped off with phase ``n * f_b``
(24 bits). Eight code delays ``t_j = T - 4 + j`` (``j`` = 0 to 7) are
correlated at once::

   acc_I[b][j] = sum over n of  s(n - t_j) * Iw[n]
   acc_Q[b][j] = sum over n of  s(n - t_j) * Qw[n]

where ``s(m)`` is the sign of chip ``C[m >> 1]`` for ``0 <= m < 1024`` and
zero otherwise. The sums need 18 bits and never wrap. The power of each
hypothesis is ``mag(acc_I, acc_Q)``, with::

   mag(a, b) = max(|a|, |b|) + (min(|a|, |b|) >> 1)

The peak is the first hypothesis of greatest power, taking bins in the order
-1, 0, +1 and delays in the order ``j`` = 0 to 7. The search hands the loop
update unit the peak's frequency ``f*`` and delay ``t*`` (signed).

4.6 Acquisition
---------------

The acquisition reads the satellite's loop state and prediction and writes
a fresh loop-state word with the values below. ``L`` is the stored word,
used only if the satellite's valid bit is set.

.. table:: Loop state written by the acquisition

   ========= ====================================== ==========================
   Field     Valid satellite                        Satellite not valid
   ========= ====================================== ==========================
   F         f*                                     f*
   R         L.R                                    0
   CR        L.CR                                   0x800000
   PH        sext32(f*) << 8                        sext32(f*) << 8
   CP        zext40(CR) << 8                        zext40(0x800000) << 8
   EPH       0                                      0
   DUMPS     0                                      0
   ETAU      0                                      0
   CHAN      channel                                channel
   RSVD      L.RSVD                                 0
   ========= ====================================== ==========================

The valid bit is then set (but see section 4.8 on restarts). The slot gets
an acquisition load with frequency ``F``, code rate ``CR``, the number of
dump intervals and the payload start index ``P = S0 + 2560 + t*`` (24
bits). An acquisition gives no record.

4.7 Correlator slot
-------------------

Each lane serves its four slots in turn, one slot per cycle, so every slot
sees every sample. A slot holds the carrier phase ``p``, the frequency
``f``, the code phase ``r``, the code rate ``v``, the generator state ``g``,
the previous chip ``h``, six accumulators and a pending load.

At the sample whose index equals ``P`` the slot starts with ``p = 0``, ``r =
0``, ``g = 0x3FF``, ``h = 0``, zero accumulators, and ``f`` and ``v`` from
the acquisition load. For each sample from then on::

   (Iw, Qw) = wipe-off of the sample with p
   early    = r[23] ? g[1] : g[0]
   prompt   = g[0]
   late     = r[23] ? g[0] : h
   each accumulator += (its chip is 1) ? -(Iw or Qw) : (Iw or Qw)
   p        = p + f
   {carry, r} = r + v                          (25 bits)
   if carry:  h = g[0], then step g

After the 256th sample of an interval the six accumulators (IE, QE, IP, QP,
IL, QL) move to the slot's dump register and restart from zero. At the same
boundary a pending tracking load, if any, replaces ``f`` and ``v``. The slot
stops after the dump of its last interval.

A slot's state stays in a bank of its own, which loads in the slot's cycle
of a turn while the slot is active or armed or a load waits for it, and
between turns for one cycle to take a load. The dump registers load only at
a dump boundary. A head register, loaded in each cycle of a turn with the
state of the slot served next, feeds the datapath, so that its paths start
at a register. At rest it holds slot 0. Each of these registers sits behind
its own clock gate, which ``scan_en`` opens during shift.

A tracking load that follows dump ``k`` arrives during interval ``k + 1``
and takes effect at the boundary after it. A lane holds one load at a time
and moves it into its slot's bank within five cycles of its arrival,
whatever the spacing of samples. In a turn the slot takes it in its own
cycle. Between turns the bank takes it within two cycles without a sample,
after the head register has fetched the slot (slot 0 it holds already), and
the head then reloads slot 0. Two loads for one lane must therefore arrive
at least five cycles apart. A tracking load must reach the lane no later
than the cycle that carries the second-last sample of the interval, and an
acquisition no later than the cycle that carries the sample before its start
index. The loop update keeps both about 700 cycles ahead in the block and
about 600 in the derivative, since the longest queue is 313 or 425 cycles of
the 1,024 in an interval (section 3.3). The frequency of interval ``k`` is
therefore ``F_acq`` for ``k`` = 0 and 1, and the filter output of update
``k - 2`` from then on, whatever the order in which the loop update unit
served the dumps.

4.8 Loop update
---------------

An update of dump ``k`` of channel ``c`` reads the loop state ``L`` and the
prediction of the channel's satellite. If the satellite's valid bit is
clear when the state is read, the update is fresh and uses, in place of
``L``, the word with ``F`` = the prediction's Doppler, ``CR = 0x800000``,
``CHAN = c`` and every other field zero.

The PLL discriminator is a 16-step CORDIC on the prompt pair::

   x = sext20(IP);  y = sext20(QP);  z = 0         (z is 16 bits)
   if x < 0:  x = -x;  y = -y;  z = 0x8000
   for i = 0 to 15:
       if y >= 0:  (x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])
       else:       (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i])
   e_phi = z;  magnitude = x[16:1]

The angles ``A[i] = round(atan(2^-i) * 65536 / (2 pi))`` are 8192, 4836,
2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1 and 0.

The DLL discriminator is ``e_tau = mag(IE, QE) - mag(IL, QL)`` (18 bits,
signed). Every accumulator stays within 20,480 in magnitude, so ``e_tau``
lies between -30,720 and 30,720. The filters and the prediction merge are,
with ``kp``, ``ki`` and ``kd`` from LOOP_CFG and ``Rp`` the prediction's
rate::

   R_new  = L.R  + ((sext24(near(e_phi)) << 4) >>> ki)
   F_new  = L.F  + (sext24(e_phi) >>> (kp + 2))
                 + (sext24(e_phi - L.EPH) >>> kp)
                 + ((R_new + Rp) >>> 8)
   CR_new = L.CR + (sext24(e_tau) >>> kd)
                 + ((sext24(e_tau) << 4) >>> kd) - ((sext24(L.ETAU) << 4) >>> kd)

all in 24 bits, with ``R_new + Rp`` wrapped to 24 bits before the shift.
``e_phi - L.EPH`` is a 16-bit difference, which wraps as the discriminator
does, and ``near(e_phi)`` is ``e_phi`` where its bits 15 to 13 are equal
(from -1/8 up to 1/8 cycle) and zero elsewhere. ``F`` and ``CR`` are the
NCO words in force. The terms in ``kp`` and in ``(e_tau << 4) >>> kd`` are
the proportional paths. The DLL's is added by one update and taken out by
the next through ``ETAU``. The PLL's adds the change of the phase error since
the last update (``EPH``), so the frequency holds ``2^-kp`` times the phase
error measured from the burst's first update, up to rounding, counted across
the wrap at half a cycle. The terms in ``kp + 2`` and ``e_tau
>>> kd`` are the integral paths, and ``R`` integrates the phase error a
second time, so the PLL is of third order and follows a Doppler ramp with
no steady phase error.

The discriminator wraps at half a cycle. Where the phase error passes
through half a cycle between two updates, the wrapped difference keeps the
proportional path on the side that the phase moved to, so a slip does not
step the frequency by ``2^-kp`` cycle against the motion, and ``R``, which
takes no error of 1/8 cycle or more, is not driven by the wrap or by the
large first errors of a pull-in. For errors within 1/8 cycle the law is the
linear one analysed below. A change of ``kp`` or
``kd`` between two updates of a burst leaves a one-off step in the frequency
or code rate, which the integral path then removes. The write-back word is
given below.

.. table:: Loop state written by an update

   ========= ========================================
   Field     Value
   ========= ========================================
   F         F_new
   R         R_new
   CR        CR_new
   PH        L.PH + (sext32(L.F) << 8)     (32 bits)
   CP        L.CP + (zext40(L.CR) << 8)    (40 bits)
   EPH       e_phi
   DUMPS     L.DUMPS + 1                   (8 bits)
   ETAU      e_tau bits 15 to 0
   CHAN      c
   RSVD      L.RSVD
   ========= ========================================

``PH`` and ``CP`` hold the carrier and code phase at the end of the interval
that is running while the update is made, because ``L.F`` and ``L.CR`` are
the words in force during it.

The loop is linearized in units of the phase error. A frequency of one LSB
advances the phase by 2^-16 cycle in an interval of 256 samples, which is
one LSB of ``e_phi``. Let ``theta`` be the phase error at the start of an
interval and ``f`` the NCO's frequency error in that interval. The CORDIC
gives the angle of the interval's sum, which is the phase at mid-interval,
``e = theta - f / 2``, and the next interval starts at ``theta - f``. The
output of update ``k`` acts in interval ``k + 2`` (section 4.7). With
``Kp = 2^-kp``, ``K1 = 2^-(kp+2)`` and ``Ki = 2^-(ki+4)`` the closed loop
has the characteristic polynomial::

   2 z^2 (z - 1)^3 + (z + 1) (Kp (z - 1)^2 + K1 z (z - 1) + Ki z^2)

and the DLL, with ``S`` the discriminator's slope in ``e_tau`` LSB per
2^-16 chip of code error, has::

   2 z^2 (z - 1)^2 + (z + 1) S (2^(4-kd) (z - 1) + 2^-kd z)

For code errors within half a chip, ``e_tau`` is ``2 P x`` for an error of
``x`` chips and a prompt magnitude ``P``, so ``S = P / 32768``. It is at
most 0.94 for a full-scale signal and 0.22 for a signal of amplitude 4. The
largest root modulus, the pole radius, is given below by gain. A radius of
1 or more marks an unstable setting. The tables are printed by
``scripts/loop_stability.py``.

.. table:: PLL pole radius by kp and ki

   ==== ===== ===== ===== ===== ===== ===== ===== =====
   kp   ki 2  ki 3  ki 4  ki 5  ki 6  ki 7  ki 8  ki 9
   ==== ===== ===== ===== ===== ===== ===== ===== =====
   1    0.995 0.988 0.985 0.984 0.992 0.996 0.998 0.999
   2    \-    0.976 0.939 0.966 0.984 0.992 0.996 0.998
   3    \-    \-    \-    0.990 0.973 0.984 0.992 0.996
   4    \-    \-    \-    \-    \-    0.996 0.987 0.992
   ==== ===== ===== ===== ===== ===== ===== ===== =====

The PLL is stable for ``kp`` from 1 to 8 with ``ki`` at least ``2 kp - 1``
and at least 2, and unstable for every other setting. The reset gains (``kp``
2, ``ki`` 4) give the smallest radius, 0.939. Settings near the edge of the
region (radius above 0.999) settle over hundreds of intervals and serve only
long bursts.

Stability is a small-signal property. Pull-in is not: a burst's first
phase error is whatever the signal brings, from minus to plus half a cycle,
since the slot starts its phase at zero (sections 4.6 and 4.7), and the
first two updates both see it (the two-interval delay). The pull-in is
therefore given by a bit-exact model of a clean burst
(``scripts/loop_pull_in.py``): the slot of section 4.7 with its code and
DLL, the discriminators and this law, amplitude 4 in I and Q, 48 dump
intervals, and the carrier phase at the payload's first sample swept over a
full cycle in 200 steps. A burst is locked when every phase error from dump
32 on lies within a quarter cycle. The table below gives, by gain, the
largest frequency error of the acquisition above the signal's, of 0, 2,000,
4,000, 8,000, 12,000 and 16,000 LSB, at which all 200 phases lock; a dash
marks a setting that does not lock every phase even at the exact frequency.

.. table:: PLL pull-in by kp and ki (model, clean bursts, estimate)

   ==== ================ ==================================================
   kp   ki               Largest error locked from every phase
   ==== ================ ==================================================
   1    2 to 15          \-
   2    3 to 15          16,000 LSB or more
   3    5 to 15          16,000 LSB or more
   4    7 to 15          0 (locks at the exact frequency only)
   5    9 to 15          \-
   6    11 to 15         \-
   7    13 to 15         \-
   8    15               0
   ==== ================ ==================================================

The usable gains are ``kp`` 2 with ``ki`` 3 to 15 and ``kp`` 3 with ``ki``
5 to 15: in them the loop pulls in from every carrier phase. ``kp`` 1 is too
strong for the two-interval delay and slips, and ``kp`` 4 to 8 are too weak
to pull in within 32 intervals. At the reset gains the model locks every
phase with the acquired frequency up to 24,000 LSB above or 20,000 LSB
below the signal's, and with noise of 0.5 rms on each sample component up
to 16,000 LSB above and 8,000 below (of the offsets tried, run record
035). The specification's pull-in at the reset gains is 12,000
LSB either way, and the bench shows it on the RTL at the exact frequency
and 12,000 LSB above, at every 0.005 cycle of carrier phase (``make
pull-in-sim``). The search leaves an error of up to about half its bin step
``B`` (section 4.5), so a ``B`` of up to 24,000 LSB serves the loop. The
search's own loss limits ``B`` sooner: 8,192 LSB from a bin turns the
carrier by half a cycle over the preamble's 1,024 samples, and takes 36%
of its correlation.

.. table:: DLL pole radius by kd and discriminator slope

   ==== ======== ======== ======== ======== ========
   kd   S 0.05   S 0.2    S 0.4    S 0.6    S 0.94
   ==== ======== ======== ======== ======== ========
   3    0.945    0.931    \-       \-       \-
   4    0.975    0.904    0.931    0.935    \-
   5    0.988    0.945    0.904    0.926    0.933
   6    0.994    0.975    0.945    0.903    0.917
   7    0.997    0.988    0.975    0.961    0.932
   8    0.999    0.994    0.988    0.982    0.970
   ==== ======== ======== ======== ======== ========

The DLL is stable at every signal level for ``kd`` from 5 to 15, and for
``kd`` 4 up to a slope of 0.6. Below ``kd`` 4 it holds only for weak
signals.

After the write the valid bit is set, unless a restart of the satellite
arrived between the read of the valid bit and the write, in which case it
stays clear. Unless the dump is the burst's last, the slot gets a tracking
load with ``F_new`` and ``CR_new``. After the last dump the channel and the
satellite become free.

4.9 Record fields
-----------------

An update gives a record when CTRL bit 1 is set or the dump is the burst's
last. Its fields, in the layout of the interface specification, section 4,
are given below.

.. table:: Record fields of a tracked dump

   ============== ===============================================================
   Field          Value
   ============== ===============================================================
   flags          queued, last, fresh, and loop-state bit 188 (``L.RSVD`` bit 0)
                  as written by the update
   dump_index     ``L.DUMPS`` bits 5 to 0
   carrier_phase  ``L.PH``
   doppler        ``sext32(F_new)``
   code_phase     ``L.CP`` bits 39 to 8
   magnitude      CORDIC magnitude
   phase_error    ``e_phi``
   dump_stamp     ``tk_time`` when the dump register loaded (section 4.10)
   write_stamp    ``tk_time`` when the loop-state write was issued
   ============== ===============================================================

4.10 Stamps
-----------

The block keeps its time base two cycles behind the ``tk_time`` port. A
sample presented in cycle ``c`` reaches slot ``s`` of every lane in cycle
``c + 3 + s``, where it is accumulated, so the dump register of an interval
whose last sample was presented in cycle ``c`` loads at the end of cycle
``c + 3 + s``. Its dump stamp is ``tk_time(c + 1 + s)``. The write stamp is
``tk_time(w - 2)``, where ``w`` is the cycle that presents the write to the
loop-state macros. The difference of the two stamps is the number of cycles
from the dump register's load to the write.

5 Memories
==========

Every memory is an IHP SG13G2 macro behind one of two wrappers, listed below.

.. table:: Memories

   ====================== ================================ ================================ ===============
   Instances              Macro                            Contents                         Clocks
   ====================== ================================ ================================ ===============
   u_loop.u_state[0..2]   RM_IHPSG13_1P_64x64_c2_bm_bist   Loop state, 192 bits a satellite clk_core
   u_loop.u_pred[0..1]    RM_IHPSG13_1P_64x64_c2_bm_bist   Prediction, 128 bits a satellite clk_core
   u_capture.u_bank[0..1] RM_IHPSG13_2P_256x32_c2_bm_bist  Preamble, 1,024 samples a bank   clk_core
   u_meas.u_fifo[0..1]    RM_IHPSG13_2P_256x32_c2_bm_bist  Records, 256 entries of 64 bits  A clk_core,
                                                                                            B hclk
   ====================== ================================ ================================ ===============

The wrappers tie the BIST inputs inactive, the bit masks high and A_DLY and
B_DLY high, and hold every memory enable off while ``scan_en`` is 1. Read
data appears 5.0 to 5.6 ns after the clock at the slow corner, so every
output bit goes straight into a flip-flop beside its pin. The flip-flops
that drive memory enables use a synchronous reset, so a reset never moves
them inside the macro's setup and hold window.

The loop-state word is laid out as below. Word 0 of the three macros holds
bits 63 to 0.

.. table:: Loop-state word

   ========= ======= ======================================================
   Field     Bits    Content
   ========= ======= ======================================================
   F         23:0    Carrier frequency from the last update
   R         47:24   Rate
   CR        71:48   Code rate from the last update
   PH        103:72  Carrier phase at the end of the running interval
   CP        143:104 Code phase at the end of the running interval
   EPH       159:144 Phase error of the last update
   DUMPS     167:160 Dumps of the current burst
   ETAU      183:168 Delay error of the last update
   CHAN      187:184 Channel of the current burst
   RSVD      191:188 Reserved, kept through every write-back
   ========= ======= ======================================================

The prediction word is laid out as below. Firmware writes it as PRED_W0 to
PRED_W3.

.. table:: Prediction word

   ========= ======= ======================================================
   Field     Bits    Content
   ========= ======= ======================================================
   EPOCH     47:0    Burst epoch in tk_time cycles
   DOPPLER   71:48   Predicted carrier frequency D
   RATE      95:72   Predicted rate Rp, in the format of R
   DELAY     111:96  Code delay T in samples from the preamble's first sample
   \-        127:112 Unused
   ========= ======= ======================================================

Loop state is never read before it is written: the 64-bit valid vector in
flip-flops is cleared by the core reset and by a restart, and an update of
a satellite that is not valid uses the fresh word of section 4.8.

6 Clocks, resets and modes
==========================

The clocks and modes are given below. SDC clock names equal their port
names in every mode.

.. table:: Clocks

   ========= =========== ================= ================ ===============
   Clock     Function    Setup uncertainty Hold uncertainty Shift mode
   ========= =========== ================= ================ ===============
   clk_core  7.142 ns    0.2 ns            0.05 ns          40 ns
   hclk      10.0 ns     0.3 ns            0.05 ns          40 ns
   ========= =========== ================= ================ ===============

Timing is signed off at the slow corner (1.08 V, 125 C) for setup and at the
slow and fast corners for hold, with 5% on-chip variation. In the ``shift``
mode ``scan_en`` and ``test_mode`` are 1 and eight chains shift at 25 MHz.
No chain crosses a clock domain or ends on the first stage of a
synchronizer, and the ``clk_core`` chains are balanced within 10%.

``rst_core_n`` is asserted asynchronously and released through
``trk_reset_sync``, which ``test_mode`` bypasses. ``hresetn`` is used
directly in the ``hclk`` domain and is timed by recovery and removal against
the north-edge input budget. The crossing logic on both sides is held in
reset while either domain is.

The crossing resets come from ``trk_crossing_reset``, one on each clock
(``u_rst_xcore`` and ``u_rst_xhclk``), both fed by ``rst_core_n`` and
``hresetn`` through one AND gate. It is a shift register without a clear,
so its outputs change only just after an edge of its own clock, and static
timing checks that every flip-flop on one output is cleared before the next
edge (recovery and removal). ``test_mode`` bypasses both outputs to the
gate. Each side of the crossing has two reset nets, given below. Edges are
counted from the first edge of the net's clock after the gate changes, and
each comes one edge later when the first stage goes metastable.

.. table:: Crossing resets

   ================= ======== ==== ==== ==============================================
   Net               Clock    Fall Rise Flip-flops cleared
   ================= ======== ==== ==== ==============================================
   xcore_in_rst_n    clk_core 2    2    u_regs: u_request_sync, request_seen,
                                        request_live, crossing_open. u_meas:
                                        u_read_sync, read_ptr, crossing_open
   xcore_out_rst_n   clk_core 7    3    u_regs: xack_toggle, xack_err, xack_rdata.
                                        u_meas: write_ptr, fifo_wr_rec_gray
   xhclk_in_rst_n    hclk     2    2    u_ahb: u_ack_sync, u_record_sync,
                                        core_ready, available
   xhclk_out_rst_n   hclk     4    3    u_ahb: xreq_toggle, xreq_write, xreq_addr,
                                        xreq_wdata, read_ptr, fifo_rd_ptr_gray
   ================= ======== ==== ==== ==============================================

The ``in`` nets clear what a side receives and compares with it, and the
``out`` nets clear what the other side samples. Every receiving group is
cleared before the other side's sending group changes, so no decoder sees a
crossing half cleared. An ``in`` net falls at most ``3 T`` after the gate,
at its second edge or at the third after a metastable first stage. An
``out`` net at edge ``L`` falls at least ``(L - 1) T`` after the gate. The
order therefore holds when ``6 T_core > 3 T_hclk`` and ``3 T_hclk >
3 T_core``. With ``T_hclk`` at 10 ns, the margins are given below.

.. table:: Crossing reset order

   ============ ================= ===================== =====================
   Grade        ``T_core``        ``6 T_core - 30 ns``  ``30 ns - 3 T_core``
   ============ ================= ===================== =====================
   140 MHz      7.142 ns          12.85 ns              8.57 ns
   160 MHz      6.25 ns           7.5 ns                11.25 ns
   ============ ================= ===================== =====================

The ``clk_core`` sending net falls at edge 7 rather than 6 to keep a margin
above one ``clk_core`` period in both grades. The order holds for any
``clk_core`` period above 5 ns. The gate must stay low until both ``out``
nets have fallen, at most ``8 T_core`` (57.1 ns) and ``5 T_hclk`` (50 ns)
after it falls, which the 80 ns minimum length covers.

Between the two falls of one side, its sending flip-flops still run, but
the receiving group gates their local users. ``core_ready`` and
``available`` are clear, so the ``hclk`` side issues no request and pops no
entry. ``request_live`` and ``crossing_open`` are clear, so the core side
sends no acknowledge, takes no request and starts no record. A record
already being written goes on moving the write pointer and is lost with the
FIFO, and a record due later is dropped and counted. ``hresetn`` also gates
the loads of the request flip-flops as data, because they are cleared only
at edge 4.

On release every crossing flip-flop starts from zero on both sides, so the
order of the two clocks does not matter. The ready flags (``core_ready``,
which HSTATUS bit 0 shows, and both ``crossing_open``) are cleared with the
``in`` nets and set at edge 3, as the ``out`` nets rise, so a side first
uses the crossing at edge 4, when its sending flip-flops are out of reset.
The ``hclk`` side's first request can therefore leave at its fourth edge
after the gate rises, 30 ns at the earliest. The core side takes it once its
own ``crossing_open`` is set, and a toggle is held as a level, so a later
release on the core side only delays the access.

Clock gates (``trk_clock_gate``, on sg13g2_slgcp_1) stop each lane with no
active slot, the search between jobs and the loop update unit between jobs.
Inside a lane, each slot's state and each slot's dump register sit behind
gates of their own, and so do the NCO load fields and the dump output
register (section 4.7). The core registers, including LOOP_CFG, sit on
ungated clock leaves.

7 Floorplan
===========

The outline is a rectangle 1.5 wide to 1 tall. Its size comes from a
utilization of 52%, counted as standard-cell area plus macro area over core
area at the first placement of the scan-inserted netlist. The nine macros
cover 637,512 um2 (five 784.48 x 64.36 um and four 702.83 x 136.97 um).
About 6,000 scan flip-flops at 64 um2 and 26,000 other cells at 11 um2 add
about 670,000 um2, so the first core is about 1,950 x 1,300 um. The outline
is recomputed from the measured cell area and then fixed at RTL freeze. It
stays fixed through later RTL changes, which may raise the starting
utilization but never lower it below 52%.

Macros keep orientation R0 or MX, so their pins lie on one long edge, which
faces the logic that they serve. They block Metal1 to Metal4, and no
vertical signal layer lies above them, so they are placed in three stacks
against the south and east edges and the centre stays open. The southeast
stack stands 60 um in from the east core edge. That strip holds no cells,
and the wires from the loop update to the far ends of the southeast channels
run round the stack through it. The positions in um from the core's
lower-left corner, the same in both products, are given below.

.. table:: Macro stacks

   ========== ===================== ================================================
   Stack      x                     Macros, orientation, lower-left y
   ========== ===================== ================================================
   Southeast  core width - 844.5    u_state[0] MX 0, u_state[1] R0 174.4,
                                    u_state[2] MX 238.7, u_pred[0] R0 413.1,
                                    u_pred[1] MX 477.4
   Southwest  0                     u_bank[0] MX 0, u_bank[1] MX 247.0
   Northeast  core width - 702.8    u_fifo[1] R0 core height - 383.9,
                                    u_fifo[0] R0 core height - 137.0
   ========== ===================== ================================================

Placement follows the data flow. The capture unit lies at the west edge
above the preamble stack, with the search unit north of that stack. The
lanes fill the centre. The loop update unit lies at the mouths of the
southeast channels and inside them, the measurement unit between the
southeast and northeast stacks beside the time pins, and the AHB slave along
the north edge. Channels keep a placement density of at most 60%, and the
loop-state channels keep 10% of their area free for the late change.

7.1 Spare cells
---------------

The base layout carries spare cells, so that the late change (section 9)
can be made by rewiring them without a new base-layer mask. A spare stage
adds them after the first global placement, at places found from the
registers, macros and blockages of that placement, and the scan stitching
and every later stage then treat them as ordinary cells. The types are
those to which the clamp maps when its synthesis is held to them, with the
generic gates that an unknown change needs, the scan flip-flop with reset
of the function and the kit's antenna diode.

.. table:: Spare cell types

   ======== ================== ===============================================
   Type     Cell               Use
   ======== ================== ===============================================
   inv      sg13g2_inv_1       Clamp, polarity of copied registers
   buf      sg13g2_buf_4       Long nets of the change
   nand2    sg13g2_nand2_1     Clamp, decodes, mapped AND gates
   nor2     sg13g2_nor2_1      Clamp, decodes, mapped OR gates
   aoi21    sg13g2_a21oi_1     Clamp, load multiplexers
   oai21    sg13g2_o21ai_1     Clamp, load multiplexers
   mux2     sg13g2_mux2_1      Changes not yet known
   xor2     sg13g2_xor2_1      Changes not yet known
   xnor2    sg13g2_xnor2_1     Changes not yet known
   flop     sg13g2_sdfrbpq_1   New registers
   diode    sg13g2_antennanp   Antenna cures on changed nets
   ======== ================== ===============================================

The clamp held to these types maps to 128 cells (inv 34, nand2 17, nor2 42,
aoi21 18, oai21 16, buf 1). With the write-data, flag and LOOP_CFG read-back
logic, mapped by table to the same types, the change comes to 194 cells:
inv 57, nand2 33, nor2 49, aoi21 27, oai21 20, buf 1 and seven flip-flops.
Spare buffers on nets longer than 400 um come on top.

Clusters stand where the change lands and hold at least 1.5 times the part
of the change that binds there, within a reach of 200 um of wire. The reach
follows from the grid below. At the slow corner 200 um of Metal2 and Metal3
adds 0.2 ns to an inv_1 and 0.45 ns to an o21ai_1, which the paths of the
change other than the rate path can spend. The rate cluster stands in the blocked middle rows of the
``u_state[0]``/``u_state[1]`` channel, the free area that this section keeps
for the change, beside ``rate_sum`` and ``rate_new``, and the clamp binds
there whole.

.. table:: Clusters beside the change

   ========= ======================================= ======================= ==========================================
   Cluster   Place                                   Flip-flops on           Cells
   ========= ======================================= ======================= ==========================================
   rate      Reserved rows of the loop-state         Loop update, gated      inv 60, nor2 64, nand2 34, aoi21 32,
             channel, at the mean of ``rate_sum``                            oai21 30, buf 30, mux2 2, xor2 2, xnor2 2,
             and ``rate_new``                                                diode 6, flop 2
   loop      Beside the rate cluster                 Loop update, ungated    inv 2, buf 2, flop 5
   state     ``u_loop.state_din[188]``, the write    (no flip-flop)          inv 8, nor2 6, nand2 6, aoi21 6, oai21 6,
             data of the loop-state macros                                   buf 2, mux2 2, diode 2
   cfg       ``u_regs.cfg_kd[1]``, LOOP_CFG          Register unit           inv 30, nor2 12, nand2 15, aoi21 12,
                                                                             oai21 8, buf 6, mux2 2, diode 2, flop 5
   job       ``u_loop.job_ki[2]``, in the open rows  Loop update, ungated    inv 4, nor2 4, nand2 4, aoi21 4, oai21 4,
             of its channel                                                  buf 2, mux2 2, diode 2, flop 5
   channel   Blocked middle rows at the mouth of     Nearest flip-flop's     inv 4, nor2 4, nand2 4, aoi21 3, oai21 3,
             each loop-state channel (two groups)    (no flip-flop)          buf 4, diode 2
   ========= ======================================= ======================= ==========================================

A grid of generic groups covers the rest of the standard-cell area for
changes not yet known. Its pitch of 200 um puts a group within 200 um of
wire, across and up, of any place between groups. A point on a macro, its
halo, a channel or a blockage moves to the nearest free place, and is
dropped when that lies over half a pitch away or within half a pitch of
another group. The layout keeps at least 46 groups, each with inv 2,
nand2 2, nor2 2, buf 1, aoi21 1, oai21 1, mux2 1, xor2 1 and one flip-flop.
The flip-flop joins the free-running clock (``clk_core`` or ``hclk``) of the
nearest scanned flip-flop on such a clock, so that the tree builder gives it
a leaf of the free-running tree, and that clock's synchronized reset, from
the nearest branch of the reset tree. A grid flip-flop on a gated tree, far
from the tree's other sinks, would make the tree builder balance the whole
gated tree against it. A reset synchronizer's own flip-flops take the reset
port, which no spare may take.

.. table:: Synchronized reset of each clock for the grid flip-flops

   ============ ====================== ==================================
   Clock        Synchronizer           Reset
   ============ ====================== ==================================
   ``clk_core`` ``u_rst_core``         ``rst_core_n`` synchronized
   ``hclk``     ``u_rst_xhclk``        ``hresetn`` and ``rst_core_n``
                                       synchronized
   ============ ====================== ==================================

Every spare input and the D pin of every spare flip-flop is tied low
through a tie cell of its own group, with at most eight loads a tie (the
library's fanout limit). Outputs are open. Spare logic and ties are
``dont_touch``, and after detailed placement they are fixed in place.
Spare flip-flops stay free for the tree builder: each joins the clock and
reset nets of the register named for its cluster (for the grid, the
clock and reset given above), has ``SCE`` on ``scan_en``, and is stitched
into the eight scan chains like any other scan flip-flop. The tie nets, the
spare flip-flops' chain links and the rate sum, which the change rewires in
place, are routed below Metal4 (the rate sum below Metal5).

The spares and their ties come to 1,287 cells, 2.9% of the placed cells of
the delivered base (run 024), within the limit of 3% of the placed cells of
the delivered layout. Their clock pins add about 0.4 mW at the typical
corner. The floorplan check holds the plan: cells by type and group, the
number of grid groups, ties and their loads, open outputs, ``dont_touch``,
flip-flops on chains and on their domain's clock, grid flip-flops on a
free-running tree with their clock's synchronized reset, no spare on a
macro, halo or blockage, and the 3% limit. The limit is taken on the final
layout (``make check-floorplan-final``, part of ``make signoff``). At
placement, before the tree and hold repair add some 2,000 to 4,000 cells,
the share is only reported.

7.2 Tie cells
-------------

The nine macros have 2,036 inputs held constant: the BIST inputs, the bit
masks, the delay selects and the unused write side of the two-port macros.
Synthesis drives them from one tie cell of each level through trees of
buffers and inverters, and repair would give each pin a tie of its own.
Detailed placement therefore builds these nets itself, before repair. For
each macro and level the pins are taken in order along the pin edge and cut
into groups of at most N pins spanning at most L of the edge. Each group
gets one tie (``sg13g2_tielo`` or ``sg13g2_tiehi``) at its middle, in the
first free row on the logic side of the edge. That side is found from the
placed orientation, so the ties of a mirrored macro stand above its north
edge. The tie nets are ``dont_touch`` and the ties are fixed, so that repair
and legalization keep the groups whole. The limits are derived below.

.. table:: Limits of the SRAM tie groups

   ================== ====== =================================================
   Limit              Value  Derivation
   ================== ====== =================================================
   N, pins on a tie   8      The kit's Liberty default fanout limit, which
                             sign-off holds on every net. Eight SRAM inputs
                             load a tie far below its 0.3 pF limit.
   L, span of a group 180 um The smallest SRAM input gate (0.20 um2) at the
                             kit's cumulative antenna ratio of 200 allows
                             40.2 um2 of metal. The pin's own metal inside the
                             macro takes up to 4.2 um2, which leaves 36 um2,
                             or 180 um of 0.20 um wire.
   R, reach of a tie  110 um L / 2 = 90 um along the edge, up to five tie
                             widths (9.6 um) off the group's middle, and
                             9.7 um to the centre of the first row outside
                             the 4 um halo, rounded up to 110 um.
   ================== ====== =================================================

A group thus holds at most about L of wire along the edge, and a pin's route
to its tie is at most R, both within the 180 um that one gate allows before
the tie's diffusion joins the net. With these limits the 2,036 pins share
267 ties, where release 1.3 had one tie a pin (runs 019 and 022b), and the
worst tie net carries 8 loads and 0.077 pF (run 022b). The floorplan check
forms the expected groups from the pin positions with the same N and L, and
holds every tie to one macro, one edge, its level, the logic side and the
reach R.

7.3 Net repair
--------------

Net repair at detailed placement keeps 20% of each slew and capacitance
limit in hand for the wire that routing adds to the placement's estimate. It
sets no wire-length limit, because such a limit only cuts nets that already
meet every limit. The fanout limit of 8 places most of its buffers. The
reset and scan-enable trees hold about 1,700 each, near the least number
that the limit allows plus 20% (run record 023).

Timing-driven global placement repairs the netlist during its passes and
keeps only the repairs made at an overflow of 0.2 or less. The repairs of
its first pass, at an overflow of 0.29, cut each lane's turn-step decodes
(245 to 272 loads each) into buffer trees while the cells were still far
from their places. In release 1.3 (run 019) lanes 0 and 1 then formed in two
parts each, 716 and 656 um apart, and their gated slot trees reached both
parts with 2,078 buffers. With the late pass's repairs alone, made near an
overflow of 0.18, every lane forms in one piece and the slot trees hold
1,015 buffers (run 023b). Keeping no repair of the placement overflowed the
mouths of the loop-state channels (815 tracks of global route overflow
against 181, run 023a).

8 Clock tree and power grid
===========================

``clk_core`` enters at the northwest corner, while most flip-flops and every
macro lie to the east and south. A hand-placed trunk on Metal4 and Metal5,
with twice the default width and spacing, carries it to a tap near the
centroid of its sinks, and the tree builder takes it from there. Insertion
delay is at most 2.7 ns and skew at most 0.6 ns at every corner. Skew is
the latest minus the earliest propagated arrival over every ``clk_core``
sink, macro clock pins included, without derates or uncertainty.

The grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps, which are the block's supply pins. The Metal5 straps cross every
macro and connect to its Metal4 supply pins. TopMetal2 belongs to the chip
and carries nothing. Static IR drop is at most 3% on VDD and on VSS.

8.1 Hold repair
---------------

Hold is repaired after the trees are built, on placement estimates, and
again on the extracted wires of the routed layout. Each repair aims above
zero slack by a margin, because the estimates differ from sign-off's
extraction. Both repairs take function-mode paths first, with the scan
data pins held out, and then the chain hops with a margin of their own,
padding only the hops below it. The function-mode repair also pads ends
that meet its margin narrowly, which keeps the SRAM inputs' slack at
sign-off. The ECO stage repairs in the same order. The margins are derived
from the release 1.3 layout (run 019) as follows.

.. table:: Hold margins

   ============ ================= ======= ===============================================
   Class        Endpoints         Margin  Derivation
   ============ ================= ======= ===============================================
   Function     Register and      0.10 ns SRAM inputs missed hold by up to 0.04 ns at
   mode         SRAM inputs               sign-off when the routed repair aimed 0.02 ns
                                          above zero.
   Chain hops   Scan data (SCD)   0.07 ns Of the 8,517 hops that took no hold cell, those
                                          under 0.25 ns at the tree stage lost at most
                                          0.067 ns of fast-corner slack by the routed
                                          layout, and those under 0.30 ns on the routed
                                          extraction lost at most 0.053 ns more at
                                          sign-off.
   ============ ================= ======= ===============================================

The chains are stitched by location before the trees exist, so a hop's two
flip-flops often sit on different trees. Such a hop loses the common-path
credit of the clock and carries the skew between the trees, while a hop
within one leaf keeps both. Before hold repair, no hop missed hold at any
corner, except the first hop of chain 3 (``scan_in[3]``, -0.034 ns at the
fast corner), whose input is timed against the mean clock arrival. The
1,732 hold cells that run 019 placed on chain hops therefore served the
margin alone (506 at the tree stage and 1,226 in the routed repair), and
nearly all of them stand on hops between trees, as the table below shows.
Slacks are those of the tree before hold repair, at the fast corner.

.. table:: Chain hops of run 019 by the clock trees of their flip-flops

   ==================== ===== ========== ============== ===================
   Hop                  Hops  Hold cells Least slack    Capture less launch
   ==================== ===== ========== ============== ===================
   Within one leaf      1,871 0          0.169 ns       at most -0.042 ns
   Leaves of one tree   2,451 16         0.093 ns       at most 0.018 ns
   Between trees        5,653 1,715      0.021 ns       at most 0.059 ns
   From ``scan_in``     8     1          -0.034 ns
   ==================== ===== ========== ============== ===================

Between-tree hops are 5,140 between two gated trees and 513 between a gated
tree and the free-running one. No hop crosses ``clk_core`` and ``hclk``.
Ordering each chain by tree within windows of 80 um would cut the
between-tree hops to about 1,900 for about 91 mm more chain wire (37%),
an estimate on the placed positions of run 019. Since no hop misses hold,
the chains keep their location order and no lock-up latch is needed. The
hops keep their own margin.

The SRAM inputs need hold cells for the macros' own hold time. The
required time (Liberty hold, uncertainty and clock credit together) reaches
0.42 ns at the fast corner and 1.01 ns at the slow corner on ``A_DIN``, and
0.35 and 0.80 ns on the addresses. The macro clock already arrives 0.14 to
0.22 ns (fast) and 0.37 to 0.57 ns (slow) before the launching flip-flops'.
Before repair, 232 of the 448 data inputs missed hold at the fast corner
(worst -0.224 ns) and 230 at the slow corner (worst -0.534 ns), so the
hold time binds, not the margin. Clocking the macros a further 0.55 ns
early would take the ``clk_core`` skew, macro clock pins included, from
0.370 ns beyond its limit of 0.6 ns, so the SRAM inputs keep their hold
cells.

9 Late change
=============

After netlist freeze the loop update gains a Doppler-rate clamp. ``R_new``
is limited to plus or minus ``2^(k+16)`` in its stored format, with ``k``
in LOOP_CFG bits 14 to 12, and loop-state bit 188
becomes a sticky clamp flag, set to its stored value OR a clamp in this
update. The reset value of ``k`` is 7, the widest clamp. The base revision
prepares for it: LOOP_CFG sits on an ungated leaf with those bits reserved,
bit 188 is read, kept, written back and carried in record flag 4, the rate
write-back path keeps at least 1.5 ns of setup slack at the slow corner,
the loop-state channels keep free area, and the spare cells of section 7.1
stand beside the change. The change adds or moves at most 300 cells and
keeps the SRAMs, the grid and the clock tree as they are.

A metal-only change binds each cell of the mapped change to the nearest
free spare of its type, within the reach of section 7.1, and each new
register to a spare flip-flop on the same clock root as the register that
it copies. It adds, removes, moves and resizes no cell, and routes the
changed nets with every other wire held. Its target is that only Metal1 to
Metal3 and Via1 to Via3 change. The delivered ECO revision is made by the
all-layer method instead (late change document, section 4), for the
reasons given there.


10 Sixteen-channel derivative
=============================

The sixteen-channel derivative is the same RTL built with ``LANES`` = 4. Its
design description defines ``TRK_LANES`` = 4 for the RTL and the testbench,
and its level ``trk16`` is signed off in the configurations ``trk16`` and
``trk16-eco`` against limits of its own. These are the block's targets,
except that at least 16 bursts must be tracked at once, the die may cover
3,450,000 um2, and power and placed cells are recorded without a limit.
Sections 1 to 9 hold for the derivative except where this section differs.
Ports, clocks, resets, modes, memories and the register map are those of the
block. The interface specification, section 7, states what differs at the
ports and registers.

10.1 Lanes and throughput
-------------------------

With four lanes every 4-bit channel field uses all sixteen values 0 to 15,
and sixteen bursts are tracked at once. The rules of sections 3.2 and 3.3
then give the figures below, beside the block's.

.. table:: Lane count and loop update load

   ===================================== =========== ===========
   Figure                                Block       Derivative
   ===================================== =========== ===========
   Lanes (LANES)                         3           4
   Channels, values of a channel field   12, 0 to 11 16, 0 to 15
   Bursts tracked at once                12          16
   Longest queue ahead of a dump         313 cycles  425 cycles
   Last write after C dumps of one cycle 336 cycles  448 cycles
   Loop update without contention        28 cycles   28 cycles
   ===================================== =========== ===========

The longest queue ahead of a dump is 15 dumps of 28 cycles plus one
acquisition of 5 cycles, and sixteen dumps of one cycle are all written
within 16 x 28 = 448 cycles. Both lie within the shortest dump interval of
256 samples (1,024 cycles), so every NCO load reaches its slot within the
interval after its dump, about 600 cycles ahead (section 4.7). The 28-cycle
bound holds for updates without contention, and the record's queued flag
marks the others (interface specification, section 6.7).

10.2 Outline
------------

The outline follows the rule of section 7: a die 1.5 wide to 1 tall with 25
um margins around a core at a starting utilization of 52%. It is derived
from the derivative's own first placement, the sizing run (run record 026).
The scan-inserted standard cells, with flip-flops counted as their scan
twins, cover 1,031,260 um2 at the floorplan, against 859,632 um2 for the
three-lane netlist at the same stage, so a lane adds 171,628 um2 of cell
area. The spare cells and ties on the sizing run's provisional outline cover
16,792 um2. The derivation is given below.

.. table:: Outline of the derivative

   ============================================ ======================================
   Item                                         Value
   ============================================ ======================================
   Standard cells, scan twins, at the floorplan 1,031,260 um2
   Spare cells and ties, provisional outline    16,792 um2 (1,467 cells)
   Macros                                       637,512 um2
   Core area at 52%                             3,241,469 um2
   Core                                         2,221.44 x 1,459.08 um
                                                (4,628 sites by 386 rows)
   Margins                                      25.44 um (53 sites), 26.46 um (7 rows)
   Die                                          2,272.32 x 1,512.00 um
   Die area                                     3,435,748 um2
   ============================================ ======================================

The core area is (1,031,260 + 16,792 + 637,512) / 0.52 = 3,241,469 um2. The
margins are rounded up to the site (0.48 um) and row (3.78 um) grid. A die
1.5 wide to 1 tall around that core has a core 386.4 rows high, taken as 386
rows, and the width is the whole number of sites nearest to the area, so the
die is 1.503 wide to 1 tall. It lies within the limit of 3,450,000 um2 and
2.6% above the estimate of about 3.35 mm2, because a lane adds more than the
150,000 um2 first assumed. On the fixed outline the block's spare rules
gave 63 grid groups, 1,542 spare cells and ties of 17,745 um2, and a
starting utilization of 52.03% (run 026b). The derivative's own grid rule
(section 10.6) drops two of those groups. The outline is fixed before
closure, and the floorplan check holds it by the block's rule.

10.3 Floorplan
--------------

The three macro stacks keep the block's members, orientations, 110 um
channels and the southeast stack's 60 um setback from the east core edge,
and the floorplan places them by query from the new core. Their positions in
the sizing run, absolute on the die, are given below.

.. table:: Macro positions of the derivative

   ========= ========== =========== ================== ==================
   Stack     Macro      Orientation x (um)             y (um)
   ========= ========== =========== ================== ==================
   Southwest u_bank[0]  MX          25.4 to 728.3      26.5 to 163.4
             u_bank[1]  MX          25.4 to 728.3      273.4 to 410.4
   Southeast u_state[0] MX          1,402.4 to 2,186.9 26.5 to 90.8
             u_state[1] R0          1,402.4 to 2,186.9 200.8 to 265.2
             u_state[2] MX          1,402.4 to 2,186.9 265.2 to 329.5
             u_pred[0]  R0          1,402.4 to 2,186.9 439.5 to 503.9
             u_pred[1]  MX          1,402.4 to 2,186.9 503.9 to 568.3
   Northeast u_fifo[1]  R0          1,544.0 to 2,246.9 1,101.6 to 1,238.6
             u_fifo[0]  R0          1,544.0 to 2,246.9 1,348.6 to 1,485.5
   ========= ========== =========== ================== ==================

Against the block, the southeast and northeast stacks move 180 um east, and
the northeast stack also 117.2 um north. The southwest stack keeps its
place. The four lanes fill the centre between the search region (west, above
the southwest stack) and the southeast stack, each in one piece. The loop
update unit lies at the mouths of the southeast channels, and each lane
keeps its NCO-load and dump connections to it short. The 16-bit stamp field
of each lane's dump registers (``stamp_lo`` of the four slot dumps and of
the dump register, 80 registers a lane) is placed apart from its lane,
between the time base ``u_meas.time_now`` that loads it and the loop
update's record path that reads it, since no path of the field starts or
ends in the lane. The block places its stamp fields the same way. The pins stand on the
same edges as in the block, in spans found from the stacks in the same way.

The sample bus is registered at the west edge and re-registered in each
lane, by the registers listed below.

.. table:: Sample bus registers

   ========= ================================================= =============================
   Stage     Registers                                         Place
   ========= ================================================= =============================
   Port      ``u_capture.edge_valid``, ``edge_i``, ``edge_q``  West edge, beside the pins
   Broadcast ``u_capture.smp_bus`` (valid, I, Q, 24-bit index) West, beside the capture unit
   Lane      ``u_lane[n].u_lane.sample_i``, ``sample_q``,      In each lane
             ``sample_index``
   ========= ================================================= =============================

Each lane's sample register (32 flip-flops on the ungated clock) loads when
``smp_bus.valid`` is 1. That strobe itself is not re-registered in the lane.
It drives the sample register's enable and the lane's turn control directly,
so it runs from the capture unit to all four lanes within one cycle.

10.4 Clock tree
---------------

The clock plan is that of section 8 with the same settings. ``clk_core``
enters at the northwest corner, and a trunk of ``sg13g2_buf_16`` cells, one
at least every 600 um, carries it to a tap near the centroid of its sinks.
The farthest sink is the clock pin of ``u_state[0]`` (x 1,789 um, y 91 um on
the die). Its Manhattan reach from the entry (x 60 um, north edge) is 3,151
um, against 2,853 um in the block, so the larger core adds 297 um, where the
plan allowed 150 um. The trunk grows by about half of that, since its tap
follows the sinks' centroid, and at about 1,520 um it keeps three segments
of less than 600 um. The other half lies below the tap, where the tree's
smaller buffers drive it at about 0.7 ns a mm, the rate of a net buffered
with ``sg13g2_buf_4`` every 400 um on Metal3 and Metal4 at the slow corner
(about 0.28 ns a stage, from the kit's Liberty and the layers' resistance
and capacitance, with the capacitance 12% higher). The insertion delay is
estimated below from the block's measured figures and these rates.

.. table:: clk_core insertion estimate of the derivative

   =============================== =========================== ===============
   Item                            Value                       Source
   =============================== =========================== ===============
   Block insertion, skew, slow     2.007 ns, 0.391 ns          Run 025
   Block trunk, port to tap        1,372 um, three segments    Run 024c layout
                                   of about 457 um
   Trunk delay, port to tap output 0.508 ns, 0.37 ns a mm      Run 024c, slow,
                                                               without derates
   Added reach to ``u_state[0]``   3,151 - 2,853 = 297 um      Outline
   Added trunk                     about 150 um, 0.06 ns       Estimate
   Added wire below the tap        about 150 um, 0.10 ns       Estimate
   Added delay                     about 0.16 ns               Estimate
   Insertion, slow                 about 2.17 ns (at most 2.7) Estimate
   Skew, slow                      about 0.55 ns (at most 0.6) Estimate
   =============================== =========================== ===============

A whole further tree level, about 0.2 ns at the slow corner (run 024c),
would give an insertion of about 2.37 ns. The skew estimate assumes that the
added delay falls on the latest sink alone, which leaves 0.05 ns of the
limit. Both figures are estimates. The clock check is therefore also run on
the layout of the derivative's clock-tree stage, before routing, so that a
skew near the limit is seen before the layout is routed. Run record 028 will
give that check's figures. The routed layouts of the derivative's release
run give the figures that count (``make check-clock``).

10.5 Power grid
---------------

The grid is that of section 8 with the same settings: Metal1 rails,
TopMetal1 vertical straps 3.2 um wide with one strap of each net every 75.6
um, and Metal5 straps across the macros. The core holds 30 straps of each
net (the block 27 of ``VDD`` and 28 of ``VSS``), each 1,512 um long against
1,394.82 um, counted in the sizing run's grid. The chip feeds the straps
where its TopMetal2 straps cross them (integration notes, section 3), and
the same strap rule puts ten chip straps of each net over the die. The
sign-off supply sources of the derivative are written by the block's script
from the TopMetal1 straps drawn in its placed layout, and keep only points
that lie on a drawn strap. None of the derivative's straps is cut, so each
net has 30 x 10 = 300 feed points. The block has 243 on ``VDD`` and 244 on
``VSS``, because its 28th ``VSS`` strap, near the east core edge, is drawn
only in part (integration notes, section 3).

The block's static IR drop is 0.06% (run 025). The derivative draws about
1.20 times the block's current, taken as the ratio of standard-cell area at
the floorplan (1,031,260 against 859,632 um2), spread over 30 straps instead
of 27, each 1.084 times as long. Scaling the drop along a strap by its
current and length gives 0.06% x 1.20 x 27 / 30 x 1.084 = 0.07%, an estimate
against the limit of 3% on each rail. The current for each um of strap stays
that of the block (1.20 x 27 / 30 / 1.084 = 1.00), so the drop between the
chip's feeds does not change either. The derivative's release run measures
the drop.

Sign-off measured 0.06% on ``VDD`` and 0.13% on ``VSS`` (run 029), so the
estimate held for ``VDD`` and missed on ``VSS``. It scaled the block's
figure as if the drop were spread along the straps, while the IR check
reports the drop at the worst single node, and that drop is local. The mean
drop over all cell pins did follow the estimate (0.16 mV in the derivative
against 0.17 mV in the block), but most of a node's drop falls in the via
stack that feeds its Metal1 rail and along that rail (section 11.7), and the
straps take about 0.02 mV. The derivative's worst ``VSS`` node lies on the
rail at y 1,349.46 um on the die, which ends at the west halo of
``u_fifo[0]`` 59 um past its last via stack (x 1,480.7 um). Five clock
buffers (three ``hclk`` leaves, an ``hclk`` branch buffer and a ``clk_core``
buffer, 65 uA together) stand in the two rows that share that rail. The
stack carries 42 uA, which takes 0.48 mV, and the check's mesh passes the
buffers' current through one short link at x 1,486.1 um, across which
0.93 mV falls, so the node reads 1.516 mV. The block's worst node (``VDD``,
0.694 mV) also lies beside clock buffers, behind a stack that carries
57 uA (0.64 mV). Section 11.7 gives the method that replaces this estimate.

10.6 Spare cells and ties
-------------------------

The spare plan is that of section 7.1 over the whole die, with the same
types, clusters, grid pitch, ties and rules, and one rule more for the grid.
A grid point whose nearest free place lies within half a pitch (100 um) of a
cluster or a loop-state channel group is dropped as well, since that group
already serves it. The distance is taken across and up, as the reach of
section 7.1 is. Only the derivative turns this rule on, so the block's grid
is unchanged. The loop-state channel groups take a window 48 um wide instead
of 40 um, because their 30 cells fill about 46 um of each of their two rows,
and with 40 um the legalizer moved one of them out of the channel. The plans
of both products are given below, from run 025 for the block and from the
derivative's layout of release 1.7 (run record 034), where the rate
cluster, drawn with the rate registers by the derivative's rate target,
serves a third grid point.

.. table:: Spare cells of both products

   ================================= ============== =====================
   Item                              Block          Derivative
   ================================= ============== =====================
   Clusters                          5              5
   Loop-state channel groups, window 2, 40 um       2, 48 um
   Grid groups at a 200 um pitch     46             60
   Grid groups dropped beside        \-             3
   clusters
   Spare cells                       1,034          1,202
   Spare ties                        253            295
   Spare cells and ties              1,287          1,497
   Placed cells at placement         41,418 (3.11%) 48,391 (3.12%)
   Placed cells, delivered           44,161 (2.91%) about 51,600 (2.93%),
                                                    an estimate
   ================================= ============== =====================

The 3% limit is taken on the delivered layout, whose cell count grows by
repair and the clock tree. The block grew 6.6% (2,743 cells) from placement
to its delivered layout. The same growth would give the derivative about
51,600 placed cells and a share of 2.93%, and the same number of cells would
give 51,134 and 2.96%, so the share is expected near 2.9%, an estimate. The
limit holds if the delivered layout has at least 50,400 placed cells, 2,009
more than at placement. The delivered figure comes from the derivative's
release run. By the kit's cell sizes the two grid groups fewer hold 381 um2
of cells and ties, so the starting utilization falls from 52.03% to 52.02%,
still above the 52% of section 7. The floorplan check holds the derivative's
grid to at least the 60 groups of this plan. The SRAM ties follow section 7.2, with 267 ties on the same 2,036 pins
(run record 026).

10.7 Scan chains
----------------

The derivative keeps eight chains, seven of ``clk_core`` and one of
``hclk``, stitched by location over the larger die. Their lengths in the
sizing run are given below. The ``clk_core`` chains differ by one flip-flop.

.. table:: Scan chains of the derivative

   ===== ======== ===============
   Chain Clock    Scan flip-flops
   ===== ======== ===============
   0     clk_core 1,703
   1     clk_core 1,703
   2     clk_core 1,704
   3     clk_core 1,703
   4     clk_core 1,704
   5     clk_core 1,703
   6     clk_core 1,704
   7     hclk     204
   ===== ======== ===============

10.8 Late change
----------------

The ECO revision of the derivative carries the same change on the four-lane
base (section 9), made by the same patch and stage. The rate path keeps at
least 1.5 ns of setup slack into and out of ``u_loop.rate_new`` at the slow
corner, and the change adds or moves at most 300 cells, in both products.
The derivative's figures for both come from its release run.
11 160 MHz speed grade
======================

The 160 MHz grade is the twelve-channel block built for a 40 MS/s
decimator, with ``clk_core`` at 160 MHz (6.25 ns). It is the block's RTL
with ``LANES`` = 3, built by ``make LEVEL=trk160`` and signed off in the
configurations ``trk160`` and ``trk160-eco`` against limits of its own.
These are the block's targets at the 6.25 ns period, with every port delay
in nanoseconds as the block's, the insertion and skew caps of 2.7 and
0.6 ns, and at most 58.3 mW on the workload, which is the block's 51.0 mW
at the same energy per cycle. ``hclk`` stays at 100 MHz and scan shift at
25 MHz. The grade keeps the block's outline, pins, macro stacks and grid
(core 2,041.44 x 1,341.90 um, die 2,918,410 um2), so that it takes the
block's place in the SoC. Sections 1 to 9 hold for the grade except where
this section differs.

The grade's function-mode constraints are written from the block's by
``scripts/grade_sdc.py``, which changes the period, the scan port budget (a
quarter of the period) and the crossing bound (the shorter of the two
periods) and nothing else. Derates and uncertainties are the block's: 5%
on cells and nets, 0.2 ns of setup uncertainty on ``clk_core``, 0.3 ns on
``hclk`` and 0.05 ns of hold uncertainty. The measured figures below come
from the released block's layout (release 1.5) timed with these constraints
and sign-off's parasitics, one corner to a session (run 030).

11.1 Clock and port budgets
---------------------------

Every port budget keeps its value in nanoseconds, so each ``clk_core`` port
leaves 0.892 ns less inside the block. The budgets are given below as the
period less the budget, before uncertainty and setup.

.. table:: Port budgets at both periods

   ================================ ============== ============== ==============
   Ports                            Budget         Left inside,   Left inside,
                                                   7.142 ns       6.25 ns
   ================================ ============== ============== ==============
   ``smp_i``, ``smp_q``,            2.5 ns in      4.642 ns       3.750 ns
   ``smp_valid``
   ``tk_time``, ``tk_epoch``        3.6 ns in      3.542 ns       2.650 ns
   ``scan_in``, ``scan_out`` 0 to   a quarter of   5.357 ns       4.688 ns
   6, function mode                 the period
   AHB-Lite inputs and outputs      5.0 ns         5.0 ns         5.0 ns
                                                   (``hclk``)     (``hclk``)
   ``scan_in[7]``, ``scan_out[7]``  2.5 ns         7.5 ns         7.5 ns
                                                   (``hclk``)     (``hclk``)
   ``hresetn`` into                 5.0 ns in,     2.142 ns       1.250 ns
   ``u_rst_xcore``                  crossing bound
   ``rst_core_n`` and the           crossing bound 7.142 ns       6.250 ns
   crossings between clocks
   ================================ ============== ============== ==============

The sample bus and the time count are registered at their pins, as in the
block, and no port path fails on the block's layout at 6.25 ns (run 030).

The ``hresetn`` crossing fails there by 0.411 ns at the slow corner, on the
reset pins of ``u_rst_xcore``. Its bound falls from 7.142 to 6.25 ns while
the AHB input budget stays 5.0 ns, which leaves 1.25 ns. That budget counts
from the ``hclk`` arrival at the registers, and the first flip-flop of the
synchronizer needs its recovery time, so only about 0.25 ns of the 1.25 ns
is left for cells. The path of the block's layout is broken down below.

.. table:: hresetn to u_rst_xcore at the slow corner, run 030

   ================================================= ========
   Item                                              Delay
   ================================================= ========
   ``hclk`` arrival at the budget's reference        0.762 ns
   register
   AHB input budget                                  5.000 ns
   Pin and two hold buffers (``sg13g2_buf_1``)       0.207 ns
   Port buffer (``sg13g2_buf_2``, 0.033 pF)          0.177 ns
   Reset AND of ``hresetn`` and ``rst_core_n``       0.277 ns
   (``sg13g2_and2_2``, 0.033 pF), and wire
   Recovery of ``u_rst_xcore.stage1``                0.237 ns
   Total, against the bound of 6.25 ns               6.660 ns
   ================================================= ========

The crossing's synchronizers (``u_rst_xcore`` and ``u_rst_xhclk``) and the
gate that joins the two resets therefore stay in a box at the ``hresetn``
pin, as in the block, and the path from the pin to their reset pins holds
the port buffer and that gate alone. No hold cell stands on it. The hold
cells that the removal checks of the ``hclk`` registers need go on the
branches to those registers. With light loads the kit's Liberty gives the
pin, the port buffer and the gate about 0.31 ns at the slow corner with the
late derate, and a sharp reset edge brings the recovery time to about
0.21 ns. The path then closes only while the ``hclk`` reference arrival
stays below about 0.73 ns (0.762 ns in the block's tree). These are estimates from
Liberty, and this is the tightest budget of the grade.

11.2 SRAM reads
---------------

Every read is captured by a register with no logic before it (section 5).
The read budget at the slow corner is derived below from the kit's Liberty
files of the two macros and of the capture flip-flop
(``sg13g2_sdfrbpq_1``), for a capture register at the pin edge, where a few
um of wire load the data-out pin with about 0.005 pF and the data slew is
about 0.07 ns. The clock slew at the macro is taken as 0.04 to 0.10 ns. The
late derate on the macro clock and the early derate on the capture clock
act only on the parts of the two clock paths that are not shared, about one
leaf stage of 0.2 ns each, which costs about 0.02 ns. Every figure of the
table rests on Liberty alone and is an estimate.

.. table:: Read budget at the slow corner (estimate)

   ============================================ ================== ==================
   Item                                         Single-port 64x64  Two-port 256x32
   ============================================ ================== ==================
   Clock to read data, clock slew 0.04 to       5.185 to 5.239 ns  5.287 to 5.341 ns
   0.10 ns, load 0.005 to 0.02 pF
   Clock to read data at 0.005 pF               5.185 to 5.202 ns  5.287 to 5.305 ns
   The same with the late derate of 1.05        5.444 to 5.462 ns  5.551 to 5.570 ns
   Capture flip-flop setup, data slew 0.07 ns   0.331 to 0.352 ns  0.331 to 0.352 ns
   Setup uncertainty                            0.200 ns           0.200 ns
   Derates on the unshared clock paths          about 0.02 ns      about 0.02 ns
   Wire from the pin (a few um)                 below 0.01 ns      below 0.01 ns
   Slack with balanced clocks                   0.21 to 0.25 ns    0.10 to 0.14 ns
   Slack with a clock lead of 0.10 to 0.20 ns   0.31 to 0.45 ns    0.20 to 0.34 ns
   ============================================ ================== ==================

A capture flip-flop away from its pin costs far more than this slack. The
block keeps the interface flip-flops of two macros facing one channel at the
channel's mouth (section 7), up to about 780 um from the pin. Its worst
read at 6.25 ns (``u_pred[0]`` ``A_DOUT[39]`` to ``u_loop.pred_word[39]``)
starts with the macro clock at 1.697 ns and the capture clock at 1.800 ns,
a lead of 0.10 ns already. The macro takes 5.445 ns, a ``sg13g2_buf_1``
then drives 0.134 pF in 0.684 ns, and the flip-flop's setup at the
resulting 0.85 ns slew is 0.531 ns, against 0.33 to 0.35 ns at a sharp
slew. The reads that fail on that layout are listed below.

.. table:: SRAM reads failing at 6.25 ns, slow corner, run 030

   ======================== ================= =========
   Macro                    Failing endpoints Worst
   ======================== ================= =========
   ``u_loop.u_pred[0]``     48                -0.475 ns
   ``u_loop.u_state[0]``    59                -0.453 ns
   ``u_loop.u_state[1]``    55                -0.416 ns
   ``u_loop.u_state[2]``    31                -0.320 ns
   ``u_loop.u_pred[1]``     1                 -0.203 ns
   ``u_capture.u_bank[0]``  13                -0.147 ns
   Total                    207               TNS -37.06 ns
   ======================== ================= =========

Each macro's read-capture flip-flops are therefore placed in regions
directly in front of groups of eight adjacent data-out pins, in the open
rows beside the pin edge. In the channels the rows beside each macro edge
stay open and the middle rows stay blocked, as in the block. Eight adjacent
pins span 79 um of the single-port macro's edge (``A_DOUT`` at an 11.2 um
pitch) and 124 um of the two-port macro's (``B_DOUT`` at a 17.7 um pitch),
so a region covers about 100 um and 150 um of the pin edge. The write-side
flip-flops (address, write data and enables) stay where the block keeps
them. The capture registers of each macro are listed below.

.. table:: Read-capture registers

   ========================== ========== ============================ ============
   Macro                      Read pins  Capture registers            Clock
   ========================== ========== ============================ ============
   ``u_loop.u_state[0..2]``   ``A_DOUT`` ``u_loop.stored_*``          ``clk_core``
   ``u_loop.u_pred[0..1]``    ``A_DOUT`` ``u_loop.pred_word``         ``clk_core``
   ``u_capture.u_bank[0..1]`` ``B_DOUT`` ``u_capture.read_capture``   ``clk_core``
   ``u_meas.u_fifo[0..1]``    ``B_DOUT`` ``u_meas.fifo_rd_data``      ``hclk``
   ========================== ========== ============================ ============

The FIFO macros are read on ``hclk``, whose 10 ns period leaves about 3.8 ns
of slack on a read (estimate from Liberty), so their reads need no lead.

Balanced clocks leave a two-port read 0.10 to 0.14 ns, little more than the
gap allowed between the layout's estimate and sign-off's parasitics (0.1 ns,
section 11.4). Each macro clock therefore arrives early against its capture
registers, by a lead of 0.10 to 0.20 ns at the slow corner. The clock tree
builds it by taking each macro clock pin one buffer level up the tree, so
that the pin skips its leaf buffer. The lead of a macro is the mean arrival
at its capture registers less the arrival at its clock pin, on the routed
layout without derates. The clock check (``make check-clock``,
``scripts/clock_latency.tcl``) reports it for every macro clock pin whose
read data is captured on ``clk_core`` and holds it to at least 0.10 ns at
the slow corner, where the reads bind. At the fast corner one buffer level
gives about half as much, and a read there keeps over 3 ns of slack.

The macro clock pins are already the earliest ``clk_core`` sinks
(``u_pred[0]`` ``A_CLK`` in the block's layout, run 029), so the lead adds
to the skew, which counts them. The block's skew of 0.391 ns at the slow
corner grows to about 0.49 to 0.59 ns (estimate), within the cap of 0.6 ns,
and that cap is what bounds the lead at 0.20 ns. Insertion delay is set by
the latest register and does not change.

11.3 Macro inputs
-----------------

The lead also moves each macro clock ahead of the write-side flip-flops
that launch into its inputs. Setup at those inputs loses the lead and hold
gains it. The macros' setup and hold times are given below from the kit's
Liberty at the slow and fast corners, for a clock slew of 0.04 to 0.10 ns
and a data slew of 0.03 to 0.20 ns. The ``A_`` and ``B_`` pins of the
two-port macro have the same times. The bit masks, the two-port macros'
``A_REN``, ``B_WEN`` and ``B_DIN`` and the BIST inputs are tied in the
wrappers and are not timed. The bit masks have the times of the data
inputs.

.. table:: Setup and hold at the macro inputs (Liberty)

   ========================== ================ ============== ================ ==============
   Inputs                     Setup, slow      Hold, slow     Setup, fast      Hold, fast
   ========================== ================ ============== ================ ==============
   ``A_DIN``, single-port     -0.83 to -0.66   0.89 to 1.06   -0.26 to -0.11   0.26 to 0.41
   ``A_DIN``, two-port        -0.87 to -0.69   0.87 to 1.04   -0.27 to -0.11   0.24 to 0.40
   ``A_ADDR``, ``B_ADDR``     -0.66 to -0.45   0.70 to 0.91   -0.24 to -0.05   0.20 to 0.40
   ``A_WEN``, ``A_MEN``,      0.38 to 0.59     0.23 to 0.44   0.15 to 0.34     0.04 to 0.24
   ``B_MEN``
   ``A_REN``, ``B_REN``       0.06 to 0.26     0.26 to 0.47   0.03 to 0.21     0.05 to 0.25
   ========================== ================ ============== ================ ==============

All times are in ns. Setup does not bind. With the largest setup time
(0.59 ns, the enables at the slow corner), the uncertainty and a lead of
0.20 ns, an input path may take 5.26 ns from its clock edge to the pin, and
no SRAM input fails at any corner on the block's layout at 6.25 ns, where
the write-side flip-flops stand up to about 780 um from the pins (run 030).

Hold at the data and address inputs binds at the slow corner, where the
macros' hold time reaches 1.06 ns against 0.41 ns at the fast corner. A
launching flip-flop's clock to output (``sg13g2_sdfrbpq_1``, about 0.31 ns
at slow and 0.14 ns at fast) and the macro clock's existing lead over the
launching flip-flops (section 8.1) do not cover it. Before repair the
block's worst data input missed hold by 0.534 ns at the slow corner and
0.224 ns at the fast corner (release 1.3 layout, run record 021). The
grade's lead of 0.10 to 0.20 ns at the slow corner, and about half that at
the fast corner, takes at most that much off, so the worst input still
misses by 0.33 to 0.43 ns at the slow corner before repair. The SRAM input
hold cells are therefore set by the slow corner, as in the block, and the
lead does not remove them. The block carries 880 hold cells at SRAM inputs
(release 1.4, release notes, section 6.2). The grade is expected to need
somewhat fewer, an estimate, and its release run gives the count.

The grade's layout (run record 032) places the flops that drive each
macro's own data and control inputs in the capture regions in front of
their pins, beside the read-capture flops, so that their hold cells drive
a few microns of wire and not the channel; flops that drive several macros,
such as the loop-state address, stay at the channel mouths. The inputs take
data up to 0.73 ns after their clock (the negative setup times above), so a
write flop may be clocked after its macro without setup cost there: the
grade clocks the write flops one buffer below their leaf, which takes part
of the hold off the delay cells. Three such buffers served most of it, but
took the latest sink to 2.821 ns and the skew to 1.061 ns at the slow
corner, over the caps of 2.7 and 0.6 ns.

11.4 Rate write-back margin
---------------------------

The late change puts the rate clamp on the paths into ``u_loop.rate_new``
(section 9). In the block the clamp took 1.761 ns of their setup slack,
2.241 ns in the base and 0.480 ns in the ECO revision (run 029), which is
more than the 1.5 ns that section 9 keeps. Timed at 6.25 ns, the block's
base layout keeps 1.349 ns into ``rate_new`` and 1.498 ns out of it
(run 030), so an ECO revision on it would miss by about 0.41 ns. The
grade's base therefore keeps 1.8 ns of setup slack into ``rate_new`` at the
slow corner, which is the clamp's 1.76 ns and 0.04 ns to spare, and 1.5 ns
out of it, as the block does, since the clamp adds nothing after the
register.

The grade gives those paths a tighter target of their own in synthesis and
placement, because the late change keeps the SRAMs, the grid and the clock
tree and can only add cells on them. A constraint file of the grade's base
alone (``constraints/trk160_rate.sdc``) sets a maximum delay of 4.35 ns on
the paths into the data pins of ``rate_new``, which is the period less
1.8 ns and 0.1 ns for the gap between the layout's estimate and sign-off's
parasitics. Synthesis and the layout stages read it after the function-mode
constraints. Sign-off, the hand-off views and the ECO revision take the
function-mode constraints alone. The rate path check (``make check-rate``)
holds the grade's base to 1.8 ns into ``rate_new`` and 1.5 ns out of it.
The clamp's cost depends on where it is placed. In the derivative it took
2.363 ns (3.237 and 0.874 ns, release notes, section 5.2), and the grade's
ECO stage keeps the block's settings.

11.5 Logic paths
----------------

Every unit keeps its cycle counts. The loop update keeps one CORDIC
micro-rotation a cycle and 28 cycles without contention, which take 175 ns
at 6.25 ns against 200 ns in the block. The logic endpoints that fail on
the block's layout at 6.25 ns are given below by unit, at the slow corner.

.. table:: Logic paths failing at 6.25 ns, slow corner, run 030

   ============== ========= ========= ========= ==================================================
   Unit           Endpoints Worst     TNS       Worst paths
   ============== ========= ========= ========= ==================================================
   ``u_loop``     73        -0.445 ns -16.95 ns ``job_valid`` to ``rate_sum`` through a decode of
                                                11 cells, the write data (-0.433 ns), the CORDIC
                                                registers (-0.34 to -0.39 ns)
   ``u_lane[1]``  241       -0.313 ns -24.25 ns Head register to the slot banks and dump registers
   ``u_search``   11        -0.276 ns -1.42 ns  Window sign to the correlation sums
   ``u_lane[2]``  131       -0.268 ns -12.88 ns As ``u_lane[1]``
   ``u_capture``  5         -0.252 ns -0.79 ns  Head epoch to the start judgement
   ``u_lane[0]``  174       -0.251 ns -13.39 ns As ``u_lane[1]``
   ``u_meas``     1         -0.098 ns -0.10 ns  FIFO write pointer
   Total          636       -0.445 ns -69.79 ns
   ============== ========= ========= ========= ==================================================

The block's layout was synthesized and placed for 7.142 ns, and each of
these paths misses by less than a tenth of its delay. The lanes' slot-state
paths are the same in every lane and hold 546 of the 636 endpoints, at
-0.25 to -0.31 ns. The CORDIC micro-rotation, the step that the
architecture fixes to one cycle, misses by up to 0.39 ns. Synthesis at
6.25 ns met the period by its own estimate with 0.009 ns to spare, with
34,495 cells against the block's 34,003 (run 030). Synthesis and
timing-driven placement at 6.25 ns therefore close these paths, and the RTL
stays as it is. The layouts of run records 031 and 032 close the lanes, the
CORDIC registers and the rate sum, but not the loop-state write data:
with the read-capture and write flops at the pins, the path from
``job_valid`` and the captured words through the write logic to
``state_din`` crosses the southeast channels twice, and its last gates
drive 0.15 to 0.17 pF; it misses by about 0.9 to 1.1 ns at sign-off.
Finding W4 of the design review proposes the RTL change that gives this
hop a second cycle. An RTL change that the grade would need is made once for
every product, keeps every testbench run and the 28-cycle bound, and every
configuration is then rebuilt and signed off again.

11.6 FIFO drain in every-dump mode
----------------------------------

With a record for every dump (CTRL bit 1), each channel that tracks a
burst gives one record in each dump interval of 1,024 cycles, and a record
is read as eight FIFO reads (interface specification, section 7). Twelve
channels need 96 reads in each interval at either clock. A FIFO read may
take four wait states (interface specification, section 3.1), so each read
holds the slave for five ``hclk`` cycles, 480 ``hclk`` cycles an interval.
The interval is shorter at 160 MHz, as shown below.

.. table:: FIFO drain with a record for every dump

   ======================================= ======================== ========================
   Figure                                  Block, 140 MHz           Grade, 160 MHz
   ======================================= ======================== ========================
   Dump interval of 1,024 cycles           7.31 us, 731 ``hclk``    6.40 us, 640 ``hclk``
                                           cycles                   cycles
   FIFO reads in each interval             96                       96
   Slave time of those reads               480 ``hclk`` cycles,     480 ``hclk`` cycles,
                                           65.6%                    75.0%
   ``hclk`` cycles left for other accesses 251                      160
   Dump intervals that the FIFO holds      5 (36.6 us)              5 (32.0 us)
   ======================================= ======================== ========================

11.7 Power and IR drop
----------------------

At the same energy per cycle the workload's power scales with the clock.
The block drew 48.79 mW (base) and 48.85 mW (ECO revision) on the
testbench's workload at the typical corner at 140 MHz (run 029). Scaled by
160/140, the grade would draw about 55.76 and 55.83 mW against its limit of
58.3 mW, an estimate. The scaling takes the ``hclk`` domain and leakage
(0.014 mW) along with the rest, which puts the estimate on the high side,
and it leaves out the cells that synthesis at 6.25 ns adds (34,495 against
34,003, 1.4%).

The IR check reports the static drop at the worst node of each net, and
that drop is local (section 10.5). Each Metal1 rail (0.44 um wide at
0.135 ohm a square, 0.31 ohm a um) is fed at every TopMetal1 strap of its
net through one via stack of 11.3 ohm (four via levels of eight cuts at
20 ohm and three TopVia1 cuts at 4 ohm), which carries the current of the
cells on the rail on both sides of the strap. The drop at a node is the
stack's current times 11.3 ohm plus the drop along the rail from the stack,
and the TopMetal1 straps add about 0.02 mV (integration notes, section 3).
The drop of a product is therefore estimated on a placed layout, rail by
rail. Each rail is solved as a chain with its stacks and the current of
every placed cell at the workload's power (the power check's figure for
each instance), and the largest node drop is kept. A rail that a macro halo
cuts is fed from one side only, and clock buffers, which switch in every
cycle, draw the largest local currents, so the worst nodes of both products
lie beside clock buffers at such rail ends or behind the most loaded
stacks. The method gives the figures below from the layouts and instance
powers of run 029, beside sign-off's.

.. table:: Worst static drop by the rail method and by sign-off

   ===================================== ========= ================ ====================
   Layout                                Power     Rail method,     Sign-off,
                                                   VDD and VSS      VDD and VSS
   ===================================== ========= ================ ====================
   Block, run 029                        48.79 mW  0.75, 0.78 mV    0.694, 0.667 mV
   Derivative, run 029                   55.97 mW  0.89, 1.07 mV    0.711, 1.516 mV
   Grade, the block's layout at 160/140  55.76 mW  0.86, 0.89 mV    \-
   (estimate)                                      (0.074%)
   ===================================== ========= ================ ====================

The method runs 0.06 to 0.2 mV high where the check's mesh follows the
rail, and it runs low at the derivative's buffer cluster, where the check's
mesh adds 0.93 mV at one link (section 10.5). The grade keeps the block's
grid, stacks and rail ends. Its drop is therefore estimated at about 0.07%
on each net, and at most about 0.15% if its tree puts a cluster of clock
buffers at a rail end as the derivative's did (1.516 mV x 160/140). Both
are estimates against the limit of 3% on each rail, and the grade's
release run measures the drop.

11.8 Hand-off views
-------------------

Each revision of the grade is handed off with the block's set of views and
file names (integration notes, section 8): GDS, LEF abstract, Liberty of
the slow, typical and fast corners, final netlist, SPEF of each corner and
SDC of the ``func`` and ``shift`` modes. The Liberty models and the
function-mode SDC are written from the grade's function-mode constraints
at 6.25 ns, without the rate target of section 11.4. The shift-mode SDC is
the block's, and the LEF has the block's outline, pins and supply pins. The
views are built by the commands below.

.. table:: Hand-off views of the grade

   ======== ================================================== ===========================
   Revision Command                                            Folder
   ======== ================================================== ===========================
   Base     ``make LEVEL=trk160 views``                        ``build/trk160/views``
   ECO      ``make LEVEL=trk160 views BUILD=build/trk160-eco`` ``build/trk160-eco/views``
   ======== ================================================== ===========================

``make LEVEL=trk160 check-views`` compares the views with the final DEF of
the same revision (with ``BUILD=build/trk160-eco`` for the ECO revision).
