.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers, records and resets of Jostaberry-TRK
.. ---------------------------------------------------------------------------

==========================================
Jostaberry-TRK interface specification
==========================================

1 Overview
==========

Jostaberry-TRK (top module ``trk_top``) is built as three products from the
same RTL: the twelve-channel block (level ``trk``, three correlator lanes),
the sixteen-channel derivative (level ``trk16``, four lanes) and the 160 MHz
grade of the block (level ``trk160``, three lanes). All have the ports,
clocks, resets and register map given here, and section 7 states where they
differ. The block is seen by the SoC through four groups of
ports: the sample bus from the decimator, the receiver time count, an
AHB-Lite slave with its interrupt, and the scan port. This document states
what is seen at those ports and in the registers, fully enough to verify the
block from its ports. The signal processing that produces each record field
is defined in the Jostaberry-TRK design specification, section 4.

Throughout, ``clk_core`` runs at 140 MHz (160 MHz in the grade) and
``hclk`` at 100 MHz, and the two clocks are asynchronous. A cycle is a ``clk_core`` cycle unless it is
called an ``hclk`` cycle. ``tk_time(c)`` means the value presented on
``tk_time`` in cycle ``c``.

2 Ports
=======

The ports are listed below by die edge.

.. table:: Top-level ports

   ============== ===== ====== ========== ===========================================
   Port           Dir   Width  Clock      Function
   ============== ===== ====== ========== ===========================================
   clk_core       in    1      \-         Core clock, 140 MHz, northwest corner
   rst_core_n     in    1      async      Core reset, active low
   smp_i          in    4      clk_core   In-phase sample, two's complement
   smp_q          in    4      clk_core   Quadrature sample, two's complement
   smp_valid      in    1      clk_core   Sample strobe, at most one cycle in four
   hclk           in    1      \-         AHB clock, 100 MHz
   hresetn        in    1      hclk       AHB reset, active low
   hsel           in    1      hclk       Slave select
   haddr          in    32     hclk       Address
   htrans         in    2      hclk       Transfer type
   hwrite         in    1      hclk       Write
   hsize          in    3      hclk       Transfer size
   hwdata         in    32     hclk       Write data
   hready         in    1      hclk       Bus ready
   hrdata         out   32     hclk       Read data
   hreadyout      out   1      hclk       Slave ready
   hresp          out   1      hclk       Error response
   irq            out   1      hclk       Record interrupt, active high
   tk_time        in    48     clk_core   Receiver time in clk_core cycles
   tk_epoch       in    1      clk_core   Epoch strobe of the timekeeping block
   scan_en        in    1      \-         Scan shift enable
   test_mode      in    1      \-         Test mode, bypasses the core reset
                                          synchronizer
   scan_in        in    8      \-         Scan chain inputs
   scan_out       out   8      \-         Scan chain outputs
   ============== ===== ====== ========== ===========================================

In functional mode ``scan_en`` and ``test_mode`` are held low and
``scan_out`` carries no information. ``hrdata``, ``hreadyout``, ``hresp``
and ``irq`` come from flip-flops.

2.1 Sample bus
--------------

A sample is presented on ``smp_i`` and ``smp_q`` in a cycle where
``smp_valid`` is high. Samples arrive at most once every four cycles, which
gives 35 MS/s. Any spacing of four cycles or more is allowed, and the
stream may pause for any number of cycles. Each component is a 4-bit two's
complement number from -8 to 7. Samples presented while the core domain is
in reset are ignored.

2.2 Receiver time
-----------------

``tk_time`` counts ``clk_core`` cycles and is expected to advance by one in
every cycle. Every time stamp in a record is a value taken from
``tk_time``. ``tk_epoch`` is a strobe from the timekeeping block. In each
cycle where it is high, the value of ``tk_time`` in that cycle is stored in
``EPOCH_TIME`` and ``EPOCH_COUNT`` is incremented.

3 Register map
==============

Registers are 32 bits wide and word aligned. Only word transfers are
served, and a transfer of any other size answers ERROR and has no effect.
The block decodes
``haddr[11:0]`` and ignores the upper address bits, which the SoC decoder
uses for ``hsel``. Registers at 0x000 to 0x0FF live in the ``hclk`` domain.
Registers at 0x100 to 0x1FF live in the core domain and are reached through
the request and acknowledge crossing (section 5.2).

