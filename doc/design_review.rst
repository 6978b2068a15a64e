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

.. list-table:: First review
   :header-rows: 1
   :widths: 5 28 9 29 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bursts at cycles 0, 1,000 and 5,000: no free bank for the second or third, and no stated outcome
     - Serious
     - One preamble at a time from a burst queue in start order; a burst that finds the capture unit busy is missed, flagged in status and a record, with no loop-state write
     - Bench ``+test=review``: three epochs inside 8,192 cycles, one missed, flagged and counted; ``+test=workload`` with 12 staggered bursts
   * - R2
     - An equality start test never fires for a passed epoch; greater-or-equal fires on a stale or wrapped epoch
     - Moderate
     - Start when the signed 48-bit ``tk_time - epoch`` lies in ``[0, W)``; otherwise wait (negative) or miss
     - Bench ``+test=review``: epoch in the past, 2^24 cycles past, across the 48-bit wrap, and at ``d = 0``, ``W - 1`` and ``W``
   * - R3
     - Loop update latency not measurable at the ports
     - Moderate
     - Both ``tk_time`` stamps and a queued flag in each record; a record for every dump on request
     - ``FIGURE loop_update_cycles`` of ``+test=workload``; one-channel check in ``+test=review``
   * - R4
     - Two dumps in one cycle served 26 cycles apart move the later carrier phase and change every later record
     - Moderate
     - NCO words double-buffered in each slot and applied at the slot's next dump boundary; dump interval of 256 samples, longer than the queue
     - Bench ``+test=review``: all 12 channels dumping within four cycles against the untimed model; ``+test=collisions``: 12 channels dumping a few cycles apart in a fixed order that differs from channel order, so that waiting dumps meet in many pairs; order-of-service check on every record; lane assertion that a load never waits past a boundary
   * - R5
     - A record of four entries could be read half written, or split by a full FIFO
     - Moderate
     - Sequence number; write pointer crosses after the fourth entry; a record is dropped whole and counted; ``irq`` on whole records
     - Bench ``+test=review``: FIFO overfilled with a slow reader, drops counted, no misaligned record
   * - R6
     - A prediction rewritten in place mid-burst mixes old and new fields
     - Serious
     - 128-bit staging register, one-cycle commit; commit for a busy satellite refused with ERROR and a sticky flag
     - Bench ``+test=collisions``: commit during a burst (ERROR, flag, records unchanged) and between bursts (next burst uses it)
   * - R7
     - The first AHB transfer after ``hresetn`` is lost behind a synchronizer
     - Serious
     - ``hclk`` domain uses ``hresetn`` directly; core registers answer ERROR until the crossing is seen out of reset
     - Bench ``+test=resets``: access in the first cycle after each reset, to an ``hclk`` and a core register; reset simulation from an unknown start
   * - R8
     - Loop state read before it was ever written; reset during a write tears a word
     - Serious
     - 64-bit valid vector; an invalid satellite starts from the prediction alone; macro control flops without asynchronous reset; enables off in scan shift
     - Bench ``+test=review``: first bursts from unknown memory contents; core reset during write-backs; ``+test=resets``: a new burst in slot 0 of each lane after a core reset that stopped every slot of the lane; gate-level runs from random start states in sign-off
   * - R9
     - The clamp flag of the late change has no read path and no clear
     - Moderate
     - Reserved loop-state bits read, kept and written back; record flag 4 carries bit 188; LOOP_CFG on an ungated leaf; initialization clears it
     - Bench ``+test=review``: record flag 4 follows the loop state (always 0 in the base revision); the late change's own bench is still to be written
   * - R10
     - A 0.3 ns early macro clock leaves almost no room in the 0.6 ns skew target
     - Serious
     - Macro clocks balanced with the flip-flops; input hold paid with delay cells; skew defined over every sink, macros included
     - Insertion and skew check on the routed layout at every corner (``make check-clock``); sign-off hold at slow, typical and fast
   * - R11
     - Cell area of 550,000 um2 for 32,000 cells is too small
     - Moderate
     - First core about 1,950 x 1,300 um, recomputed at RTL freeze from the measured area
     - First synthesis and placement records under ``runs/``; outline fixed at RTL freeze

The findings of the second review are listed below.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 28 9 29 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A write pointer that steps by four changes two Gray bits at once, so the read side can decode seven entries for four
     - Serious
     - The write side crosses the count of complete records in Gray code, which steps by one
     - FIFO pointer assertion (one bit per change); bench ``+test=review`` FIFO checks
   * - S2
     - A prediction replaced after the capture unit read its epoch: one burst uses two predictions
     - Serious
     - Commits and further pushes refused for a satellite from its push until its burst ends or is missed
     - Bench ``+test=collisions``: commit and second push between push and start, both refused; every satellite's busy bit
   * - S3
     - A restart during an update in flight is undone by that update's write-back
     - Moderate
     - The write-back of that update leaves the valid bit clear, so the next update starts fresh
     - Bench ``+test=collisions``: restart during an update of the satellite, next update fresh
   * - S4
     - A burst queued for a channel still tracking takes over the running slot
     - Serious
     - A burst whose channel is busy at its start is missed with reason 3
     - Bench ``+test=collisions``: second burst on a busy channel missed, first burst's records unchanged

The change to three lanes and the re-pipelined rate path were reviewed
before they were committed, from the requirements, the two specifications
and the change alone. No serious fault was found. The findings are listed
below.

.. list-table:: Review of the lane count and rate path change
   :header-rows: 1
   :widths: 5 28 9 29 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The throughput paragraph named 48 intervals, which matches neither the overlap of 12 payloads (45) nor the longest payload that the full preamble rate allows without a miss (38)
     - Moderate
     - Design specification, section 3.2 gives both limits
     - ``FIGURE bursts_tracked`` of ``+test=workload``
   * - C2
     - The loop update now spends all 28 cycles of its budget, so a stall at the write step gives 29
     - Moderate
     - Kept: a stall happens only while the measurement unit still holds the previous record (design specification, section 3.3), and the single 24-bit sum out of ``rate_new`` kept 1.278 ns against the 1.5 ns needed, so the split is needed
     - ``FIGURE loop_update_cycles`` of ``+test=workload``; ``make check-rate``
   * - C3
     - The clamp's ``k`` comes from LOOP_CFG in the register unit, far from ``rate_new``, and a path from it is not covered by the measured slack
     - Minor
     - ``k`` is copied into the loop update unit at job start, as ``ki`` is (design specification, section 9)
     - The late change's bench and its rate path check
   * - C4
     - The channel count of the register, capture and order units defaulted to 16, so a unit built alone accepts a push to channel 13
     - Minor
     - Defaults set to 12, the count of this revision
     - Bench ``+test=collisions``: a push to each of channels 12 to 15 answers ERROR, sets STATUS bit 1 and leaves the queue level and the satellite free, and no burst or record follows; channel 11 is tracked
   * - C5
     - The loop update's wait assertion allows 600 cycles, well above the 313 of the longest queue
     - Minor
     - Kept at 600: it guards the interval's margin, and the order of service is checked record by record
     - Section 2
   * - C6
     - Stale statements in the design specification (sections 2 and 4.7)
     - Minor
     - Both sections now follow section 3.3
     - Not applicable

The design of the late change (the rate clamp and how the base layout is
changed) was reviewed before any patch was written, from the requirements,
both specifications, the late change's design and the RTL and floorplan
scripts it touches. The findings are listed below.

