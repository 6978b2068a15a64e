.. ---------------------------------------------------------------------------
.. design_review.rst : review findings against the plan and their cover
.. ---------------------------------------------------------------------------

================================
Jostaberry-TRK design review
================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the same documents. Each
finding below was shown with a concrete failing case, and the plan or the
design specification now carries its fix. Testbench runs are named by their
plusargs; the bench prints the check that covers each case.

The findings of the first review are listed below.

.. table:: First review

   ==== ================================================ ======== ================================================ ===================================================
   Id   Failing case                                     Severity Fix                                              Covered by
   ==== ================================================ ======== ================================================ ===================================================
   R1   Bursts at cycles 0, 1,000 and 5,000: no free     Serious  One preamble at a time from a burst queue in     Bench ``+test=review``: three epochs inside 8,192
        bank for the second or third, and no stated               start order; a burst that finds the capture      cycles, one missed, flagged and counted;
        outcome                                                   unit busy is missed, flagged in status and a     ``+test=workload`` with 16 staggered bursts
                                                                  record, with no loop-state write
   R2   An equality start test never fires for a passed  Moderate Start when the signed 48-bit ``tk_time - epoch`` Bench ``+test=review``: epoch in the past, across
        epoch; greater-or-equal fires on a stale or                lies in ``[0, W)``; otherwise wait (negative)    the 48-bit wrap, and at ``d = 0``, ``W - 1`` and
        wrapped epoch                                              or miss                                          ``W``
   R3   Loop update latency not measurable at the ports  Moderate Both ``tk_time`` stamps and a queued flag in      ``FIGURE loop_update_cycles`` of
                                                                  each record; a record for every dump on request  ``+test=workload``; one-channel check in
                                                                                                                   ``+test=review``
   R4   Two dumps in one cycle served 26 cycles apart    Moderate NCO words double-buffered in each slot and       Bench ``+test=review``: 16 channels dumping within
        move the later carrier phase and change every             applied at the slot's next dump boundary; dump   four cycles against the untimed model; lane
        later record                                              interval of 256 samples, longer than the queue   assertion that a load never waits past a boundary
   R5   A record of four entries could be read half      Moderate Sequence number; write pointer crosses after     Bench ``+test=review``: FIFO overfilled with a slow
        written, or split by a full FIFO                          the fourth entry; a record is dropped whole and  reader, drops counted, no misaligned record
                                                                  counted; ``irq`` on whole records
   R6   A prediction rewritten in place mid-burst mixes  Serious  128-bit staging register, one-cycle commit;     Bench ``+test=collisions``: commit during a burst
        old and new fields                                        commit for a busy satellite refused with ERROR   (ERROR, flag, records unchanged) and between
                                                                  and a sticky flag                                bursts (next burst uses it)
   R7   The first AHB transfer after ``hresetn`` is      Serious  ``hclk`` domain uses ``hresetn`` directly;       Bench ``+test=resets``: access in the first cycle
        lost behind a synchronizer                                core registers answer ERROR until the crossing   after each reset, to an ``hclk`` and a core
                                                                  is seen out of reset                             register
   R8   Loop state read before it was ever written;      Serious  64-bit valid vector; an invalid satellite       Bench ``+test=review``: first bursts from unknown
        reset during a write tears a word                         starts from the prediction alone; macro control  memory contents; core reset during write-backs;
                                                                  flops without asynchronous reset; enables off    gate-level runs from random start states in
                                                                  in scan shift                                    sign-off
   R9   The clamp flag of the late change has no read    Moderate Reserved loop-state bits read, kept and         Bench ``+test=review``: record flag 4 follows the
        path and no clear                                         written back; record flag 4 carries bit 188;     loop state (always 0 in the base revision); the
                                                                  LOOP_CFG on an ungated leaf; initialization      late change's bench checks clamp, set and clear
                                                                  clears it
   R10  A 0.3 ns early macro clock leaves almost no      Serious  Macro clocks balanced with the flip-flops;      Insertion and skew script on the routed layout at
        room in the 0.6 ns skew target                            input hold paid with delay cells; skew defined   every corner; sign-off hold at slow and fast
                                                                  over every sink, macros included
   R11  Cell area of 550,000 um2 for 32,000 cells is     Moderate First core about 1,950 x 1,300 um, recomputed   First synthesis and placement records under runs/
        too small                                                 at RTL freeze from the measured area
   ==== ================================================ ======== ================================================ ===================================================

The findings of the second review are listed below.

.. table:: Second review

   ==== ================================================ ======== ================================================ ===================================================
   Id   Failing case                                     Severity Fix                                              Covered by
   ==== ================================================ ======== ================================================ ===================================================
   S1   A write pointer that steps by four changes two   Serious  The write side crosses the count of complete    FIFO pointer assertion (one bit per change);
        Gray bits at once, so the read side can decode            records in Gray code, which steps by one         bench ``+test=review`` FIFO checks
        seven entries for four
   S2   A prediction replaced after the capture unit     Serious  Commits and further pushes refused for a        Bench ``+test=collisions``: commit and second push
        read its epoch: one burst uses two predictions            satellite from its push until its burst ends or  between push and start, both refused
                                                                  is missed
   S3   A restart during an update in flight is undone   Moderate The write-back of that update leaves the valid  Bench ``+test=collisions``: restart during an update
        by that update's write-back                               bit clear, so the next update starts fresh       of the satellite, next update fresh
   S4   A burst queued for a channel still tracking      Serious  A burst whose channel is busy at its start is   Bench ``+test=collisions``: second burst on a busy
        takes over the running slot                               missed with reason 3                             channel missed, first burst's records unchanged
   ==== ================================================ ======== ================================================ ===================================================