The access types used below are RO (read only), RW (read and write), WO
(write only, reads return zero with OKAY) and W1C (read, and write one to
clear). Fields not listed read as zero and ignore writes.

.. table:: Register map

   ======= ============= ====== ======= ===============================================
   Offset  Name          Domain Access  Function
   ======= ============= ====== ======= ===============================================
   0x000   ID            hclk   RO      Constant 0x4A54524B
   0x004   HSTATUS       hclk   RO      Core readiness and FIFO level
   0x008   IRQ_CTRL      hclk   RW      Interrupt enable and threshold
   0x010   FIFO_LO       hclk   RO      Low word of the FIFO entry at the head
   0x014   FIFO_HI       hclk   RO      High word of the head entry, then pop
   0x100   CTRL          core   RW      Enable and record mode
   0x104   LOOP_CFG      core   RW      Loop filter gains
   0x108   SEARCH_CFG    core   RW      Doppler bin step and start window
   0x10C   PRED_SAT      core   RW      Satellite of the prediction staging register
   0x110   PRED_W0       core   WO      Prediction bits 31 to 0
   0x114   PRED_W1       core   WO      Prediction bits 63 to 32
   0x118   PRED_W2       core   WO      Prediction bits 95 to 64
   0x11C   PRED_W3       core   WO      Prediction bits 127 to 96, then commit
   0x120   BURST_PUSH    core   WO      Push a burst into the burst queue
   0x124   SAT_RESTART   core   WO      Restart one satellite's loop state
   0x128   STATUS        core   W1C/RO  Sticky flags and queue level
   0x12C   MISSED_COUNT  core   RO      Bursts missed since reset
   0x130   DROP_COUNT    core   RO      Records dropped since reset
   0x134   EPOCH_TIME_LO core   RO      tk_time at the last tk_epoch, bits 31 to 0
   0x138   EPOCH_TIME_HI core   RO      tk_time at the last tk_epoch, bits 47 to 32
   0x13C   EPOCH_COUNT   core   RO      tk_epoch strobes since reset
   0x140   SAT_VALID_LO  core   RO      Loop-state valid bits of satellites 31 to 0
   0x144   SAT_VALID_HI  core   RO      Loop-state valid bits of satellites 63 to 32
   ======= ============= ====== ======= ===============================================

Any other offset answers ERROR, for reads and writes alike, and so does a
write to a read-only register of either domain.

3.1 hclk-domain registers
-------------------------

The fields of the ``hclk`` registers are given below.

.. table:: hclk-domain register fields

   ========= ======= ====== ======= ==================================================
   Register  Bits    Access Reset   Function
   ========= ======= ====== ======= ==================================================
   HSTATUS   0       RO     0       Core ready: the core domain is out of reset and
                                    the crossing has left reset on the hclk side
   HSTATUS   24:16   RO     0       Entries of complete records not yet popped
                                    (0 to 256)
   IRQ_CTRL  0       RW     0       Interrupt enable
   IRQ_CTRL  14:8    RW     1       Threshold in complete records (0 acts as 1,
                                    and above 64 it is never reached)
   FIFO_LO   31:0    RO     \-      Bits 31 to 0 of the head entry
   FIFO_HI   31:0    RO     \-      Bits 63 to 32 of the head entry; the read pops it
   ========= ======= ====== ======= ==================================================

``irq`` is high while IRQ_CTRL bit 0 is set and the FIFO holds at least the
threshold number of complete records that firmware has not begun to read.
A record counts as complete once all four of its entries are written, and
it is begun once its first entry is popped.

A read of FIFO_LO or FIFO_HI takes at most four wait states. When no entry is
available, both answer ERROR and nothing is popped. A FIFO read that is cut
by a reset of the crossing answers ERROR. Firmware reads each
entry as FIFO_LO then FIFO_HI, and reads the four entries of a record in
order. With a record for every dump (CTRL bit 1), firmware must read at
the rate that section 7 gives for the product.

3.2 Core-domain registers
-------------------------