.. list-table:: Review of the late change's design
   :header-rows: 1
   :widths: 5 28 9 29 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - At ``k`` = 7 a large phase error, as in a first update, still clamps, so the ECO revision's records differ from the base revision's for such updates
     - Serious
     - The requirements give the limit as plus or minus 2^k without a unit. The unit is 2^16 of the stored rate, so the reset value's limit, 2^23, lies at the end of the range and nothing clamps until firmware narrows it (the first patch, with a unit of 2^8, clamped 713 of the workload's 768 updates at ``k`` = 7)
     - ECO bench: workload at the reset value with records equal to the base model's
   * - E2
     - Firmware of the base revision writes zero into LOOP_CFG bits 14 to 12, which the ECO revision takes as the narrowest clamp
     - Serious
     - Firmware writes 7 into those bits in both revisions (interface specification, section 3.2); reset values of both revisions stated
     - ECO bench: reset value of LOOP_CFG
   * - E3
     - Bit 188 was loaded into the write data 18 cycles before the clamp result exists, so one satellite's flag leaks into the next
     - Serious
     - ``rate_clamped`` loaded in every tracking update; bit 188 loaded at ``STEP_LOAD``
     - ECO bench: back-to-back updates of two satellites, the first clamping, in both orders
   * - E4
     - The clamp sees the wrapped 24-bit sum, so a sum that overflows clamps to the wrong sign
     - Moderate
     - The clamp acts on ``R_new`` as the specification forms it, a wrapped 24-bit sum; stated in the late change's design
     - ECO bench: sums at 0x800000 and across the wrap against the model
   * - E5
     - No free area is named for the new cells
     - Moderate
     - The ECO stage removes, by query, the blockages of the loop-state channels' middle rows where legalization needs room
     - ECO run record: cells added and moved
   * - E6
     - The clamp's own delay (about 2 ns before wires) is larger than the 1.5 ns kept
     - Moderate
     - The base keeps at least 1.5 ns, measured; the ECO revision's slack is measured after the change and must meet timing at sign-off
     - ``make check-rate`` on both revisions; ECO sign-off
   * - E7
     - Proving the ECO netlist only against synthesis of the patched RTL would carry a synthesis fault into both sides
     - Moderate
     - The ECO netlist is also compared with the patched RTL by sign-off's own RTL check
     - ECO sign-off, equivalence and RTL checks
   * - E8
     - Spare fanout on clock leaves and the growth of scan chains were asserted, not shown
     - Minor
     - The ECO stage reports each new flop's leaf with its fanout and the chain lengths, and fails when no leaf has room
     - ECO run record; scan shift and clock checks on the ECO layout
   * - E9
     - Record flag 4, missed records, the clearing of the flag and a LOOP_CFG write in the cycle a job starts were not stated
     - Minor
     - Stated in the late change's design, section 2
     - ECO bench: ``k`` written while updates run

The surviving mutants of sign-off's draw were analysed for release 1.1.
Each survivor was simulated in every bench run, and every output port of
the block was compared at every clock edge with the same run of the
unchanged design. Only the crossing reset synchronizer's first stage,
never reset, could change an output, and only through a part of the
interface that its specification left open. The findings are listed below.

.. list-table:: Findings of the mutant analysis
   :header-rows: 1
   :widths: 5 28 9 29 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The interface specification says that records produced while the crossing is in reset are dropped, but not in which ``clk_core`` cycles after ``hresetn`` rises a record is still dropped, so a core side that leaves reset a cycle early keeps a record that must be dropped and no test can tell
     - Moderate
     - Interface specification, section 5.1: a record is dropped or written whole in the cycle of its first entry, dropped up to cycle 2 after the rise, either in cycle 3 and written from cycle 4; a record cut by the fall of ``hresetn`` is lost uncounted
     - Bench ``+test=resets``: the release swept from 4 cycles after to 6 cycles before a record's first entry, with both bounds, ``seq`` and DROP_COUNT checked in each group, and a fall inside a record's write
   * - M2
     - What HRDATA holds outside a read data phase is not stated, and the bench does not judge it there
     - Minor
     - None; no survivor changes it
     - Section 2
   * - M3
     - IRQ is judged only at the points where the bench expects an interrupt, not in every cycle
     - Minor
     - None; no survivor changes it
     - Section 2

The lane change of release 1.2 holds each slot's state in place instead of
turning it through a ring (design specification, section 4.7). It was
reviewed from the requirements, the specifications and the change alone.
Each case below was worked cycle by cycle through the new RTL and, where
marked, simulated against the release 1.1 lane. No case showed a fault in
the function. The findings are listed below.

.. list-table:: Findings of the lane change review
   :header-rows: 1
   :widths: 5 28 9 29 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A load or acquisition in each cycle around its slot's turn, at rest and during a turn; a dump selection in the cycle of the same or another slot's boundary; reset asserted inside a turn and released in any cycle; turns back to back and with gaps, and samples closer than four cycles: each must give the ports of the release 1.1 lane in every cycle
     - Remark
     - None needed: the port behaviour is that of release 1.1 in every case worked
     - ``make lane-proof``: the new lane against the release 1.1 lane, every cycle, any input sequence, by induction; bench, all eight runs
   * - P2
     - Hold between gated groups of one lane at the clock-tree stage, with placement parasitics: a scan link from a dump register of slot 1 to the bank of slot 0 launched at 0.958 ns and captured at 1.227 ns, 0.048 ns short at the fast corner; load fields now load from the loop update's registers with no logic between
     - Moderate
     - Hold repair at the clock-tree and routed stages; the clock-tree stage report is not taken as the hold figure, since a separate timing of that stage read 0.083 ns worse
     - Sign-off slack and corners on the routed layout of both revisions, both modes, every corner; ``make scan-sim``
   * - P3
     - The specification named only the lane, search and loop gates, and described neither the head register nor the per-slot dump registers
     - Minor
     - Design specification, sections 4.7 and 6
     - Document change
   * - P4
     - The head register adds 270 flops a lane, clocked in every cycle of a turn; the routed setup slack into a bank is 0.678 ns, so a 4:1 read of the banks might close timing without it
     - Remark
     - None: the head register keeps the lane's datapath starting at a register, and the block meets the power goal with it; the alternative was not built
     - Power figures of the release run
   * - P5
     - The change's invariants were not asserted: head equal to the slot of the current step, no change to a slot whose gate stays closed, at most one slot or dump gate open
     - Minor
     - Three lane assertions, each seen failing in the bench on a lane broken for it: the head read without the step ahead, a dump gate that ignores the step, and a slot enable that leaves out armed slots
     - Bench, all runs; mutant runs
   * - P6
     - In a four-state simulation that holds ``rst_n`` low from time zero with no falling edge, the lane's dump output register stays X, because its gate never opens; in release 1.1 it sat on the free clock
     - Remark
     - None in the RTL: the core reset comes from a synchronizer register, which falls from X to 0, so every reset has an edge; a lane-level bench must drive ``rst_n`` from 1 to 0
     - ``make reset-sim`` on the RTL and ``make reset-sim-gates`` on the final netlist of every revision
   * - P7
     - The shift-mode constraints said that ``test_mode`` opens the clock gates; ``scan_en`` does, on each gate's test enable
     - Minor
     - Comments of both mode constraints corrected
     - Document change; the change of ``scan_en`` between shift and capture is listed in section 2

The spare cells of the base and the metal-only method of the late change
(design specification, section 7.1; late change document, section 4) were
reviewed from the requirements, the specifications and the flow's scripts
and results alone, apart from their design. The cases asked for were worked
on the layouts of the release 1.3 development runs. The findings are listed
below.

