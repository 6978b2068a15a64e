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
in IHP SG13G2 with nine SRAM macros. ``clk_core`` runs at 140 MHz, four
cycles per sample, and the AHB side runs on ``hclk`` at 100 MHz,
asynchronous to it. Ports, registers, records and resets are specified in
the Jostaberry-TRK interface specification. This document defines the
function bit by bit, so that a reference model built from it gives records
equal to the block's, and derives the main sizes, the floorplan and the
clock plan.

2 Units
=======

The block has six units on ``clk_core`` and one on ``hclk``, listed below
with their instance names.

.. table:: Units

   ============== ==================== ================================================
   Instance       Unit                 Function
   ============== ==================== ================================================
   u_capture      Capture              Sample input, burst queue, start judgement,
                                       preamble ping-pong buffer
   u_search       Window search        Doppler and delay grid over the preamble, peak
   u_lane[0..2]   Correlator lanes     Four channel slots each: carrier and code NCOs,
                                       wipe-off, early, prompt and late accumulators,
                                       one dump register per slot
   u_loop         Loop update          Loop-state and prediction memories, CORDIC,
                                       discriminators, PLL and DLL filters, NCO loads
   u_meas         Measurement          Time input, record formatting, measurement FIFO
   u_regs         Core registers       Configuration and status behind the AHB crossing
   u_ahb          AHB-Lite slave       hclk registers, interrupt, FIFO read side
   ============== ==================== ================================================

The number of lanes is the parameter ``LANES``, set to 3, the lane count
whose placed size lies nearest the planned cell count (run record "First
synthesis and the lane count"). Channel ``c`` is slot ``c mod 4`` of lane
``c div 4``, so three lanes give 12 channels. Channel numbers are four bits
wide in every register and record, and a burst pushed to channel 12 to 15
is refused (interface specification, section 3.2). The RTL can be built
with three or four lanes, not five; this revision is built with three.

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
about 2,560 + 256 N samples. With 12 channels and preambles 4,096 cycles
apart, the 12th burst starts 45,056 cycles (11,264 samples) after the first,
so 12 payloads run at once when each lasts at least 45 intervals. A channel
comes round again after 12 preambles (12,288 samples), so bursts can follow
each other at the full preamble rate without a miss while each payload lasts
at most 38 intervals. Longer payloads need a gap before the channel's next
burst, or the burst is missed because its channel is busy.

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
   CORDIC vectoring, one micro-rotation each        16
   Discriminators and error scaling                 1
   Rate sum, into ``rate_sum``                      1
   Rate register ``rate_new`` loaded                1
   Prediction merge, two 12-bit halves              2
   Frequency sum                                    1
   Write data and NCO load registered, write        2
   Total                                            28
   ================================================ ======

The rate register ``rate_new`` is loaded from ``rate_sum`` alone, and the
sum of ``rate_new`` with the predicted rate is split into two halves, so
that the paths into and out of ``rate_new`` keep at least 1.5 ns of setup
slack at the slow corner for the Doppler-rate clamp (section 9). The clamp
takes no cycle of its own. Dumps whose registers load in the same cycle all carry the
queued flag, including the one served first. An update also waits before
its write while the measurement unit still holds its previous record, which
takes about six cycles, so that wait never occurs when the FIFO drains
normally. A dump interval of 256 samples is 1,024 cycles, and the
longest queue is 11 dumps of 28 cycles plus one acquisition of 5, 313
cycles.
Every load therefore reaches its slot within the interval after the dump
that caused it.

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
bin step ``B`` (SEARCH_CFG bits 15 to 0). It evaluates three Doppler bins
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
   BURSTS    L.BURSTS + 1                           1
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

A slot's state stays in a bank of its own, which loads only in the slot's
cycle of a turn, and only while the slot is active or armed or a load waits
for it. The dump registers load only at a dump boundary. A head register,
loaded in each cycle of a turn with the state of the slot served next,
feeds the datapath, so that its paths start at a register. At rest it holds
slot 0. Each of these registers sits behind its own clock gate, which
``scan_en`` opens during shift.

A tracking load that follows dump ``k`` arrives during interval ``k + 1``
and takes effect at the boundary after it. A lane can hold a load for up to
two turns of its slots before the slot takes it, so a tracking load must
reach the lane at least three samples before the boundary, and an
acquisition at least three samples before its start index. The loop update
keeps both about 700 cycles ahead, since the longest queue is 313
cycles of the 1,024 in an interval (section 3.3). The frequency of interval ``k``
is therefore ``F_acq`` for ``k`` = 0 and 1, and the filter output of update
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
signed). The filters and the prediction merge are, with ``kp``, ``ki`` and
``kd`` from LOOP_CFG and ``Rp`` the prediction's rate::

   R_new  = L.R + ((sext24(e_phi) << 8) >>> ki)
   F_new  = L.F + (sext24(e_phi) >>> kp) + ((R_new + Rp) >>> 8)
   CR_new = L.CR + (sext24(e_tau) >>> kd)

all in 24 bits, with ``R_new + Rp`` wrapped to 24 bits before the shift. The
write-back word is given below.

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
   BURSTS    L.BURSTS
   CHAN      c
   RSVD      L.RSVD
   ========= ========================================

``PH`` and ``CP`` hold the carrier and code phase at the end of the interval
that is running while the update is made, because ``L.F`` and ``L.CR`` are
the words in force during it.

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
   flags          queued, last, fresh, and ``L.RSVD`` bit 0 (loop-state bit 188)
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
   EPH       159:144 Last phase error
   DUMPS     167:160 Dumps of the current burst
   BURSTS    183:168 Bursts of the satellite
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
the north-edge input budget. Each domain sees the other's reset through a
reset synchronizer, and the crossing logic on both sides is held in reset
while either domain is.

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
against the south and east edges and the centre stays open. The first
positions, from the core's lower-left corner, are given below.

.. table:: Macro stacks

   ========== ===================== ================================================
   Stack      x                     Macros, orientation, lower-left y
   ========== ===================== ================================================
   Southeast  core width - 784.5    u_state[0] MX 0, u_state[1] R0 174.4,
                                    u_state[2] MX 238.8, u_pred[0] R0 413.1,
                                    u_pred[1] MX 477.5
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