The fields of the core-domain registers are given below. Reset values are
those after a core reset.

.. table:: Core-domain register fields

   ============ ======= ====== ======= ==================================================
   Register     Bits    Access Reset   Function
   ============ ======= ====== ======= ==================================================
   CTRL         0       RW     0       Enable: the capture unit starts bursts
   CTRL         1       RW     0       Record every dump; when 0, only the last dump of
                                       each burst gives a record
   LOOP_CFG     3:0     RW     2       kp, PLL proportional and integral shift
   LOOP_CFG     7:4     RW     4       ki, PLL rate integrator shift
   LOOP_CFG     11:8    RW     6       kd, DLL proportional and integral shift
   LOOP_CFG     14:12   \-     0       Reserved for the Doppler-rate clamp; reads zero,
                                       firmware writes 7
   SEARCH_CFG   15:0    RW     0x0800  Doppler bin step, unsigned, in frequency LSB
   SEARCH_CFG   31:16   RW     0x0400  Start window W in cycles
   PRED_SAT     5:0     RW     0       Satellite that PRED_W3 commits to
   PRED_W0..W3  31:0    WO     0       Staging register, 128 bits
   BURST_PUSH   3:0     WO     \-      Channel, 0 to 11 (0 to 15 in the derivative)
   BURST_PUSH   13:8    WO     \-      Satellite, 0 to 63
   BURST_PUSH   23:16   WO     \-      Dump intervals in the payload, 1 to 255
   SAT_RESTART  5:0     WO     \-      Satellite whose loop state is discarded
   STATUS       0       W1C    0       Commit refused
   STATUS       1       W1C    0       Push refused
   STATUS       2       W1C    0       Burst missed
   STATUS       3       W1C    0       Record dropped
   STATUS       11:8    RO     0       Burst queue level (0 to 8)
   MISSED_COUNT 15:0    RO     0       Missed bursts, saturating
   DROP_COUNT   15:0    RO     0       Dropped records, saturating
   EPOCH_TIME   47:0    RO     0       tk_time in the last cycle with tk_epoch high
   EPOCH_COUNT  15:0    RO     0       tk_epoch strobes, wrapping
   SAT_VALID    63:0    RO     0       One bit per satellite, set when its loop state
                                       has been written since the last core reset or
                                       restart
   ============ ======= ====== ======= ==================================================

The usable PLL gains are ``kp`` 2 with ``ki`` 3 to 15 and ``kp`` 3 with
``ki`` 5 to 15: in them a clean burst locks from any carrier phase at the
payload start. The other settings that are stable (``kp`` 1 to 8 with
``ki`` at least ``2 kp - 1`` and at least 2) do not pull in from every
phase. The DLL is stable for ``kd`` from 5 to 15 at every signal level.
The reset gains are the best damped, and lock from any carrier phase with
the acquired frequency up to 12,000 LSB from the signal's, so that a
Doppler bin step of up to 24,000 LSB serves the loop (design
specification, section 4.8).

A write to PRED_W0, PRED_W1 or PRED_W2 only loads the staging register. A
write to PRED_W3 loads bits 127 to 96 and commits the whole 128-bit word to
the prediction memory of satellite PRED_SAT in one cycle. The commit is
refused with ERROR, and STATUS bit 0 set, while that satellite is busy
(section 6.2); the staging register still takes the data.

A write to BURST_PUSH appends the burst to the queue. It is refused with
ERROR, STATUS bit 1 set and nothing queued, when the queue holds eight
bursts, when the satellite is busy, when the product has no such channel (12
to 15 in the twelve-channel block, section 7), or when the dump count is
zero. A channel that the product lacks therefore never starts a burst, never
appears in a record and holds no state that a register shows.

A write to SAT_RESTART clears the satellite's valid bit, so that its next
loop update starts from the prediction alone (section 6.3).

A write to STATUS clears the W1C bits written as one. An event that sets a
STATUS bit in the cycle of a clear leaves it set. A write to STATUS that
sets any of bits 11 to 8 answers ERROR and clears nothing. Writes to
MISSED_COUNT, DROP_COUNT, EPOCH_TIME, EPOCH_COUNT and SAT_VALID answer ERROR.
EPOCH_TIME_LO and EPOCH_TIME_HI are read separately, so a strobe between the
two reads can tear the value; firmware reads EPOCH_COUNT before and after
to detect it.