.. list-table:: Findings of the spare cell review
   :header-rows: 1
   :widths: 5 28 9 29 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Metal2 keep-outs of pin box plus 0.24 um over the 1,058 spare outputs took the tracks of the tie nets: the base's detailed route ended with 2,906 Metal2 violations, and with the keep-outs in place the router cured no antenna (175 nets)
     - Serious
     - Keep-outs removed from the base flow; the way into a spare output is left to the router
     - Sign-off routing and antenna on the base; the metal-only trials (late change document, section 4.2)
   * - T2
     - Paths into ``job_clamp`` on the metal-only patch missed setup by 1.45 ns: the copied ``job_ki`` cone was bound over four groups, about 2.2 mm of wire between registers 775 um apart, with drive-1 gates on 500 um segments
     - Serious
     - ``job_clamp`` binds by the register that it copies, and k runs to the clamp through spare buffers; the metal-only revision is not delivered (section 4.2 of the late change document), and the delivered revision sizes its cells
     - ECO sign-off timing of the delivered revision; open item of the metal-only method
   * - T3
     - The buffering step bounded only the detour, so buffers stood 464 to 651 um from their drivers; 400 um of Metal2 and Metal3 adds 0.39 ns on an inv_1 and 0.84 ns on an o21ai_1 at the slow corner, not the 0.15 ns that the settings said for the reach
     - Moderate
     - Settings and design specification, section 7.1, give the Liberty's figures; a bound on each buffered segment stays open with the metal-only method
     - Open item of the metal-only method
   * - T4
     - The route step compared the spliced layout with the patched one, so a changed net's base wiring above the top layer could be lost unseen: ``u_loop.rate_sum[1]`` had 21 Metal4, 6 Metal5 and 8 Via4 shapes
     - Moderate
     - The comparison against the base is the frozen layers check of sign-off, which the metal-only revision would carry; the rate sum is kept below Metal5 in the base
     - Late change document, section 4.2, attempt 2
   * - T5
     - 78 spare tie nets changed because one of their inputs left them; the trial route's only violation was one of them against ``VSS`` on Metal2
     - Moderate
     - Cutting only the freed pin's stub stays open with the metal-only method
     - Open item of the metal-only method
   * - T6
     - A grid flop took the clock of its nearest flop: of 46, 17 were on free-running ``clk_core``, 25 on nine gated trees and 4 on ``hclk``. A layout with them had 2,861 clock buffers against 1,846 without spares: the tree builder balanced each gated tree's sinks against its far spare flop, which cost 3.35 mW of clock power
     - Serious
     - Open in release 1.3, which meets the power goal with it (52.65 mW). A grid flop on the nearest flop of a free-running clock gave 1,911 clock buffers, but that layout's reset of one spare flop came straight from ``rst_core_n``, which the crossings check fails (run record of the spare clock trees). Fixed in release 1.4: each grid flop takes the clock port net of the nearest free-running flop and its clock's synchronized reset (design specification, section 7.1); 1,828 clock buffers and 50.05 mW in run 022a, crossings pass in run 024a
     - Run record 018; clock buffers and power of the release run
   * - T7
     - The late change document described only the all-layer method, and the ECO configuration named flops that a metal-only layout would not hold
     - Moderate
     - Late change document, section 4, rewritten for both methods; the ECO configuration stays that of the delivered all-layer revision
     - Document change; ECO sign-off frozen check
   * - T8
     - The rate cluster, the loop cluster and a channel group take about 8,000 um2 of the 8,630 um2 that the loop-state channel keeps free, leaving the all-layer method little room there
     - Minor
     - None needed: the delivered all-layer change moved 10 cells and legalized within the channel windows
     - ECO stage report of the delivered revision
   * - T9
     - The specifications did not describe the spares, which serve no function until a change
     - Minor
     - Design specification, section 7.1
     - Document change; floorplan check of the spare plan
   * - T10
     - Spare flops join the chains and the clock tree, but the clock check had not run on a layout with them
     - Minor
     - ``make signoff`` runs the clock, scan and reset checks on both revisions
     - ``make check-clock``, ``make scan-sim``, ``make reset-sim``
   * - T11
     - Hold on the change's new short paths, where no cell could be added: worst +0.30 ns at the fast corner (``u_loop.record[236]``), ``xack_rdata[14:12]`` +0.55 to +0.67 ns
     - Remark
     - None needed
     - Sign-off hold on the delivered revision
   * - T12
     - Antenna on a changed net held below Metal4: a 0.24 um2 gate allows about 242 um of 0.2 um wire before a diffusion joins it; each cluster holds spare diodes
     - Remark
     - None needed: the antenna check decides on the routed layout
     - Sign-off antenna on both revisions
   * - T13
     - Unused spares in the netlists: spare flops are registers fed by a tie cell and seen only through scan, and spare gates have open outputs
     - Remark
     - None needed: with ``scan_en`` at 0 no spare reaches an output or a register
     - Sign-off equivalence and RTL checks on both revisions; ``make equiv`` on the placed base
   * - T14
     - Clock power of the spare flops themselves: 6.3 uW each at 140 MHz with D constant, 0.4 mW for 63 flops, 0.8% of the base's power; their trees cost more (T6)
     - Remark
     - None needed beyond T6
     - Sign-off power of the release run
   * - T15
     - A spare group inside a placement blockage, a routing strip or a macro halo; the LOOP_CFG read path through spares (the OR into ``xack_rdata`` is loaded in the answer's own cycle, so the crossing keeps its qualified scheme)
     - Remark
     - None needed
     - Floorplan check of the spare plan; sign-off crossings on the delivered revision

The sixteen-channel derivative (design specification, section 10, interface
specification, section 7, and integration notes, section 9) was reviewed
from the requirements, the plan and those documents, before its layout runs.
The RTL was read only to settle a case, and a section named alone below is
one of the design specification. Wire delays are estimates for a net
buffered with sg13g2_buf_4 every 400 um on Metal3 and Metal4 at the slow
corner, from the kit's Liberty and the platform's layer resistance and
capacitance with the capacitance 12% higher: about 0.28 ns a stage, or 0.7
ns a mm. A register costs 0.5 ns from clock to output and 0.3 ns of setup
(sg13g2_sdfrbpq_1, slow corner). The findings of the review of the
sixteen-channel derivative are listed below.

.. list-table:: Review of the sixteen-channel derivative
   :header-rows: 1
   :widths: 5 28 9 29 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Sample bus to the farthest lane at 7.142 ns. The pins (y 563 to 596 um) load ``u_capture.edge_*`` beside them, which leaves 7.142 - 2.5 - 0.2 = 4.4 ns for a few tens of um. ``u_capture.smp_bus`` at the west edge is then the single hop to every lane's sample register, and ``smp_bus.valid``, not re-registered, drives each lane's enable and turn control in the same hop. The farthest lane reaches at most about 2,600 um from the west edge (to x 2,187, y 1,101 um): 1.8 ns of wire, plus 0.5 ns clock to output, 0.5 ns for the strobe's fanout of about 140 loads, 0.25 ns of enable, 0.3 ns setup, 0.2 ns uncertainty, 0.2 ns variation and 0.4 ns skew, about 4.2 ns of 7.142 ns. One hop reaches about 6.8 mm
     - Remark
     - None needed
     - Sign-off setup and input budgets of the derivative's release run, ``smp_*`` to ``u_capture`` and ``u_capture.smp_bus`` to the sample registers of every lane
   * - V2
     - NCO-load and dump buses from the farthest lane. The budget of section 3.3 spends 28 of 28 cycles and gives the transport four one-cycle hops with no spare cycle: the request from a full dump register through the age matrix (120 pairs at 16 channels) to the job and SRAM address registers, the selection out to the lane, the dump register back into the loop update, and the NCO load out with the write. From the northwest corner of the lane area (about x 728, y 1,400 um) to those registers inside the southeast channels (up to x 1,790 um) is about 2,300 um, 1.6 ns of wire. The request hop, the longest, adds about 3.0 ns of logic and 1.7 ns of clock to output, setup, uncertainty, variation and skew, 6.3 ns of 7.142 ns (about 0.8 ns of slack, an estimate). The other three hops keep about 3 ns
     - Remark
     - None needed
     - Sign-off setup of the derivative's release run on the paths from ``u_lane[0..3]`` to ``u_loop`` and back, the request path read by name; bench ``+test=workload`` at four lanes, ``FIGURE loop_update_cycles`` at most 28
   * - V3
     - Clock from the entry (x 60 um, north edge) to ``u_state[0]`` A_CLK (x 1,789, y 91 um): 3,151 um of Manhattan reach against 2,853 um in the block, 297 um more. Section 10.4 costs all of it at the trunk's 0.37 ns a mm (0.11 ns), although only about half is trunk. The other 150 um lies below the tap, at about 0.7 ns a mm. That gives 0.16 ns, an insertion of about 2.17 ns (2.37 ns with a further level) against 2.7 ns, and by the section's own assumption a skew of 0.391 + 0.16 = 0.55 ns against 0.6 ns, half the margin stated
     - Minor
     - Section 10.4 takes the wire below the tap at 0.7 ns a mm and gives an insertion of about 2.17 ns and a skew of about 0.55 ns, both estimates, and states that the clock check also runs on the derivative's clock-tree stage before routing, with its figures in run record 028
     - ``make LEVEL=trk16 check-clock`` at every corner on the base and ECO revisions of the release run
   * - V4
     - Sixteen dumps in one cycle. No queue memory is needed: each slot's dump register waits, and the age matrix serves them by arrival, lowest lane and slot first within a cycle. A job takes 28 cycles (taken in step 0, written in step 27, the next taken in the following cycle), so the sixteenth is taken 421 cycles after the load and written at 448. An acquisition ahead adds 5 (453) and a record wait about 6 more, against a dump interval of 1,024 cycles, so the NCO load leaves about 565 cycles before the slot's next boundary, where it needs 12. A slot's register loads again only 1,024 cycles later and is cleared in step 1 of its job, within 427 cycles, so no dump is lost or overwritten, and the loop update's wait assertion (604 cycles) holds. The queued flag is taken when the request rises, from a running job, a waiting acquisition or any other full dump register, so all sixteen are flagged, a dump taken at once is not, and one that loads in the running job's write cycle waits one cycle and is flagged
     - Remark
     - None needed
     - Bench ``+test=review`` and ``+test=collisions`` at four lanes, all 16 channels dumping within four cycles with the order-of-service check and the lane's overwrite assertion; ``FIGURE loop_update_cycles`` of ``+test=workload`` at four lanes
   * - V5
     - A BURST_PUSH naming channel 15 in the derivative and channel 12 in the block. The interface specification (sections 3.2 and 7) accepts 0 to 15 in the derivative and refuses 12 to 15 in the block with ERROR and STATUS bit 1, queueing nothing. The RTL does this: ``trk_regs`` refuses a push whose bits 3:0 are at least ``CHANNELS`` = 4 x ``LANES``, passed down from ``trk_top``, so 12 to 15 at three lanes and none at four. Channel 15 reaches slot 3 of ``u_lane[3]`` through bits 3:2 and 1:0, and the capture unit's busy vector and the order logic are sized by ``CHANNELS``
     - Remark
     - None needed
     - Bench ``+test=collisions`` at three lanes (pushes to 12 to 15 refused) and at four lanes (a burst on channel 15 tracked, with channel 15 in its records)
   * - V6
     - Spare share of the delivered layout. The fixed outline holds 63 grid groups (46 in the block), 1,542 spares and ties. Section 10.6 estimates 51,700 delivered cells (2.98%) from the block's growth of 6.6% and needs at least 51,400. The SRAM inputs' hold cells are the same in both products, so the growth need not scale. If the derivative grows by the block's 2,743 cells (41,418 to 44,161), it delivers 51,215 cells and 3.01%, which ``make LEVEL=trk16 check-floorplan-final`` fails only after the release run. The floorplan check holds the derivative to the block's 46 groups, so a grid that lost 17 groups would pass it
     - Moderate
     - Taken in the flow: the derivative alone drops a grid point within half a pitch (100 um across and up) of a cluster or channel group. Its placement then holds 61 grid groups and 1,512 spares and ties, 3.12% of 48,391 placed cells, and the share at delivery is about 2.9% (2.96% with the block's 2,743 cells of growth), an estimate. The floorplan check holds the grid to at least 58 groups, to be raised to 61 (section 10.6)
     - Floorplan check of the derivative; ``make LEVEL=trk16 check-floorplan-final`` in the release run
   * - V7
     - Grid pitch against the reach, and the ties. At a pitch of 200 um a place between four groups lies at most 100 + 100 = 200 um of wire from one, as in the block, which adds 0.2 ns to an inv_1 and 0.45 ns to an o21ai_1 at the slow corner (section 7.1). A grid group has 23 tied inputs on 3 ties of at most 8 loads, so 63 groups and the clusters give 304 spare ties. The macros, orientations and pin edges are the block's, so the SRAM ties stay 267 on 2,036 pins with N = 8, L = 180 um and R = 110 um
     - Remark
     - None needed
     - Floorplan check of the derivative (groups, ties and their loads, SRAM tie groups)
   * - V8
     - Scan chains on the larger die. Seven ``clk_core`` chains of 1,703 or 1,704 flip-flops differ by one (0.06% against 10%), and the ``hclk`` chain holds 204. No chain crosses a domain. The ``clk_core`` chains are about a fifth longer than the block's (9,983 hops in run 019, section 8.1), which changes no hop: at 25 MHz each hop has 40 ns less 0.2 ns uncertainty and at most 0.6 ns of skew, and its hold depends on its two leaves, with the margin of 0.07 ns. A chain load takes 1,704 shifts, 68.2 us
     - Remark
     - None needed
     - ``make LEVEL=trk16 scan-sim`` on the final netlists of both revisions; sign-off hold in the shift mode at the slow and fast corners
   * - V9
     - IR drop on the derivative's grid. It keeps the block's straps: 30 TopMetal1 straps of each net, 1,512 um long, at 75.6 um. The current is about 1.20 times the block's, which gives the same current for each um of strap (1.20 x 27 / 30 / 1.084 = 1.00), so the drop between feeds 150 um apart stays about 0.03 mV. The drop of the rails and vias follows the current per area, 1.20 / 1.183 = 1.01 times the block's. Both ways give about 0.07% (0.8 mV) against 3% on each rail
     - Remark
     - None needed
     - Sign-off static IR drop of the derivative's release run
   * - V10
     - Feed points of that run. Section 10.5 and the integration notes, section 9, count 30 x 10 = 300 feed points on each net. By the block's own count (integration notes, section 3) ``VDD`` has 243 = 27 x 9 but ``VSS`` only 244 of 28 x 9 = 252, because the straps over the southeast stack are cut, so the same rule gives fewer than 300 on ``VSS`` in the derivative. A source list written as the full lattice puts ``VSS`` sources where no strap is drawn
     - Minor
     - None needed. The derivative's supply sources were written by the block's script from the TopMetal1 straps drawn in its placed layout, which keeps only points on a drawn strap. None of its 30 straps of each net is cut, so both nets have 300 points. The block's 244 on ``VSS`` come from a 28th strap, near the east core edge, that is drawn only in part, not from straps cut over the southeast stack. Section 10.5 and the integration notes, sections 3 and 9, now give these counts
     - Sign-off static IR drop of the derivative's release run, with its supply sources
   * - V11
     - Late change on the four-lane base. ``rate_sum`` is formed from the CORDIC angle and the loop-state capture registers beside the ``u_state`` pins, and ``rate_new`` feeds the split sum, all inside the loop update. The southeast stack and its channels keep the block's geometry and the loop update stays at their mouths, so the paths into and out of ``rate_new`` see the block's placement, not the larger die. The loop-state channel is the block's (784.5 x 110 um), so its 10% (8,630 um2) stays free. The change is 194 mapped cells. Its ``k`` field crosses from the register unit to the loop update, about 12 spare buffers at 400 um (an estimate), and the block's change moved 10 cells (finding T8), about 220 of 300
     - Remark
     - None needed
     - ``make LEVEL=trk16 check-rate`` on both revisions; ECO stage report of cells added and moved; sign-off of ``trk16-eco``
   * - V12
     - Time base across the die. ``u_meas.time_now``, registered beside the time pins (y 612 to 1,003 um), reaches ``u_capture.judge_time`` at the west edge (48 bits, about 2,100 um) and the dump registers of all 16 slots (16 bits) in one cycle each, 180 um farther than in the block. About 1.5 ns of wire and 1.7 ns of register and clock overhead leave about 4 ns. Section 10.3 lists only the sample bus among the broadcasts
     - Remark
     - None needed
     - Sign-off setup of the derivative's release run
   * - V13
     - Records for every dump in the derivative: 16 records each 1,024 cycles (7.31 us) are 128 FIFO reads. At the four wait states that the interface allows a FIFO read, they take 640 ``hclk`` cycles (6.4 us, 88% of the slave's time, against 66% in the block). Interface specification, section 7, says only that firmware drains the FIFO sooner, and a slower reader loses whole, counted records
     - Minor
     - Interface specification, section 7, gives the read rate that CTRL bit 1 needs in each product (96 and 128 FIFO reads each 1,024 cycles, 65.6% and 87.5% of the slave's time at four wait states), and section 3.1 refers to it
     - Bench ``+test=workload`` at four lanes with CTRL bit 1 set, ``DROP_COUNT`` 0, every FIFO read held to at most four wait states
   * - V14
     - Section 7 places the southeast stack at core width - 784.5 um, flush with the east core edge, while section 10.3 keeps the block's 60 um setback and gives x = 1,402.4 um on the derivative's die, core width - 844.5 um. A floorplan drawn from section 7 puts the stack, its channels and the loop update 60 um further east than the layouts have them
     - Minor
     - Section 7 gives the southeast stack at core width - 844.5 um and its 60 um setback, as the floorplan settings have it for both products
     - Document change; floorplan check of both products
   * - V15
     - The integration notes give the block's clock as 1.921 ns of insertion and 0.294 ns of skew at the slow corner and its IR drop as 0.86 mV (0.07%), while section 10 of the design specification starts the derivative's estimates from run 025 (2.007 ns, 0.391 ns and 0.06%). The chip budgets the decimator's launch against the integration notes' figure, which then differs from the delivered block by 0.086 ns of insertion and 0.097 ns of spread
     - Minor
     - Integration notes, sections 3 and 4: the release 1.4 figures of run 025 (insertion 2.007 ns, skew 0.391 ns, IR drop 0.06%, with the run's power for the feed pitch). Section 9 says that the derivative's figures come from its own release run
     - Document change; ``make check-clock`` of the block's release run

The 160 MHz grade (design specification, section 11, interface
specification, section 7, and integration notes, section 10) was reviewed
before its layout runs from the requirements, the plan, those documents, the
grade's constraints, the kit's Liberty files and run record 030. Every case
asked for was worked: the read of each macro type at the slow corner, setup
and hold at every macro input at the slow and fast corners, the sample bus,
time count and AHB paths with the ``hresetn`` crossing, insertion and skew
from the clock entry to the southeast stack, the failing logic paths of run
030, the late change on the grade's base, scan shift and the change between
shift and capture, the workload's power, and the FIFO drain with a record
for every dump. Scan shift and the FIFO drain showed no fault. Shift keeps
the block's constraints at 40 ns, and the change of ``scan_en`` stays
untimed as the list of testbench weaknesses below says. The drain needs 96
reads in each 640 ``hclk`` cycles, 75.0% of the slave, as the interface
specification, section 7, gives. Delays are estimates from the kit's Liberty
at the slow corner with 5% OCV, with wire at 0.19 fF a um (the platform's
wire capacitance, 12% higher) and, below the clock tap, 0.7 ns a mm (design
specification, section 10.4). The RTL was read only to settle a case, and a
section named alone below is one of the design specification. The fixes are
proposals and stay open until the plan takes them. The findings of the
review of the 160 MHz grade are listed below.

.. list-table:: Review of the 160 MHz grade
   :header-rows: 1
   :widths: 5 28 9 29 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - SRAM reads at the slow corner with the planned distance and lead. A capture region spans about 100 um (single-port) or 150 um (two-port) of pin edge, so a register can stand 50 to 75 um from its pin and load it with about 0.016 to 0.018 pF, not 0.005 pF. Clock to data is then 5.217 to 5.234 ns (single-port) and 5.319 to 5.337 ns (two-port), and the flip-flop's setup, at the 0.105 ns data slew, 0.332 to 0.364 ns. The derate line of section 11.2 (0.02 ns, one leaf stage unshared) does not match run 030. Its worst read has the two clocks at 1.697 ns (late) and 1.800 ns (early), 1.616 and 1.895 ns without derates, and a slack of -0.475 ns against -0.507 ns from the listed items, so the common-path credit is about 0.03 ns and the derates on the unshared clock paths cost about 0.14 ns. With that cost and the check's least lead of 0.10 ns, taken without derates, a two-port read keeps about 0.03 to 0.09 ns, inside the 0.1 ns kept for sign-off's parasitics. A single-port read keeps 0.14 to 0.20 ns
     - Serious
     - Partly taken: the read-capture flops stand in front of their pins and the clock check holds each macro's lead at the slow corner to 0.10 ns (run record 031); no read fails on the routed base of run 031d-2. The check does not yet hold each read's slack. Proposed: the clock check holds each macro's worst read slack at the slow corner, with the derates and the common-path credit, to at least 0.1 ns on the tree-stage and routed layouts, in place of a lead without derates. Each macro's capture registers hang on leaves of the branch that drives its clock pin. Section 11.2 gives the budget at 0.018 pF with the measured common path and sets the two-port macros' least lead to 0.15 ns
     - Open. ``make LEVEL=trk160 check-clock`` on the tree-stage layout; sign-off setup of ``trk160`` at the slow corner
   * - W2
     - Lead of the loop-state macros. ``u_loop.stored_*`` load on the loop update's gated clock (its clock gate of section 6), while the ``A_CLK`` pins of ``u_state[0..2]`` sit on the free-running ``clk_core``, as the RTL has it. Taking a macro pin one buffer level up the free-running tree skips a leaf that no capture register shares, so it sets no lead against ``stored_*``, whose arrival is that of the gate and the gated subtree, balanced by the tree builder on its own. The derates then act on the gate (sg13g2_slgcp_1, 0.29 ns at the slow corner) and the whole gated subtree. These three macros hold 145 of the 207 failing reads of run 030
     - Serious
     - Open. On run 032m the clock check reads leads of -0.003 and 0.010 ns for ``u_state[0]`` and ``u_state[1]`` and 0.045 ns for ``u_pred[1]``, under the 0.10 ns that it holds, and 0.131 to 0.182 ns for the other macros (run record 032). Run 031c measured the loop-state leads at 0.76 to 0.81 ns with the block's tree bound and run 031d-2 at 0.21 to 0.27 ns with a bound of 0.10 ns, so the gated tree sets them, not the moved pin. Proposed: section 11.2 names the clock of each macro's capture registers, and the tree stage joins each macro clock pin, by query, to the net of the tree whose arrival lies 0.10 to 0.20 ns before the mean arrival of its capture registers, not to a fixed level. Moving ``stored_*`` to the free-running clock would also serve, but 172 flip-flops clocked in every cycle draw about 1.2 mW at 160 MHz (6.3 uW each at 140 MHz, finding T14), most of the margin of W9
     - Open. Clock check of each macro's lead against its own capture registers; sign-off setup of ``trk160`` on ``u_state[0..2]``
   * - W3
     - Insertion and skew from the northwest entry with the lead. In run 030, 1.697 / 1.05 = 1.616 ns is the block's earliest sink (2.007 - 0.391 ns, ``u_pred[0]`` ``A_CLK``) and 1.800 / 0.95 = 1.895 ns its capture register, so by the check's definition the lead of ``u_pred[0]`` in the block is already 0.28 ns, not the 0.10 ns that section 11.2 reads from derated arrivals. Taking every macro pin one level up lowers that earliest sink by a leaf stage, about 0.2 ns at the slow corner (section 10.4), and gives it a lead of about 0.48 ns. The capture registers then move to the pin edges. The farthest ``u_state[0]`` data-out pin lies about 780 um east of the channel mouth (run 030), near x 2,000 um and y 91 um on the die, about 3,250 um from the clock entry against the 2,853 um of the block's farthest sink, which adds about 0.27 ns below the tap. By the method of section 10.4 insertion becomes about 2.3 ns, not unchanged as section 11.2 says, and skew 0.391 + 0.27 + 0.2 = 0.86 ns against the cap of 0.6 ns
     - Serious
     - Partly taken: the grade bounds the tree's skew at 0.10 ns, which brought the clk_core sinks from 0.42-3.06 ns to 0.61-2.21 ns at the tree stage (run record 031). The routed clock check of run 032m gives insertion 2.313 ns and skew 0.550 ns at the slow corner, with the write flops one buffer below their leaf; three buffers took them to 2.821 and 1.061 ns (run 032l, run record 032). Proposed: a macro pin moves up only where its lead on the tree-stage layout is under 0.10 ns, and the clock check bounds the lead to 0.10 to 0.20 ns besides the skew. The check runs on the grade's tree-stage layout before routing, as for the derivative (run record 028). Section 11.2 and the integration notes, section 10, give the insertion estimate with the channel-end registers and the skew estimate from leads taken without derates
     - Open. ``make LEVEL=trk160 check-clock`` at every corner on the tree-stage layout and on both routed revisions
   * - W4
     - The hop after the read capture. Moving a capture register from the channel mouth to its pin moves up to about 780 um of wire from the read onto the next hop, from ``stored_*`` through the ``job_valid`` selects and the adders into ``rate_sum``, ``used_freq`` and the write data ``state_din`` (PH, CP, DUMPS and CR), which stay at the mouth. That is about 0.55 ns buffered, or the 0.684 ns of run 030's single ``sg13g2_buf_1``. These cones already fail on the block's layout at 6.25 ns (``rate_sum`` -0.445 ns from ``job_valid``, the write data -0.433 ns), and ``job_valid`` and ``stored_*`` meet at the same select gate, so one of the two inputs takes the new wire. Section 11.2 budgets only the read
     - Serious
     - Open. Run 031d-2 fails on this hop by 0.757 ns (job_valid to state_din); no RTL change is made until placement, sizing and the write-side regions have been tried. Proposed: the captured word is used from the pre-rotation step to the rate sum, so an RTL change gives these hops a second cycle inside the CORDIC's 16 steps, for example by re-registering the captured fields at the mouth or by loading ``stored_*`` in the capture step alone with a written two-cycle exception after it, at no cycle of the 28. It is made once for every product (section 11.5), and section 11.2 budgets the hop Run record 032 took the write-side flops to their pins too, with a drive-8 buffer beside each read-capture flop and the write flops clocked three buffers later; sign-off of run 032l still misses by 0.910 ns on 79 endpoints of the write data, whose last gates drive 0.15 to 0.17 pF across the channel, and no placement, margin, repair round or buffering of run record 032 closed it. Layout has therefore not closed this hop in three attempts; the RTL change proposed here is the next step, made once for every product.
     - Open. Sign-off setup of ``trk160`` on ``u_loop``; bench, all runs, after the RTL change
   * - W5
     - ``hresetn`` into ``u_rst_xcore`` at 6.25 ns. The check counts the ``hclk`` arrival at the reference register (0.762 ns in the block) on the launch side and ignores the ``clk_core`` latency on the capture side. By the plan's own figures the path closes only while that arrival stays below 0.73 ns, and section 11.1 names no step that brings it under the block's 0.762 ns. From the kit's Liberty the port buffer (sg13g2_buf_2, about 0.012 pF) takes 0.123 ns and the gate (sg13g2_and2_2 driving the four reset pins of both synchronizers, about 0.023 pF) 0.210 ns, 0.35 ns with the late derate, not 0.31 ns, and the recovery of sg13g2_sdfrbpq_1 at a 0.10 ns reset slew is 0.217 ns. That leaves 1.25 - 0.35 - 0.22 = 0.68 ns for the reference arrival, so the path misses by about 0.08 ns on the block's tree. Run 030 also names a test-mode multiplexer on this path, which the table of section 11.1 leaves out and which would add about 0.2 ns
     - Serious
     - Open. The crossing misses by 0.060 ns on the routed base of run 031d-2. Proposed: the release is one bit into a two-flip-flop synchronizer, and the outcome table of the interface specification, section 5.1, needs it at the first stage within one ``clk_core`` period of the pin. Time it from the pin, as the capture side is timed, with a bound of its own and the reason written, since the crossing bound serves the Gray pointers and the held data. The path then needs about 0.57 ns of 1.25 ns. Otherwise the plan needs a step that holds the ``hclk`` mean arrival below 0.68 ns, with no port buffer on ``hresetn`` Sign-off passed it at +0.11 ns on run 032a-6 and missed by 0.119 ns on run 032l (run record 032); moving the gate ahead of the port buffer was tried only together with another change (run 032j) and is not judged.
     - Open. Sign-off crossings and setup of ``trk160`` on ``hresetn``; bench ``+test=resets`` release sweep
   * - W6
     - Logic paths of run 030 at 6.25 ns. The 636 endpoints fail by up to 0.445 ns on the block's layout, and the evidence that synthesis and timing-driven placement close them is synthesis's own estimate, met with 0.009 ns to spare. That estimate has no placed wires or propagated clocks, and, unless synthesis applies them, no 5% derates, which alone cost about 0.27 ns on a 5.5 ns path. The lanes' 546 endpoints run from the head register into slot banks and dump registers that sit behind gates of their own, where the common clock path ends. No figure shows that placement recovers 0.45 ns, and the plan sets no point at which the RTL change of section 11.5 is decided
     - Minor
     - Open. Logic of the lanes and capture misses by at most 0.074 ns on run 031d-2; the loop update's misses are W4's. Proposed: synthesis at 6.25 ns with a written layout allowance in its setup uncertainty (about 0.4 ns), and section 11.5 gives the decision point, the grade's first timing-driven placement, with the worst logic slack after placement repair that calls for the RTL change
     - Open. Placement timing and sign-off setup of ``trk160``
   * - W7
     - Late change on the 160 MHz base. ``rate_new`` loads from ``rate_sum`` alone, a hop of a register and the load multiplexer, yet run 030 reads only 1.349 ns of slack into it at 6.25 ns, about 4.4 ns of data path, so its worst path is the step decode that selects the load, as into ``rate_sum``. The 1.761 ns that the block's clamp took is the change of the worst slack into the register, whichever path carries it, and the derivative's clamp took 2.363 ns. A maximum delay of 4.35 ns on every path into ``rate_new`` shortens the decode path, while the hop that the clamp lengthens keeps what placement gives it, so the 0.04 ns to spare does not show that the ECO revision closes. The plan also tries the clamp at 6.25 ns before the grade's netlist is fixed, but section 11.4 has no such step
     - Serious
     - Open. The trial of run 031e closed at -2.98 ns: the clamp's 13 drive-1 cells took 8.30 ns of data, spread up to 101.7 um from their target at the crowded mouth. Proposed: section 11.4 takes that trial, the late change's patch and ECO stage run on the grade's placed base at 6.25 ns before the netlist is fixed, with at least 0.1 ns of rate path slack as its gate. The target is set from the larger measured cost (2.363 ns) on the paths that the clamp lengthens, and ``rate_sum``, ``rate_new``, the copy of ``k`` and the rate cluster are placed together On the committed base of run 032l the clamp, taken as a block into twelve channel rows beside the loop-state mouth, left the write data at -3.64 ns and added 459 and moved 151 cells, over the 300 allowed (run record 032).
     - Open. Rate path check on both revisions of ``trk160``; sign-off of ``trk160-eco``
   * - W8
     - Setup at the macro inputs with the lead. Section 11.3 allows 6.25 - 0.59 - 0.2 - 0.2 = 5.26 ns from the launching clock edge to the pin but leaves out the macro clock's existing lead over the launching flip-flops, 0.37 to 0.57 ns at the slow corner (section 8.1), to which the grade's lead adds. The allowance is about 6.25 - 0.59 - 0.2 - 0.57 - 0.21 = 4.68 ns, the last term being the lead of 0.20 ns with the derate. The write-side paths (up to about 780 um, with about 0.5 ns of hold cells at the slow corner) still fit, and hold at the slow and fast corners only gains the lead, so no input fails
     - Note
     - Open. No input failed setup on the block's layout; on run 031d-2 four loop-state inputs fail by up to 0.606 ns through hold cells that drive the wire to the pin. Proposed: section 11.3 gives 4.68 ns With the write flops at the pins and clocked three buffers below their leaf (run record 032), no SRAM input fails setup on run 032l; 29 inputs break the macros' slew limit at sign-off where hold cells of the routed repair stood far from the pins.
     - Open. Sign-off setup and hold of ``trk160`` at the SRAM inputs
   * - W9
     - Power on the workload. Section 11.7 scales run 029's 48.79 mW by 160/140 to 55.76 mW and calls the estimate high because the ``hclk`` domain and leakage scale with it. Leakage is 0.014 mW and the ``hclk`` domain adds a seventh of its own power, while the items left out weigh more. The 1.4% more cells from synthesis at 6.25 ns add about 0.78 mW at the same mix, and the tree that reaches the channel ends (W3) adds clock buffers at about 3.1 uW each at 160 MHz (2.7 uW at 140 MHz, finding U13), about 0.3 mW for a hundred. The estimate is then about 56.8 mW, 1.5 mW under 58.3 mW, and re-clocking ``stored_*`` (W2) would take 1.2 mW of it
     - Note
     - Open. No power figure of the grade yet. Proposed: section 11.7 and the integration notes, section 10, give about 57 mW with these items, and the loop-state lead is built on the tree (W2), not by re-clocking
     - Open. Sign-off power of the grade's release run

Four defects of release 1.6 were found after its release, each with a
failing case on the RTL or in the flow. Each fix was made once for every
product, and a test that fails on release 1.6's RTL covers it. The findings
are listed below.

.. list-table:: Defects of release 1.6
   :header-rows: 1
   :widths: 5 28 9 29 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - One clean burst at its acquired frequency, carrier 1/8 cycle ahead, reset gains: the phase error grows to -0.483 cycle by dump 6 and slips, and the Doppler wanders between 66,634 and 90,518 against 65,536. The PLL law added its proportional term into the stored frequency, so the loop had three integrators and one zero and a pole radius above 1 for every gain (1.26 at the reset gains); the DLL was a double integrator (radius about 1.0025)
     - Serious
     - Each proportional term acts on the NCO for one update and is taken out by the next through the stored error, and the PLL gains an integral path (design specification, section 4.8, with the pole radius by gain). Loop-state bits 183 to 168 hold the last delay error
     - Bench ``+test=pll_lock``: every record against the model, and from the records alone a phase error below a quarter cycle at every dump and falling at the end
   * - D2
     - Samples that stop after a tracking dump until an acquisition is done, or pause 200 cycles after two slots of a lane dump in one sample: the second NCO load overwrites the first while the lane waits for a sample to hand it to its slot, and the slot's next record is wrong
     - Serious
     - The lane moves a waiting load into its slot's bank between turns, within five cycles of its arrival, whatever the sample spacing (design specification, section 4.7)
     - Bench ``+test=sample_gaps`` with the lane's assertion on; ``make lane-proof``, whose lone lane proves that no load is lost for any spacing of four cycles or more
   * - D3
     - ``hresetn`` alone after an odd number of core accesses, with 0.3 ns of skew between the crossing flops' clears: a clock edge inside the skew sees a new request and repeats the last SAT_RESTART. ``rst_core_n`` alone during a read in CORE_WAIT: the read ends OKAY with the previous access's data. Both resets cleared the crossing flops of both sides asynchronously while the decoders stayed out of reset
     - Serious
     - Each side's crossing reset is asserted by a chain on its own clock, the receiving side first and the sending side later (design specification, section 6). The ``rst_core_n`` crossing waiver names its end points
     - ``make crossing-sim``: the top level with one group of crossing flops cleared 0.3 to 1.0 ns late, the pin's fall swept over a clock period; ``make crossing-sim-bad`` on chains that assert with the pin
   * - D4
     - ``make signoff`` ran the reset simulation on the RTL whatever netlist it named, and the netlist target ran in neither CI nor ``make signoff``
     - Moderate
     - The four-state reset simulation runs on the final netlist of every revision in ``make signoff``
     - ``make reset-sim-gates`` on each final netlist, and ``make reset-sim-gates-bad`` on a copy of each base's netlist with the request toggle's reset tied high

One defect of release 1.7 was found after its release, with a failing case
on the RTL. The fix was made once for every product, and a test that fails
on release 1.7's RTL covers it.

.. list-table:: Defects of release 1.7
   :header-rows: 1
   :widths: 5 28 9 29 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D5
     - A fresh, clean burst at its acquired frequency, reset gains, carrier 0.465 cycle ahead of the slot at the payload start: the first two updates both see +0.494 cycle, the phase overshoots through half a cycle at dump 9, and the phase error slips again and again while the Doppler climbs to 107,748 against 65,536. Each slip stepped the proportional term by a quarter cycle against the motion and drove the rate integrator the same way again. Bursts up to 8,000 LSB off their acquired frequency failed at up to half of the phases
     - Serious
     - The proportional path takes the 16-bit, wrapping difference of the phase error and the stored one, and the rate integrator takes the phase error only within 1/8 cycle (design specification, section 4.8, with the pull-in by gain). The documents call usable only the gains that pull in from every phase, and give the reset gains' pull-in as 12,000 LSB
     - ``make pull-in-sim``: the bench's ``+test=pull_in`` and ``+test=pull_in_offset``, 200 carrier phases each at the acquired frequency and 12,000 LSB above it, every burst locked from dump 32 on; ``+test=pull_in_short`` in sign-off's bench; ``make pull-in-sim-bad`` on release 1.7's law

2 Weaknesses of the testbench
=============================

The testbench leaves the following open.

- The change of ``scan_en`` between shift and capture is timed in
  neither mode, since each mode holds it constant. It reaches the 35
  clock gates through more than ten buffer levels (finding P7).
- The loop update's wait assertion allows 600 cycles, about twice the
  longest queue's 313 (finding C5).
- HRDATA is judged only in read data phases, and IRQ only where an
  interrupt is expected (findings M2 and M3).
- The release sweep of ``hresetn`` places the release against
  ``clk_core`` only, so the phase of ``hclk`` is not controlled. RTL
  simulation always takes the release at the first edge, so the dropped
  outcome of cycle 3 is never seen. The sweep runs with one seed, places
  tracked records only (not missed-burst records), keeps the first entries
  32 cycles apart, so the five-cycle condition of section 5.1 is not
  exercised, and drops ``hresetn`` inside a record's write at one position
  only.
- ``+test=pll_lock`` judges lock on one clean burst at amplitude 4, with
  thresholds fitted to its trajectory (the smallest margin is 0.013 cycle,
  between dumps 20 and 21). The pull-in sweeps on the RTL are clean bursts
  at amplitude 4, at the acquired frequency and 12,000 LSB above it only;
  errors below the acquired frequency, noise, weaker signals and the other
  usable gains rest on the model alone, and sign-off's bench runs four of
  the 400 bursts. ``+test=random`` draws gains that include
  unstable settings, whose records are compared with the model but whose
  lock nothing judges, and no run judges the DLL's lock.
- The lane moves a load within five cycles, and the loop update sends two
  loads of one lane at least five cycles apart, so the margin is zero. The
  lane proof assumes loads at least five cycles apart, and no run sends them
  closer.
- ``make crossing-sim`` never finds a clock edge inside a skew window on the
  new RTL, since every crossing reset net falls right after an edge of its
  own clock. It shows that the two taps are ordered across both clocks at
  every phase of the fall, while the timing of the nets themselves is left
  to static timing. It does not cover the FIFO pointer crossing, and the
  reset chains get neither skew nor metastability.
- Sign-off's mutant draws of release 1.7 leave three survivors in the base
  (``u_search.take_q[0]`` stuck at 0, ``pass != 0`` stuck at 1 in
  ``u_search.abs_valid``, and ``u_capture.queue_entry`` never reset) and
  one more in the ECO revision: ``step[0]`` stuck at 0 in the decode of
  ``STEP_RATE_NEW`` for ``rate_clamped``, which also loads the flag in the
  next step, when ``rate_sum`` and ``k`` and so the clamp indication are
  unchanged. That survivor is taken as equivalent by reasoning; it was not
  simulated against the unchanged design.
- ``rst_core_n`` still clears the core domain, the register unit's state
  machine included, asynchronously. A fall within that reset tree's skew of
  a ``clk_core`` edge could leave the state machine half cleared for one
  edge and toggle the acknowledge once, which could end a waiting transfer
  with OKAY and wrong data. No test covers it.

The release 1.4 layout changes (grid spare flops on free-running trees,
shared SRAM tie cells, shift-mode hold and net buffering) were reviewed from
the requirements, the design specification and the plan of the changes,
before their layout runs. The cases were worked on the release 1.3 layouts
and reports. The findings are listed below.

.. list-table:: Review of the release 1.4 layout changes
   :header-rows: 1
   :widths: 5 28 9 29 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - A lock-up latch ends the chain walks. The scan trace and the ECO stage's chain walk pass only buffers, delay cells and inverters, so a latch between a Q and the next SCD gives no chain load and both stop (the ECO stage with an error). The scan shift simulation also reads the placed database by default, which holds neither the re-stitched order nor the latches
     - Serious
     - No latch was added: no chain hop missed hold before repair, so the chains keep their order (run record 021). The scan shift simulation of both revisions now runs on the final netlist
     - ``make scan-sim`` on the final netlist of both revisions in ``make signoff``
   * - U2
     - The ECO stage puts each new flop after the nearest flop on a chain of the same clock port, whatever its tree and leaf. On the re-stitched base a clamp flop on the loop update's gated leaves can land in a hop between two other trees without a latch, or between a launching flop and its lock-up latch, which then no longer sits on its launching clock
     - Moderate
     - None needed while the chains keep their location order and have no latch (run record 021). The ECO's new hops take the chain hops' hold margin
     - ECO sign-off hold in the shift mode at the fast corner
   * - U3
     - Leaf order depends on the corner. In the release 1.3 clock check the earliest and latest sinks are ``u_lane[0].u_lane.bank[1][10]`` and ``u_capture.head_epoch[42]`` at the slow corner, but ``u_meas.u_fifo[1]`` (A_CLK) and ``u_lane[1].u_lane.slot_dump[0][107]`` at the fast corner. The plan does not say which corner decides the later leaf, so a hop ordered from late to early at one corner can run from early to late at the other
     - Moderate
     - None needed, since the chains are not ordered by leaf. ``make scan-hold-report`` times each hop at all three corners
     - Sign-off hold in the shift mode at the slow and fast corners; ``make hold-origin`` before and after (run record 021)
   * - U4
     - A lock-up latch in shift at 25 MHz. The latch opens 20 ns after the launching edge, so hold at the capture flop gains about 20 ns less the skew (0.370 ns slow, 0.185 ns fast) and setup keeps about 20 ns less the latch delay at both corners. The chain length in simulation is unchanged, because the bit crosses the latch in the same shift cycle. The latch holds only if its clock pin is on the launching flop's own leaf, since on a later leaf the new bit passes the still open latch. The kit's only negative-level latches (sg13g2_dllr_1, sg13g2_dllrq_1) have a reset pin
     - Minor
     - None needed, since no latch is used
     - Sign-off hold in the shift mode; ``make scan-sim``
   * - U5
     - The reset rule of the floorplan check, a reset net driven through buffers only by a synchronizer's output flop, fails every correct grid flop. ``core_rst_n`` is the output of the ``test_mode`` bypass multiplexer ``_26484_`` (sg13g2_mux2_2, A0 from ``u_rst_core.stage2``, A1 from ``rst_core_n``), and the hclk side's reset leaves ``_25914_`` (sg13g2_mux2_1). A looser rule, any cell that loads the last stage's Q, passes the chain successor ``u_lane[0].u_lane.slot_dump[2][107]``, whose SCD sits on that net
     - Moderate
     - The rule names the bypass multiplexer whose functional input comes from the synchronizer's last stage through buffers, and rejects a register as the source
     - Floorplan check, bad case with a grid flop on the reset port (``make check-floorplan-bad``); sign-off crossings (run 024)
   * - U6
     - Free-running flops with port resets in the release 1.3 placed layout are the synchronizers' own (``u_rst_core`` on ``rst_core_n``, ``u_rst_xcore`` and ``u_rst_xhclk`` on ``rst_core_n & hresetn``) and 48 ``u_ahb`` flops on ``hresetn``. By the new rule ``grid_4_5``, ``grid_5_4`` and ``grid_5_5`` (274, 101 and 119 um away) take their domain from ``u_rst_core.stage2`` and get ``core_rst_n``, which is right. ``grid_6_5`` takes hclk from ``u_ahb.hrdata[26]`` (6 um) and, with ``grid_7_4``, ``grid_8_4`` and ``grid_9_4``, gets the crossing's reset, which a core reset alone also asserts. Every hclk register resets on ``hresetn`` alone (interface specification, section 5.1), so a register of a later change bound to such a spare would clear on ``rst_core_n``
     - Minor
     - Not taken. Every grid flop takes its clock's synchronized reset and no port (design specification, section 7.1). A later change that binds an ``hclk`` register, reset by ``hresetn`` alone, to a grid spare flop moves that flop's reset pin to ``hresetn`` as part of the change
     - Sign-off crossings (run 024)
   * - U7
     - A constant SRAM pin left open by the tie step, or tied to the wrong level. With one of ``u_state[0]``'s 139 low pins open the planned count still finds ceil(138 / 8) = 18 low ties and passes. LVS compares the layout with the netlist written from the same database, so it passes too. Only equivalence at the macro pins and gate simulation see it, at sign-off. A router open in a shared tie net is an LVS fault
     - Moderate
     - Taken. The floorplan check takes the constant pins and their levels from the synthesized netlist and requires each on a tie of its level and macro
     - Floorplan check, bad cases with a constant pin left open and one moved to a tie of the other level; ``make equiv`` on the placed base (run 022b); sign-off LVS and equivalence (run 024)
   * - U8
     - Ties beside the wrong edge. Five of the nine macros (``u_state[0]``, ``u_state[2]``, ``u_pred[1]``, ``u_bank[0]`` and ``u_bank[1]``) stand mirrored, with their pins on the north edge, so a tie just below the pin edge lands on the macro. In the 110 um channel of ``u_state[0]`` and ``u_state[1]`` both pin edges face each other with pins at the same x, so a displaced tie comes nearer to the other macro's pins. No tie in the plan drives two macros or two edges, because every pin of a macro lies on one edge
     - Moderate
     - Taken. Each tie stands on the logic side of its own macro's pin edge, found from the placed orientation, within the reach of the design specification, section 7.2
     - Floorplan check of each tie's side and reach, with a bad case of a tie on pins of two macros
   * - U9
     - The expected tie count ceil(pins / N) holds only while the span L is long. With the release 1.3 pin positions and N = 8, grouping along each edge gives 267 ties at L = 200 um, as the formula does, but 275 at 100 um and 320 at 50 um, because 8 consecutive high pins of a 256x32 macro spread over 236 um. If the derived L is shorter, the check fails a correct layout
     - Minor
     - Taken. The check forms the expected groups from the macros' pin positions with the same N and L
     - Floorplan check on the placed base (runs 022b and 024)
   * - U10
     - A lane guide "near the core's utilization". The core's figure counts the macros, 57.0% placed in release 1.3 (923,726 um2 of cells and 637,512 um2 of macros on 2,041 x 1,342 um), while the cells fill 45% of the rows. A region held near 57% is a quarter denser than the rows around it, and no check measures it
     - Moderate
     - Not applicable. No guide was written: with the placement's late repairs alone each lane forms in one piece (run record 023)
     - Unit picture of run 024
   * - U11
     - Count limit of the spares. The spares and their ties (1,287 cells) must stay within 3% of the placed cells, so the check fails a correct layout below 42,900 cells. The first two changes bring 48,620 to about 45,900 (950 clock buffers and 1,776 ties fewer, 2.8%), and the 1,729 shift hold cells and 7,105 buffers and inverters of the other two can take off the remaining 3,000
     - Minor
     - The limit stays 3% of the placed cells of the delivered layout, the count of the release tables. The floorplan check takes the share there in ``make signoff`` and only reports it at placement (design specification, section 7.1)
     - ``make check-floorplan-final``, bad case with the floorplan's cells as the delivered layout
   * - U12
     - The hold margin set for each class from its measured need. The release 1.3 routed layout holds +0.073 ns with 0.10 ns, and a separate timing of the clock-tree stage read 0.083 ns worse than that stage's own report (finding P2). A scan margin taken from clock-tree stage slacks does not cover the change to the routed layout at the fast corner
     - Moderate
     - Taken. The chain hops' margin of 0.07 ns covers their worst fast-corner loss from the tree stage to the routed layout (0.067 ns), and the function-mode margin stays 0.10 ns (design specification, section 8.1)
     - Sign-off hold in both modes at the slow and fast corners, on both revisions (run 024); ``make hold-origin``
   * - U13
     - Clock power when gated trees lose their spare flops. In the release 1.3 tree the 25 grid flops on gated clocks sit on 16 gated trees, not nine. The slot trees of 270 to 272 sinks with a spare average 96 buffers, and those without 76. The builder plans each tree's skew within 171 ps, so one far sink pulls delay buffers into the tree's other branches. The measured move of these flops to free-running leaves (2,861 to 1,911 buffers, 52.65 to 50.05 mW) gives about 2.7 uW a buffer and leaves 0.95 mW under the 51.0 mW goal
     - Remark
     - None needed. The tree count is corrected in the run record of the change
     - Clock buffers and sign-off power of the first run of the change
   * - U14
     - Antenna on a shared tie net. An SRAM input has 0.20 um2 of gate (A_DLY 0.34 um2), which allows about 200 um of 0.2 um wire at a ratio of 200 before a diffusion joins it. A tie at the middle of a 200 um group leaves at most 100 um to either side
     - Remark
     - None needed
     - Sign-off antenna on both revisions