4 Records
=========

A record is four 64-bit FIFO entries, written as entry 0 to 3. The FIFO has
256 entries and holds 64 records. The field layout is given below.

.. table:: Record layout

   ====== ======= =============== ==================================================
   Entry  Bits    Field           Content
   ====== ======= =============== ==================================================
   0      63:56   seq             Record sequence number, wrapping
   0      55:48   flags           See the flag table
   0      47:0    dump_stamp      Time stamp of the dump register's load
   1      63:60   channel         Channel, 0 to 11 (0 to 15 in the derivative)
   1      59:54   satellite       Satellite, 0 to 63
   1      53:48   dump_index      Dump number within the burst, modulo 64
   1      47:0    write_stamp     Time stamp of the loop-state write
   2      63:32   carrier_phase   Carrier phase at the dump boundary, cycles with
                                  24 fraction bits
   2      31:0    doppler         New carrier frequency word F, sign-extended
   3      63:32   code_phase      Code phase at the dump boundary, chips with 16
                                  fraction bits
   3      31:16   magnitude       Prompt magnitude from the CORDIC
   3      15:0    phase_error     PLL discriminator output
   ====== ======= =============== ==================================================

The flags are given below.

.. table:: Record flags

   ====== =========== ==============================================================
   Bit    Name        Meaning
   ====== =========== ==============================================================
   0      missed      The burst was missed; no loop state was written
   1      queued      The dump waited: another loop job was in progress or waiting
                      when its dump register loaded. A job is in progress up to
                      and including the cycle that presents its loop-state write,
                      so an update whose ``write_stamp`` exceeds this
                      ``dump_stamp`` counts
   2      last        The record belongs to the burst's last dump
   3      fresh       The update started from the prediction alone
   4      reserved    Loop-state bit 188 as written by the update
   6:5    reason      Why a burst was missed: 1 window passed, 2 capture unit busy,
                      3 channel busy; 0 for a tracked dump
   7      \-          Zero
   ====== =========== ==============================================================

For a tracked dump, both stamps are ``tk_time`` values on the block's time base, which runs two
cycles behind the port, as the design specification, section 4.10, defines
them. Their difference counts the cycles from the dump register's load to
the loop-state write.

``seq`` counts every record that the block produces, dropped or not, from
zero after a core reset, so a dropped record shows as a gap.

A record for a missed burst carries the missed flag, the reason, the
channel and the satellite. Its ``dump_stamp`` and ``write_stamp`` both hold
``tk_time`` of the sample at which the miss was decided (section 6.1), and
its other fields are zero.

A record is written whole or not at all. When fewer than four entries are
free as the record's first entry would be written, the record is dropped,
STATUS bit 3 is set and DROP_COUNT is incremented. The write pointer
becomes visible to the ``hclk`` side only after a record's fourth entry.

5 Clocks, resets and crossings
==============================

5.1 Resets
----------

The two resets and their effects are given below.

.. table:: Resets

   =========== ========== ======================================================
   Reset       Min length Effect
   =========== ========== ======================================================
   rst_core_n  80 ns      Core domain: every unit idle, burst queue empty, valid
                          vector clear, core registers at their reset values,
                          sequence number zero. Crossing: reset on both sides,
                          FIFO empty, an AHB transfer waiting for the core ends
                          with ERROR. hclk registers keep their values.
   hresetn     80 ns      hclk domain: registers at reset values, any transfer
                          abandoned. Crossing: reset on both sides, FIFO empty;
                          records produced while the crossing is in reset are
                          dropped and counted. The core domain keeps tracking.
   =========== ========== ======================================================

``rst_core_n`` is asserted asynchronously and released through a
synchronizer, so the core domain leaves reset two or three cycles after the
pin rises. ``hresetn`` is used directly by the ``hclk`` domain, so an AHB
transfer in the first ``hclk`` cycle after ``hresetn`` rises is served
normally: an ``hclk`` register answers at once, and a core-domain register
answers ERROR until HSTATUS bit 0 is set in ``hclk`` cycle 3 or 4, because
the crossing leaves reset through a synchronizer. These cycles are counted
from the first rising edge of ``hclk`` after the rise, which begins ``hclk``
cycle 1, as for ``clk_core``. The
minimum lengths cover eight cycles of the slower clock.

While the core domain is in reset, and until the ``hclk`` side has seen it
leave reset (HSTATUS bit 0), every transfer to a core-domain register
answers ERROR. Registers of the ``hclk`` domain answer normally.

Either reset also puts both sides of the crossing into reset. Each side
enters reset through a synchronizer on its own clock, so both clocks must
run while a reset is asserted. HSTATUS bit 0 clears in the second or third
``hclk`` cycle after either pin falls, counted from the fall as for the
release. A core-domain transfer that is waiting for the core when
``rst_core_n`` falls ends with ERROR, unless the core had already answered
it, in which case it may end with that answer. The core side of the
crossing enters reset in the second or third cycle after the fall. After
``hresetn`` alone, a core-domain write that reached the core domain before
then is performed, and the core domain keeps its state and its tracking.

The core side of the crossing leaves reset through its own two-flip-flop
synchronizer on ``clk_core``. Cycles after ``hresetn`` rises are counted
from the first rising edge of ``clk_core`` after the rise, which begins
cycle 1. The first flip-flop takes the release at that edge, or at the next
one when the rise falls within its setup and hold window.

A record is written or dropped whole in the cycle in which its first entry
is due, as at a full FIFO (section 4), so a reset of the crossing does not
cut a record that it drops. A tracked record's first entry is due in the
cycle ``c`` with ``tk_time(c) = write_stamp + 3``, provided that the
previous record's first entry came at least five cycles earlier. The
outcome of a record by the cycle of its first entry is given below.

.. table:: Records at the release of hresetn

   ====================== ===============================================
   First entry in cycle   Outcome
   ====================== ===============================================
   2 or earlier           Dropped and counted
   3                      Dropped and counted, or written, depending on
                          the edge that took the release
   4 or later             Written
   ====================== ===============================================

The first row reaches back to cycle 3 after the fall of ``hresetn``, with
cycles counted from the fall in the same way. A record whose first entry
comes in cycle 1 or earlier is lost with the rest of the FIFO contents, even
though its last entries are written after the fall, and a record whose first
entry comes in cycle 2 is either lost or dropped and counted. A lost record
is not counted in DROP_COUNT and shows only as a gap in ``seq``.

5.2 Crossings
-------------

Only two things cross between the clock domains. A core-domain register
access is carried by a toggle request with its address, direction and data
held stable until a toggle acknowledge returns with the read data and the
response; both toggles pass through two-flip-flop synchronizers. The FIFO
pointers cross in Gray code through two-flip-flop synchronizers: the write
side sends the count of complete records (seven bits), which steps by one
per record, and the read side sends its entry pointer (nine bits). When the
core is idle, a core-domain access takes five (read) or six (write) ``hclk``
wait states in the block and the derivative. In the 160 MHz grade it takes
four or five (read) and five or six (write), by the phase of the clocks. A
commit that waits for the prediction port, and
every access queued behind it, takes longer. A core write that reaches the
core domain before ``hresetn`` is asserted can still take effect.

6 Outcomes where requests meet
==============================

6.1 Burst start and missed bursts
---------------------------------

Bursts are pushed in order of start time and leave the queue from its head.
When a burst reaches the head, its prediction's epoch is read through the
loop update unit's prediction port, which takes 3 to 40 cycles depending on
the port's other traffic. The head is judged from the first sample presented
two or more cycles after the port grants that read, which is three cycles
before the read ends.
A burst whose window is already open or passed when it reaches
the head is therefore judged at one of the next eleven samples, and
firmware that needs a known start sample pushes each burst at least 64
cycles before its epoch. At every sample, the head is judged with ``d = tk_time(c) - epoch``,
taken as a signed 48-bit number, where ``c`` is the cycle that carries the
sample and ``W`` is SEARCH_CFG bits 31 to 16. The first row that holds
gives the outcome.

.. table:: Judgement of the burst at the queue head, at each sample

   ============================================== ==================================
   Condition                                      Outcome
   ============================================== ==================================
   CTRL bit 0 is 0                                Wait
   d < 0                                          Wait
   0 <= d < W, capture unit busy                  Wait, and remember that the
                                                  capture unit was busy
   0 <= d < W, capture idle, channel busy         Missed, reason 3
   0 <= d < W, capture idle, channel free         Start: this sample is the
                                                  preamble's first
   d >= W                                         Missed, reason 2 if an earlier
                                                  judgement in the window found
                                                  the capture unit busy, else
                                                  reason 1
   ============================================== ==================================

The capture unit is busy at every sample of a preamble, from its first
sample through its last (``S0 + 1023``), and while the search still reads
the bank that the next preamble would fill. Sample ``S0 + 1024`` is the first
that can start another burst. A channel is busy
from the start of its burst until the loop-state write of the burst's last
dump. A missed burst leaves the queue, sets STATUS bit 2, increments
MISSED_COUNT, frees its satellite and gives a missed record. Bursts at the
head are judged one at a time, so two missed bursts give two records in
queue order.

A judgement takes ``W`` as SEARCH_CFG holds it in cycle ``c + 4``, and CTRL
bit 0 and the busy state of the channel as they are in cycle ``c + 5``. A
register holds a written value from the cycle after the write reaches the
core domain. A channel becomes free two cycles after the cycle that presents
the loop-state write of its burst's last dump. The judgement therefore finds
it free when the ``write_stamp`` of that dump's record is at most
``tk_time(c) + 1``. A start lowers the queue level from cycle ``c + 6`` and
changes no other register field. A miss shows once its record is written or
dropped, and a loop update's record that is ready first goes ahead of it. The
miss lowers the queue level and frees the satellite from a cycle between
``c + 8`` and ``c + 16``, and it sets STATUS bit 2 and increments
MISSED_COUNT one cycle later. The cycle within these bounds is free.

6.2 Busy satellites, commits and pushes
---------------------------------------

A satellite is busy from the push of its burst until that burst's last
loop-state write, or until it is missed. While it is busy, a commit to it
and a second push of it are refused with ERROR. A prediction therefore
cannot change between the capture unit's read of the epoch and the last
update of the burst, and each burst uses exactly one prediction. A
committed prediction takes effect at the satellite's next burst.

6.3 Satellite restart
---------------------

A restart clears the satellite's valid bit at once and answers OKAY. When
an update of that satellite is in progress, that update's write-back leaves
the valid bit clear. The next update then starts from the prediction alone
and its record carries the fresh flag. A restart never blocks or delays an
update.

6.4 Simultaneous dumps
----------------------

The loop update unit serves one job at a time. Dumps wait in their lanes'
dump registers and are served in order of arrival; dumps of the same cycle
are served lowest lane first, then lowest slot. An acquisition is served
before any waiting dump. A dump interval of 256 samples is longer than the
longest queue, so every load reaches its lane before the slot's next dump
boundary, and no record depends on the order of service. Only
``write_stamp`` and the queued flag do.

6.5 FIFO full
-------------

A record that finds fewer than four free entries is dropped whole and
counted (section 4). Records already in the FIFO are never overwritten.

6.6 Records from two sources
-----------------------------

When a record of the loop update unit and a missed-burst record are ready in
the same cycle, the loop update's record is written first.

6.7 Loop update budget
----------------------

For a dump that did not wait, ``write_stamp - dump_stamp`` is at most 28.
The NCO load of that update leaves the loop update unit no later than the
loop-state write.

7 Products
==========

The three products differ only in the number of correlator lanes and in
the ``clk_core`` frequency. Their ports, port timing in nanoseconds,
resets, register map, field widths and reset values, record layout and the
outcomes of section 6 are the same. No register shows the lane count or the
clock frequency, and ID reads 0x4A54524B in all three. What differs is
given below.

.. table:: Differences between the products

   =================================== ================ ================ ================
   Item                                Twelve-channel   Sixteen-channel  160 MHz grade
                                       block            derivative
   =================================== ================ ================ ================
   Level                               ``trk``          ``trk16``        ``trk160``
   Correlator lanes                    3                4                3
   ``clk_core``                        140 MHz          140 MHz          160 MHz
   ``clk_core`` against ``hclk``       1.4              1.4              1.6
   Sample rate, one sample in four     35 MS/s          35 MS/s          40 MS/s
   cycles
   Channels                            0 to 11          0 to 15          0 to 11
   BURST_PUSH bits 3:0 accepted        0 to 11          0 to 15          0 to 11
   Record channel field                0 to 11          0 to 15          0 to 11
   Bursts tracked at once              12               16               12
   Dump interval of 1,024 cycles       7.31 us, 731     7.31 us, 731     6.40 us, 640
                                       ``hclk`` cycles  ``hclk`` cycles  ``hclk`` cycles
   Records for every dump (CTRL bit 1) Up to 12 in each Up to 16 in each Up to 12 in each
                                       dump interval    dump interval    dump interval
   FIFO reads for every dump, each     Up to 96         Up to 128        Up to 96
   1,024 cycles
   AHB slave time of those reads at    65.6%            87.5%            75.0%
   four wait states
   Dump intervals that the FIFO holds  5                4                5
   =================================== ================ ================ ================

With a record for every dump, each channel that tracks a burst gives one
record in each dump interval of 1,024 cycles. A record is four entries,
read as eight FIFO reads, so with every channel tracking, firmware keeps up
only if it makes 96 FIFO reads in each interval in the block and the grade
and 128 in the derivative. At the four wait states that a FIFO read may
take (section 3.1), each read holds the slave for five ``hclk`` cycles, so
these reads take 480 and 640 ``hclk`` cycles. In the block and the
derivative the interval is 731 ``hclk`` cycles, and the reads take 65.6%
and 87.5% of the slave's time. That leaves about 91 ``hclk`` cycles of
each interval in the derivative for every other access to the block. In
the grade the interval is 640 ``hclk`` cycles, so the block's 96 reads take
75.0% of the slave and leave 160 ``hclk`` cycles. The FIFO of 64 records
holds the records of four dump intervals of the derivative and five of the
block and the grade. A slower reader fills it, and each record that then
finds it full is dropped whole and counted (section 6.5).

The 160 MHz grade serves a 40 MS/s decimator, with ``clk_core`` at 1.6
times ``hclk``. Nothing in its register map changes. Every figure that this
document counts in ``clk_core`` cycles keeps its count, such as the 28
cycles of the loop update, the start window W, the 64-cycle lead of a push
and the stamps, so in time it is 7/8 of the block's. ``tk_time`` counts
160 MHz cycles, and the 28 cycles of section 6.7 take 175 ns. A frequency
word keeps its format of 2^-24 cycle per sample, which is 2.384 Hz at
40 MS/s against 2.086 Hz at 35 MS/s, and firmware converts with the grade's
sample rate. The reset lengths of section 5.1 hold unchanged, since they
cover eight ``hclk`` cycles. The grade is handed off with the block's views
and file names, with its Liberty models and function-mode SDC at 6.25 ns
(integration notes, section 10).

A channel number is carried only by a write to BURST_PUSH, and every
other channel number inside the block comes from a burst that was queued.
A request that names a channel that the product lacks (12 to 15 in the
block and the grade) has the outcomes below. The sixteen-channel derivative has every
channel that a 4-bit field can name.

.. table:: Requests naming a missing channel

   =================================== ================================================
   Request                             Outcome in a product without the channel
   =================================== ================================================
   BURST_PUSH write naming the channel ERROR, STATUS bit 1 set. Nothing is queued,
                                       so the queue level, the satellite's busy state,
                                       MISSED_COUNT and the record stream do not change
   Search, acquisition, NCO load, dump Never formed: each comes from a queued burst
   Tracked or missed-burst record      Never written with such a channel, for the same
                                       reason
   =================================== ================================================

A push that names a missing channel is refused whatever its other fields
hold, and a push that also has a zero dump count, a busy satellite or a
full queue gives the same outcome. SAT_RESTART, PRED_SAT and the
prediction words carry a satellite (0 to 63), never a channel, and every
satellite exists in every product.
