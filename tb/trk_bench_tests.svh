// ----------------------------------------------------------------------------
// trk_bench_tests.svh : directed and random runs of the testbench
// ----------------------------------------------------------------------------

    // ======================================================================
    // Common steps
    // ======================================================================

    task check_counts(int missed, int dropped, string what);
      reg_expect(MISSED_COUNT, missed, {what, ", MISSED_COUNT"});
      reg_expect(DROP_COUNT, dropped, {what, ", DROP_COUNT"});
    endtask

    // STATUS flag set, then cleared by writing one to it
    task check_status_flag(int bit_index, string what);
      logic [31:0] data;
      reg_read(STATUS, data);
      if (!data[bit_index]) fail($sformatf("%s: STATUS bit %0d not set (0x%08h)", what,
                                           bit_index, data));
      reg_write(STATUS, 32'(1) << bit_index);
      reg_read(STATUS, data);
      if (data[bit_index]) fail($sformatf("%s: STATUS bit %0d not cleared by W1C", what,
                                          bit_index));
    endtask

    task evaluate_now();
      drain();
      board.evaluate(0);
    endtask

    function trk_burst last_burst();
      if (model.bursts.size() == 0) return null;
      return model.bursts[model.bursts.size() - 1];
    endfunction

    task wait_judged(trk_burst b);
      if (b == null) return;
      do begin
        wait_cycles(64);
        model.judge();
      end while (b.outcome == PENDING);
    endtask

    // ======================================================================
    // Workload
    // ======================================================================

    // One burst on each channel, preambles 4,160 cycles apart and 64 intervals
    // each, every dump recorded. It is also the power workload.
    task test_workload();
      logic [47:0] start;
      logic [47:0] epochs [CHANNELS];
      logic [63:0] valid;
      int          tracked;

      firmware_on = 1;
      set_ctrl(32'h3);
      start = sample_epoch(6000);

      for (int k = 0; k < CHANNELS; k++) begin
        epochs[k] = start + 48'(4160 * k);
        schedule(k, (5 * k + 3) % SATS, epochs[k], 64, random.range(2, 20),
                 random.range(-3, 3), random_doppler(), random.range(-1200, 1200), 1.0,
                 k < 8);
      end
      for (int k = 8; k < CHANNELS; k++) begin
        wait_until(epochs[k - 8] + 48'd400);
        push(k, (5 * k + 3) % SATS, 64);
      end

      drain();
      board.evaluate(1);
      tracked = board.bursts_tracked();
      $display("FIGURE bursts_tracked %0d", tracked);
      $display("FIGURE loop_update_cycles %0d", board.update_cycles);
      $display("workload: longest write_stamp - dump_stamp %0d", board.write_delay_max);
      if (tracked < CHANNELS) fail($sformatf("workload: only %0d bursts tracked at once", tracked));
      check_counts(0, 0, "workload");
      valid = '0;
      for (int k = 0; k < CHANNELS; k++) valid[(5 * k + 3) % SATS] = 1'b1;
      reg_expect(SAT_VALID_LO, valid[31:0], "workload, SAT_VALID_LO");
      reg_expect(SAT_VALID_HI, valid[63:32], "workload, SAT_VALID_HI");
    endtask

    // ======================================================================
    // Phase lock
    // ======================================================================

    // One clean burst with the prediction's frequency and delay exact and its
    // carrier 1/8 cycle ahead of the slot's phase at the payload start. The
    // first dumps read about 0.154 cycle, because the carrier table's index
    // drops 1/32 cycle of phase on average. Beside the model, the records
    // alone must show the PLL pulling in. Every phase error stays below a
    // quarter cycle, those of the last eight dumps below 3/4 of the first,
    // the last four fall, the last below half the first, and the Doppler of
    // the last dump lies within half its largest offset from the true one.
    task test_pll_lock();
      localparam int INTERVALS = 24;
      localparam int BOUND     = 16'h4000;
      localparam int DELAY     = 100;
      localparam logic [23:0] DOPPLER = 24'h010000;
      logic [47:0] epoch;
      trk_emitter  emitter;
      trk_burst    b;
      record_t     records [$];
      int          error [INTERVALS];
      int          offset [INTERVALS];
      int          first;
      int          tail;
      int          swing;

      firmware_on  = 1;
      signal.noise = 0.0;
      set_ctrl(32'h3);
      reg_write(SEARCH_CFG, 32'h0400_4000);

      epoch = sample_epoch(6000);
      commit(5, make_prediction(epoch, DOPPLER, 24'h0, 16'(DELAY)));
      emitter       = signal.add(epoch, DELAY, DOPPLER, 4.0, INTERVALS);
      emitter.phase = 24'h200000 - 24'((PAYLOAD_GAP + DELAY) * int'(DOPPLER));
      push(0, 5, INTERVALS);
      b = last_burst();

      drain();
      records = board.tracked[0];
      board.evaluate(0);
      signal.noise = 1.0;
      reg_write(SEARCH_CFG, SEARCH_CFG_RESET);

      if (b.outcome != STARTED || b.f_star != DOPPLER || b.t_star != DELAY)
        fail($sformatf("bench: pll_lock burst %0s with bin 0x%06h and delay %0d",
                       b.outcome.name(), b.f_star, b.t_star));
      if (records.size() != INTERVALS) begin
        fail($sformatf("pll_lock: %0d records of channel 0, not %0d", records.size(),
                       INTERVALS));
        return;
      end

      // figures from the records alone
      swing = 0;
      for (int k = 0; k < INTERVALS; k++) begin
        if (records[k].dump_index != 6'(k) || records[k].satellite != 6'd5)
          fail($sformatf("pll_lock: record %0d out of place: %s", k, record_text(records[k])));
        error[k]  = int'($signed(records[k].phase_error));
        offset[k] = int'($signed(records[k].doppler)) - int'(DOPPLER);
        if (error[k] < 0) error[k] = -error[k];
        if ((offset[k] < 0 ? -offset[k] : offset[k]) > swing)
          swing = offset[k] < 0 ? -offset[k] : offset[k];
        $display("pll_lock: dump %2d phase error %7.4f cycle doppler %0d",
                 k, real'($signed(records[k].phase_error)) / 65536.0,
                 int'($signed(records[k].doppler)));
      end

      // lock property
      first = error[0];
      tail  = 0;
      for (int k = 0; k < INTERVALS; k++) begin
        if (error[k] >= BOUND)
          fail($sformatf("pll_lock: dump %0d phase error %0.4f cycle, a quarter or more",
                         k, real'(error[k]) / 65536.0));
        if (k >= INTERVALS - 8 && error[k] > tail) tail = error[k];
      end
      $display("pll_lock: |phase error| first %0.4f, largest of the last eight %0.4f, last four %0.4f %0.4f %0.4f %0.4f cycle",
               real'(first) / 65536.0, real'(tail) / 65536.0,
               real'(error[INTERVALS - 4]) / 65536.0, real'(error[INTERVALS - 3]) / 65536.0,
               real'(error[INTERVALS - 2]) / 65536.0, real'(error[INTERVALS - 1]) / 65536.0);
      $display("pll_lock: doppler offset at the last dump %0d, largest %0d",
               offset[INTERVALS - 1], swing);
      if (4 * tail >= 3 * first)
        fail("pll_lock: phase error of the last eight dumps not below 3/4 of the first");
      for (int k = INTERVALS - 3; k < INTERVALS; k++) begin
        if (error[k] >= error[k - 1])
          fail($sformatf("pll_lock: |phase error| does not fall from dump %0d to %0d", k - 1, k));
      end
      if (2 * error[INTERVALS - 1] >= first)
        fail("pll_lock: last phase error not below half the first");
      if (2 * (offset[INTERVALS - 1] < 0 ? -offset[INTERVALS - 1] : offset[INTERVALS - 1]) >= swing)
        fail("pll_lock: doppler at the last dump not within half its largest offset");
      check_counts(0, 0, "pll_lock");
    endtask

    // ======================================================================
    // Pull-in
    // ======================================================================

    // Clean bursts of 48 intervals on satellite 10, each after a restart of
    // it, so that every one is fresh. The prediction has Doppler 0x010000,
    // rate 0 and code delay 100, the signal amplitude 4 and no noise, and the
    // signal's carrier phase at the payload's first sample is step * 0.005
    // cycle. The signal's frequency lies offset LSB above the prediction's,
    // and the bin step puts the prediction's bin nearest, so the search must
    // give f* = 0x010000 and t* = 100. Every burst must be locked from dump
    // 32 on: every phase error of dumps 32 to 47 below a quarter cycle, and
    // the doppler field of dump 47 within 1,024 LSB of the signal's.
    // +pull_first and +pull_count pick a part of the steps.
    task test_pull_in(int offset, logic [15:0] bin_step, int first = 0, int count = 200);
      localparam int INTERVALS = 48;
      localparam int STEPS     = 200;
      localparam int BOUND     = 16'h4000;
      localparam int DELAY     = 100;
      localparam int SETTLED   = 1024;
      localparam int SAT       = 10;
      localparam logic [23:0] DOPPLER = 24'h010000;
      logic [23:0] signal_doppler;
      logic [47:0] epoch;
      trk_emitter  emitter;
      trk_burst    b;
      record_t     records [$];
      int          lost;
      int          runs;
      int          worst;
      int          error;
      int          slip_dump;
      int          last_offset;
      real         phase;
      string       misses;

      void'($value$plusargs("pull_first=%d", first));
      void'($value$plusargs("pull_count=%d", count));
      signal_doppler = DOPPLER + 24'(offset);
      firmware_on  = 1;
      signal.noise = 0.0;
      set_ctrl(32'h3);
      reg_write(SEARCH_CFG, {16'h0400, bin_step});
      lost   = 0;
      runs   = 0;
      misses = "";

      for (int step = first; step < first + count && step < STEPS; step++) begin
        phase = 0.005 * step;
        runs++;
        restart(SAT);
        epoch = sample_epoch(3000);
        commit(SAT, make_prediction(epoch, DOPPLER, 24'h0, 16'(DELAY)));
        emitter       = signal.add(epoch, DELAY, signal_doppler, 4.0, INTERVALS);
        emitter.phase = 24'((longint'(step) * 64'd16777216) / STEPS) - 24'((PAYLOAD_GAP + DELAY) * int'(signal_doppler));
        push(0, SAT, INTERVALS);
        b = last_burst();
        drain();
        records = board.tracked[0];
        board.evaluate(0);

        if (b.outcome != STARTED || b.f_star != DOPPLER || b.t_star != DELAY) begin
          fail($sformatf("bench: pull-in burst at phase %0.3f %0s with bin 0x%06h and delay %0d",
                         phase, b.outcome.name(), b.f_star, b.t_star));
          continue;
        end
        if (records.size() != INTERVALS) begin
          fail($sformatf("pull_in: phase %0.3f gave %0d records of channel 0, not %0d",
                         phase, records.size(), INTERVALS));
          continue;
        end
        worst     = 0;
        slip_dump = -1;
        for (int k = 0; k < INTERVALS; k++) begin
          if (records[k].dump_index != 6'(k) || records[k].satellite != 6'(SAT))
            fail($sformatf("pull_in: record %0d out of place: %s", k, record_text(records[k])));
          error = int'($signed(records[k].phase_error));
          if (error < 0) error = -error;
          if (k >= 32 && error > worst) worst = error;
          if (k >= 32 && error >= BOUND && slip_dump < 0) slip_dump = k;
          if (count <= 2)
            $display("pull_in: dump %2d phase error %7.4f cycle doppler %0d magnitude 0x%04h code phase 0x%08h",
                     k, real'($signed(records[k].phase_error)) / 65536.0,
                     int'($signed(records[k].doppler)), records[k].magnitude, records[k].code_phase);
        end
        last_offset = int'($signed(records[INTERVALS - 1].doppler)) - int'(signal_doppler);
        $display("pull_in: offset %0d phase %0.3f %0s, largest |phase error| of dumps 32 to 47 %0.4f cycle, doppler at dump 47 %0d (%0d off the signal)",
                 offset, phase,
                 slip_dump >= 0 ? "NOT LOCKED" : (last_offset > SETTLED || last_offset < -SETTLED)
                                                 ? "NOT SETTLED" : "locked",
                 real'(worst) / 65536.0, int'($signed(records[INTERVALS - 1].doppler)), last_offset);
        if (slip_dump >= 0) begin
          lost++;
          misses = {misses, $sformatf(" %0.3f (dump %0d)", phase, slip_dump)};
        end else if (last_offset > SETTLED || last_offset < -SETTLED) begin
          lost++;
          misses = {misses, $sformatf(" %0.3f (doppler %0d off)", phase, last_offset)};
        end
      end
      $display("pull_in: offset %0d, %0d bursts, %0d not locked", offset, runs, lost);
      if (lost > 0)
        fail($sformatf("pull_in: offset %0d, %0d of %0d bursts not locked from dump 32, at phases%0s",
                       offset, lost, runs, misses));
      signal.noise = 1.0;
      reg_write(SEARCH_CFG, SEARCH_CFG_RESET);
      check_counts(0, 0, "pull_in");
    endtask

    // The two phases at which release 1.7's law slipped at the acquired
    // frequency, and the two that the model finds worst at the offset
    task test_pull_in_short();
      test_pull_in(0, 16'h4000, 93, 2);
      test_pull_in(PULL_IN_OFFSET, 16'h8000, 7, 1);
      test_pull_in(PULL_IN_OFFSET, 16'h8000, 199, 1);
    endtask

    // ======================================================================
    // Sample spacing
    // ======================================================================

    // waits for the samples of every burst's last update, then for the FIFO
    // to empty, since pauses and late samples stretch the bursts in time
    task drain_bursts();
      foreach (model.bursts[i]) begin
        wait_judged(model.bursts[i]);
        if (model.bursts[i].outcome == STARTED)
          while (model.sample_count() < model.bursts[i].last_sample + LATENCY + 64)
            wait_cycles(64);
      end
      drain();
    endtask

    function longint stamp_gap(int later, int earlier);
      return gap(model.sample_time[later], model.sample_time[earlier]);
    endfunction

    // write stamp of a record that firmware has read and the scoreboard
    // still holds
    function logic [47:0] dump_write_stamp(int channel, int dump_index);
      foreach (board.tracked[channel][i])
        if (board.tracked[channel][i].dump_index == 6'(dump_index))
          return board.tracked[channel][i].write_stamp;
      fail($sformatf("bench: no record of channel %0d, dump %0d", channel, dump_index));
      return '0;
    endfunction

    // Lane 0 alone: a pause of 3,600 cycles across an acquisition behind a
    // tracking dump, a pause of 200 cycles after two slots dump in one
    // sample, and samples up to two cycles late with every slot busy.
    task sample_gaps_lane0();
      logic [47:0] start;
      trk_burst    tracking;
      trk_burst    acquired;
      trk_burst    second;
      int          preamble_end;
      int          boundary;
      int          hold;
      int          first;
      int          spacings [3];

      firmware_on = 1;
      set_ctrl(32'h3);

      // Channel 1 tracks, and channel 0's preamble starts three preambles
      // after its own. The samples stop four samples after channel 1's first
      // dump boundary behind that preamble, before the update's load leaves
      // the loop update unit, and resume 3,600 cycles after the preamble's
      // last sample, when channel 0's acquisition is done.
      start = sample_epoch(6000);
      schedule(1, 10, start, 30, 20, 0, random_doppler(), 0, 2.0);
      tracking = last_burst();
      schedule(0, 11, start + 48'(3 * 4 * PREAMBLE), 1, 12, 0, random_doppler(), 0, 2.0);
      acquired = last_burst();
      wait_judged(tracking);
      preamble_end = tracking.first_sample + 4 * PREAMBLE - 1;
      boundary     = tracking.payload + DUMP - 1;
      while (boundary <= preamble_end) boundary += DUMP;
      hold = 3600 - 4 * (boundary + 4 - preamble_end);
      if (hold < 4) fail($sformatf("bench: pause of %0d cycles after sample %0d", hold, boundary + 4));
      pace.pause(boundary + 4, hold);
      quiet_after = quiet_after + 48'(hold);
      drain_bursts();
      board.evaluate(0);

      if (acquired.outcome != STARTED || acquired.first_sample + PREAMBLE - 1 != preamble_end)
        fail($sformatf("bench: channel 0's preamble does not end at sample %0d", preamble_end));
      if (stamp_gap(boundary + 5, preamble_end) != 3600 || stamp_gap(boundary + 5, boundary + 4)
          != hold)
        fail("bench: samples did not pause as planned");
      $display("sample_gaps: channel 1 dumps at sample %0d, %0d samples after channel 0's preamble; %0d cycles without samples after sample %0d",
               boundary, boundary - preamble_end, hold, boundary + 4);

      // slots 1 and 2 of lane 0 dump in one sample, then 200 cycles pass
      // without a sample
      start = sample_epoch(6000);
      schedule(1, 12, start, 8, 9, 0, random_doppler(), 0, 2.0);
      tracking = last_burst();
      schedule(2, 13, start + 48'(4 * PREAMBLE), 4, 9, 0, random_doppler(), 0, 2.0);
      second = last_burst();
      wait_judged(second);
      if (second.outcome != STARTED || (second.payload - tracking.payload) % DUMP != 0)
        fail("bench: the dumps of channels 1 and 2 do not fall in one sample");
      boundary = second.payload + DUMP - 1;
      pace.pause(boundary, 200);
      quiet_after = quiet_after + 48'd200;
      drain_bursts();
      board.evaluate(0);
      if (stamp_gap(boundary + 1, boundary) != 200)
        fail("bench: no pause of 200 cycles after the common dump");
      $display("sample_gaps: channels 1 and 2 dump at sample %0d, then 200 cycles without samples",
               boundary);

      // every slot of lane 0 busy while samples come up to two cycles late
      pace.late_max = 2;
      first = model.sample_count();
      start = sample_epoch(6000);
      for (int k = 0; k < SLOTS; k++)
        schedule(k, 14 + k, start + 48'(6200 * k), 20 - 4 * k, random.range(2, 20),
                 random.range(-3, 3), random_doppler(), random.range(-1200, 1200), 2.0);
      drain_bursts();
      board.evaluate(0);
      pace.late_max = 0;

      spacings = '{0, 0, 0};
      for (int n = first + 1; n < model.sample_count() - 1; n++) begin
        longint spacing;
        spacing = stamp_gap(n, n - 1);
        if (spacing < 4 || spacing > 6) fail($sformatf("bench: samples %0d cycles apart", spacing));
        else spacings[spacing - 4]++;
      end
      $display("sample_gaps: %0d samples 4 cycles apart, %0d 5 apart, %0d 6 apart",
               spacings[0], spacings[1], spacings[2]);
      check_counts(0, 0, "sample_gaps");
    endtask


    // NCO loads that reach a lane while no samples come, or while samples
    // come late: every load must still take effect at its boundary, for any
    // spacing of four cycles or more, in every lane.
    task test_sample_gaps();
      localparam int LEAD = 1797;
      logic [47:0] start;
      logic [47:0] epochs [CHANNELS];
      trk_burst    tracking [2];
      trk_burst    acquired;
      int          channels [3];
      int          delay;
      int          boundary [LANES];
      int          hold [LANES][2];
      int          first;
      int          channel;
      int          spacings [4];

      sample_gaps_lane0();

      firmware_on = 1;
      set_ctrl(32'h3);

      // Pauses, one lane at a time. Slots 1 and 2 track with common dump
      // boundaries, and the search for a third slot of the lane ends in the
      // update of slot 1's dump at one of them, so that the acquisition is
      // served between the two updates. The samples pause at that dump while
      // three loads arrive 5 and 33 cycles apart, and at the next common dump
      // while two loads arrive 28 cycles apart. The pauses end near the
      // arrival of the last load, two cycles later in each lane than in the
      // lane before.
      for (int lane = 0; lane < LANES; lane++) begin
        channels = '{SLOTS * lane + 1, SLOTS * lane + 2, SLOTS * lane + (lane % 2 == 0 ? 0 : 3)};
        delay    = random.range(4, 24);

        // The search result reaches the loop update unit 3,111 cycles after
        // the preamble's last sample. The third preamble starts LEAD samples
        // before the common dump, so the acquisition comes 15 cycles after
        // the dump, in the first update.
        start = sample_epoch(3000);
        schedule(channels[0], 10 + 3 * lane, start, 8, delay, 0, random_doppler(), 0, 2.0);
        tracking[0] = last_burst();
        schedule(channels[1], 11 + 3 * lane, start + 48'(4 * PREAMBLE), 4, delay, 0,
                 random_doppler(), 0, 2.0);
        tracking[1] = last_burst();
        schedule(channels[2], 12 + 3 * lane,
                 start + 48'(4 * (PREAMBLE + PAYLOAD_GAP + delay + 2 * DUMP - 1 - LEAD)),
                 2, random.range(4, 24), 0, random_doppler(), 0, 2.0);
        acquired = last_burst();

        // slot 2's update writes 63 and 58 cycles after the dump sample
        wait_judged(tracking[1]);
        boundary[lane] = tracking[1].payload + 2 * DUMP - 1;
        hold[lane][0]  = 61 + 2 * lane;
        hold[lane][1]  = 57 + 2 * lane;
        pace.pause(boundary[lane], hold[lane][0]);
        pace.pause(boundary[lane] + DUMP, hold[lane][1]);
        quiet_after = quiet_after + 48'(hold[lane][0] + hold[lane][1]);
        if (tracking[0].outcome != STARTED || tracking[1].outcome != STARTED
            || tracking[1].payload - tracking[0].payload != 4 * DUMP)
          fail($sformatf("bench: lane %0d, channels %0d and %0d do not dump in one sample", lane,
                         channels[0], channels[1]));

        wait_judged(acquired);
        if (acquired.outcome != STARTED || acquired.first_sample + LEAD != boundary[lane])
          fail($sformatf("bench: lane %0d, channel %0d does not start %0d samples before sample %0d",
                         lane, channels[2], LEAD, boundary[lane]));
        while (model.sample_count() <= boundary[lane] + DUMP + 1) wait_cycles(64);
        if (stamp_gap(boundary[lane] + 1, boundary[lane]) != hold[lane][0]
            || stamp_gap(boundary[lane] + DUMP + 1, boundary[lane] + DUMP) != hold[lane][1])
          fail($sformatf("bench: lane %0d, samples did not pause as planned", lane));
      end
      drain_bursts();

      // acquisition served between the updates
      for (int lane = 0; lane < LANES; lane++) begin
        longint spacing [2];
        for (int k = 0; k < 2; k++)
          spacing[k] = gap(dump_write_stamp(SLOTS * lane + 2, 1 + k),
                           dump_write_stamp(SLOTS * lane + 1, 5 + k));
        if (spacing[0] != 33 || spacing[1] != 28)
          fail($sformatf("bench: lane %0d, updates of common dumps %0d and %0d cycles apart, not 33 and 28",
                         lane, spacing[0], spacing[1]));
        $display("sample_gaps: lane %0d dumps at samples %0d and %0d, updates %0d and %0d cycles apart, pauses of %0d and %0d cycles",
                 lane, boundary[lane], boundary[lane] + DUMP, spacing[0], spacing[1],
                 hold[lane][0], hold[lane][1]);
      end
      board.evaluate(0);

      // Late samples, with every slot of every lane busy. The preambles come
      // at the full rate, lane by lane, and the bursts end together. The
      // samples come up to three cycles late from the last preamble on.
      start = sample_epoch(6000);
      for (int k = 0; k < CHANNELS; k++) begin
        epochs[k] = start + 48'(4160 * k);
        channel   = SLOTS * (k % LANES) + k / LANES;
        schedule(channel, 24 + k, epochs[k], 2 + 4 * (CHANNELS - 1 - k), random.range(2, 20),
                 random.range(-3, 3), random_doppler(), random.range(-1200, 1200), 2.0, k < 8);
      end
      for (int k = 8; k < CHANNELS; k++) begin
        wait_until(epochs[k - 8] + 48'd400);
        channel = SLOTS * (k % LANES) + k / LANES;
        push(channel, 24 + k, 2 + 4 * (CHANNELS - 1 - k));
      end
      wait_until(epochs[CHANNELS - 1] + 48'd8);
      pace.late_max = 3;
      first = model.sample_count();
      drain_bursts();
      board.evaluate(0);
      pace.late_max = 0;

      spacings = '{0, 0, 0, 0};
      for (int n = first + 1; n < model.sample_count() - 1; n++) begin
        longint spacing;
        spacing = stamp_gap(n, n - 1);
        if (spacing < 4 || spacing > 7) fail($sformatf("bench: samples %0d cycles apart", spacing));
        else spacings[spacing - 4]++;
      end
      $display("sample_gaps: %0d samples 4 cycles apart, %0d 5 apart, %0d 6 apart, %0d 7 apart",
               spacings[0], spacings[1], spacings[2], spacings[3]);
      check_counts(0, 0, "sample_gaps");
    endtask

    // ======================================================================
    // Design review findings
    // ======================================================================

    task test_review();
      logic [47:0] epoch;
      logic [47:0] base;
      trk_burst    b;
      int          missed;

      firmware_on = 1;
      set_ctrl(32'h3);
      missed = 0;

      // R2: epoch after the 48-bit wrap while tk_time is still below it; a
      // plain unsigned compare would start it at once
      epoch = sample_epoch(int'(48'hffff_ffff_ffff - tk_value) + 2000);
      if (epoch > tk_value) fail("bench: review run does not reach the 48-bit wrap");
      schedule(1, 11, epoch, 3, 6, 1, random_doppler(), 300, 2.0);
      evaluate_now();

      // R2: epoch in the past, far beyond the window
      commit(10, make_prediction(tk_in(-50000), 24'h001000, 24'h0, 16'd8));
      push(0, 10, 2);
      b = last_burst();
      wait_judged(b);
      missed++;
      evaluate_now();
      check_counts(missed, 0, "R2 past epoch");
      check_status_flag(2, "R2 past epoch");

      // R2: epoch 2^24 + 100 cycles in the past, whose low 24 bits alone
      // would lie inside the window
      commit(9, make_prediction(tk_in(-(1 << 24) - 100), 24'h001000, 24'h0, 16'd8));
      push(0, 9, 2);
      b = last_burst();
      wait_judged(b);
      missed++;
      evaluate_now();
      check_counts(missed, 0, "R2 epoch 2^24 cycles past");

      // R2: d = 0 at the first sample of the window
      schedule(2, 12, sample_epoch(3000), 2, 9, -2, random_doppler(), -500, 2.0);
      evaluate_now();

      // R2: d = W - 1 and d = W at the first sample that reaches the epoch,
      // with a window of three and then two cycles
      reg_write(SEARCH_CFG, {16'd3, search_shadow[15:0]});
      schedule(3, 13, sample_epoch(3000) - 48'd2, 2, 4, 0, random_doppler(), 0, 2.0);
      evaluate_now();
      reg_write(SEARCH_CFG, {16'd2, search_shadow[15:0]});
      commit(14, make_prediction(sample_epoch(3000) - 48'd2, 24'h0, 24'h0, 16'd4));
      push(4, 14, 2);
      missed++;
      evaluate_now();
      check_counts(missed, 0, "R2 d = W");
      reg_write(SEARCH_CFG, SEARCH_CFG_RESET);

      // R2 and R1 at the capture unit's edge: the next window opens while a
      // preamble is written, and the capture unit frees at the sample where
      // d = W - 1 (start) or d = W (missed, reason 2)
      base = sample_epoch(3000);
      schedule(5, 15, base, 1, 5, 0, random_doppler(), 0, 2.0);
      schedule(6, 16, base + 48'd4096 - 48'd1023, 1, 5, 0, random_doppler(), 0, 2.0);
      schedule(7, 17, base + 48'd8192 - 48'd1024, 1, 5, 0, random_doppler(), 0, 2.0);
      missed++;
      evaluate_now();
      check_counts(missed, 0, "R2 window edge behind a busy capture unit");

      // R1: three epochs inside 8,192 cycles, the second missed (reason 2)
      base = sample_epoch(3000);
      schedule(8, 20, base, 1, 7, 2, random_doppler(), 700, 2.0);
      schedule(9, 21, base + 48'd1000, 1, 7, 2, random_doppler(), 700, 2.0);
      schedule(10, 22, base + 48'd5000, 1, 7, 2, random_doppler(), 700, 2.0);
      missed++;
      evaluate_now();
      check_counts(missed, 0, "R1");
      check_status_flag(2, "R1");

      // R3: one channel alone, every update within the budget and unqueued
      schedule(11, 30, sample_epoch(3000), 6, 11, 3, random_doppler(), -900, 2.0);
      drain();
      board.expect_unqueued = 1;
      board.evaluate(0);
      board.expect_unqueued = 0;
      $display("review: R3 loop update cycles %0d", board.update_cycles);

      // R9: a second burst of the same satellite, on another lane, takes the
      // stored state. The
      // reserved record flag follows loop-state bit 188, which is always 0 in
      // this revision because initialization clears it and only the late
      // change sets it; the model carries the stored bit into every record.
      schedule(8, 30, sample_epoch(3000), 3, 11, 3, random_doppler(), -900, 2.0);
      evaluate_now();

      test_review_resets();
      test_review_aligned();
      test_review_overflow();
      test_review_bin_step();
    endtask

    // R8: fresh starts from stale memory contents, and core resets that land
    // on a loop-state write-back. An update writes 28 cycles after its dump
    // register loads, which is 31 + s cycles after the interval's last sample
    // (channels 2 and 3 here), so the offsets fall one cycle before the write
    // and on it.
    task test_review_resets();
      int offsets [2] = '{32, 34};
      trk_burst b;

      // the loop state of satellites 11 to 17 and 30 holds earlier bursts;
      // after the reset only the valid vector tells it apart
      core_reset(RESET_NS);
      set_ctrl(32'h3);
      reg_expect(SAT_VALID_LO, 32'h0, "R8 after core reset");
      schedule(0, 11, sample_epoch(3000), 2, 6, 1, random_doppler(), 300, 2.0);
      schedule(1, 30, sample_epoch(7200), 2, 8, -1, random_doppler(), 300, 2.0);
      evaluate_now();

      foreach (offsets[i]) begin
        int dump_sample;
        schedule(2 + i, 40 + i, sample_epoch(3000), 4, 5, 0, random_doppler(), 0, 2.0);
        b = last_burst();
        wait_judged(b);
        while (model.sample_count() < b.first_sample + PREAMBLE + 4) wait_cycles(64);
        model.judge();
        dump_sample = b.payload + 2 * DUMP - 1;
        while (model.sample_count() <= dump_sample) @(posedge port.clk_core);
        wait_cycles(offsets[i]);
        core_reset(RESET_NS);
        set_ctrl(32'h3);
        schedule(2 + i, 40 + i, sample_epoch(3000), 2, 5, 0, random_doppler(), 0, 2.0);
        evaluate_now();
      end
    endtask

    // R4: a burst on every channel, the payloads starting on one sample modulo
    // 256, so that they all dump within four cycles. The samples are zero while
    // a preamble is captured, which makes every search pick its first
    // hypothesis and aligns the payloads, and random after that.
    task test_review_aligned();
      logic [47:0] start;
      logic [47:0] epochs [CHANNELS];

      start = sample_epoch(6000);
      for (int k = 0; k < CHANNELS; k++) begin
        epochs[k] = start + 48'(4096 * k);
        commit(44 + k, make_prediction(epochs[k], random_doppler(), 24'(random.range(-900, 900)),
                                       16'd6));
        if (k < 8) push(k, 44 + k, 4 * (CHANNELS - 1 - k) + 3);
      end
      signal.noise = 3.0;
      fork
        begin
          for (int k = 8; k < CHANNELS; k++) begin
            wait_until(epochs[k - 8] + 48'd400);
            push(k, 44 + k, 4 * (CHANNELS - 1 - k) + 3);
          end
        end
        begin
          while (gap(tk_value, (epochs[CHANNELS - 1] + 48'd4096)) < 0) begin
            signal.silent = 0;
            for (int k = 0; k < CHANNELS; k++) begin
              if (gap(tk_value, epochs[k]) >= -8 && gap(tk_value, epochs[k]) < 4104)
                signal.silent = 1;
            end
            @(posedge port.clk_core);
          end
          signal.silent = 0;
        end
      join
      evaluate_now();
      signal.noise = 1.0;

      for (int k = 1; k < CHANNELS; k++) begin
        trk_burst first;
        trk_burst other;
        first = model.bursts[model.bursts.size() - CHANNELS];
        other = model.bursts[model.bursts.size() - CHANNELS + k];
        if ((other.payload - first.payload) % DUMP != 0 || other.last_sample != first.last_sample)
          fail($sformatf("bench: R4 payload of channel %0d not aligned", k));
      end
    endtask

    // R5: the FIFO overfills while firmware reads one record every 20 us;
    // drops are counted, show as sequence gaps, and no record is misaligned
    task test_review_overflow();
      int          sats [8] = '{60, 61, 62, 63, 40, 41, 42, 43};
      logic [47:0] start;
      logic [47:0] epochs [8];
      int          lost_before;
      int          gaps_before;
      int          first;
      logic [31:0] dropped;

      lost_before = board.records_lost;
      gaps_before = board.seq_gaps;
      first       = model.sample_count();
      firmware_batch = 1;
      firmware_pause = 2000;
      board.gaps_open = 1;

      start = sample_epoch(6000);
      for (int k = 0; k < 8; k++) begin
        epochs[k] = start + 48'(4100 * k);
        schedule(k, sats[k], epochs[k], 16, random.range(2, 12), 1, random_doppler(), 0, 2.0,
                 k < 6);
      end
      for (int k = 6; k < 8; k++) begin
        wait_until(epochs[k - 6] + 48'd400);
        push(k, sats[k], 16);
      end
      wait_until(quiet_after);
      firmware_batch = 8;
      firmware_pause = 1;
      board.allow_loss(first, model.sample_count());
      evaluate_now();

      // one more record shows the drops at the end as a sequence gap
      commit(39, make_prediction(tk_in(-40000), 24'h0, 24'h0, 16'd4));
      push(0, 39, 1);
      evaluate_now();
      board.gaps_open = 0;

      reg_read(DROP_COUNT, dropped);
      $display("review: R5 %0d records dropped, %0d sequence gaps", dropped,
               board.seq_gaps - gaps_before);
      if (dropped == 0) fail("R5: the FIFO never overflowed");
      if (int'(dropped) != board.seq_gaps - gaps_before)
        fail($sformatf("R5: DROP_COUNT %0d but %0d records missing from the sequence", dropped,
                       board.seq_gaps - gaps_before));
      if (int'(dropped) != board.records_lost - lost_before)
        fail($sformatf("R5: DROP_COUNT %0d but the model misses %0d records", dropped,
                       board.records_lost - lost_before));
      check_status_flag(3, "R5");
    endtask

    task bin_step_write(logic [15:0] step);
      int first;
      first = model.sample_count();
      reg_write(SEARCH_CFG, {search_shadow[31:16], step});
      model.set_bin_step(first, model.sample_count(), step);
    endtask

    // Bin step written after the push. Both bursts are pushed with the reset
    // step, and each signal lies one bin of the step meant for it above the
    // prediction, where a search with another step finds a weaker bin. The
    // first write lands in the first preamble, and the second during the
    // first search, so it applies to the second burst alone.
    task test_review_bin_step();
      logic [47:0] epoch;
      logic [23:0] doppler [2];
      logic [15:0] steps [2];
      trk_burst    bursts [2];

      steps = '{16'h3000, 16'h2000};
      epoch = sample_epoch(6000);
      for (int i = 0; i < 2; i++) begin
        doppler[i] = random_doppler();
        schedule(1 + i, 40 + i, epoch + 48'(8192 * i), 2, 6, 0, doppler[i], int'(steps[i]), 2.0);
        bursts[i] = last_burst();
      end
      if (search_shadow[15:0] != SEARCH_CFG_RESET[15:0])
        fail("bench: bin step bursts not pushed with the reset step");

      wait_until(epoch + 48'd2000);
      bin_step_write(steps[0]);
      wait_until(epoch + 48'(4 * PREAMBLE + 400));
      bin_step_write(steps[1]);
      evaluate_now();
      bin_step_write(SEARCH_CFG_RESET[15:0]);

      for (int i = 0; i < 2; i++) begin
        if (bursts[i].outcome != STARTED || bursts[i].step != steps[i]
            || bursts[i].f_star != doppler[i])
          fail($sformatf("bin step: %s %0s with step 0x%04h and bin 0x%06h, signal at 0x%06h",
                         bursts[i].text(), bursts[i].outcome.name(), bursts[i].step,
                         bursts[i].f_star, doppler[i]));
      end
    endtask

    // ======================================================================
    // Requests that meet on one satellite, channel or queue
    // ======================================================================

    task test_collisions();
      logic [47:0]  epoch;
      logic [127:0] staged;
      prediction_t  next;
      trk_burst     b;
      int           dump_sample;
      logic [31:0]  data;

      firmware_on = 1;
      set_ctrl(32'h3);

      // S2: commit and second push between the push and the start
      epoch = sample_epoch(9000);
      schedule(0, 5, epoch, 4, 6, 1, random_doppler(), 400, 2.0);
      b = last_burst();
      commit(5, make_prediction(epoch + 48'd999, 24'h012345, 24'h0, 16'd3), 1);
      check_status_flag(0, "S2 commit held the start");
      push(1, 5, 2, 1);
      check_status_flag(1, "S2 second push held the start");

      // R6: commit during the burst; the staging register keeps the words,
      // so a later commit of PRED_W3 alone takes them
      wait_judged(b);
      while (model.sample_count() < b.first_sample + PAYLOAD_GAP + 300) wait_cycles(64);
      next   = make_prediction(sample_epoch(40000), random_doppler(), 24'h000123, 16'd9);
      staged = next;
      commit(5, next, 1);
      check_status_flag(0, "R6 commit during the burst");
      evaluate_now();
      next.delay = 16'd10;
      staged     = next;
      reg_write(PRED_SAT, 5);
      reg_write(PRED_W3, staged[127:96]);
      pred_shadow[5] = next;
      void'(signal.add(next.epoch, 10, next.doppler, 2.0, 2));
      push(0, 5, 2);
      evaluate_now();

      // S3: restart while an update of the satellite is in flight. The write
      // leaves 12 cycles after the last sample of dump 2 on channel 2, after
      // the update has read the valid bit (about 8 cycles) and at least 17
      // cycles before its write (33 cycles), so dump 3 must be the fresh one.
      // The model still takes the point from the fresh flag, because the
      // arrival cycle depends on the crossing.
      board.fresh_dumps.delete();
      schedule(2, 6, sample_epoch(3000), 6, 8, 0, random_doppler(), 0, 2.0);
      b = last_burst();
      wait_judged(b);
      while (model.sample_count() < b.first_sample + PREAMBLE + 4) wait_cycles(64);
      model.judge();
      dump_sample = b.payload + 3 * DUMP - 1;
      while (model.sample_count() <= dump_sample) @(posedge port.clk_core);
      wait_cycles(12);
      restart(6);
      evaluate_now();
      if (board.fresh_dumps.size() != 1 || board.fresh_dumps[0] != 3)
        fail($sformatf("S3: restart in flight during update 2 made %0d updates fresh, first %0d",
                       board.fresh_dumps.size(),
                       board.fresh_dumps.size() > 0 ? board.fresh_dumps[0] : -1));

      // restart between bursts: the next acquisition is fresh
      restart(6);
      reg_expect(SAT_VALID_LO, 32'h0, "restart clears the valid bit", 32'h40);
      schedule(2, 6, sample_epoch(3000), 2, 8, 0, random_doppler(), 0, 2.0);
      evaluate_now();
      reg_expect(SAT_VALID_LO, 32'h40, "valid bit set by the update", 32'h40);

      // S4: a burst for a channel that is still tracking is missed, reason 3
      epoch = sample_epoch(3000);
      schedule(3, 7, epoch, 8, 5, 0, random_doppler(), 0, 2.0);
      schedule(3, 8, epoch + 48'(4 * (PAYLOAD_GAP + 3 * DUMP)), 2, 5, 0, random_doppler(), 0,
               2.0);
      evaluate_now();
      check_counts(1, 0, "S4");
      check_status_flag(2, "S4");

      // push refused for a zero dump count
      commit(9, make_prediction(sample_epoch(90000), 24'h0, 24'h0, 16'd4));
      push(0, 9, 0, 1);
      check_status_flag(1, "push with no dump interval");

      // queue full: eight bursts wait with the capture disabled, the ninth is
      // refused; a core reset empties the queue
      set_ctrl(32'h2);
      for (int k = 0; k < 9; k++) begin
        commit(20 + k, make_prediction(sample_epoch(3000 + 4096 * k), 24'h0, 24'h0, 16'd4));
      end
      for (int k = 0; k < 9; k++) push(k, 20 + k, 1, k == 8);
      reg_read(STATUS, data);
      if (data[11:8] != 8) fail($sformatf("queue full: STATUS level %0d", data[11:8]));
      check_status_flag(1, "ninth push");
      core_reset(RESET_NS);
      reg_expect(STATUS, 32'h0, "queue emptied by the core reset");
      test_channel_range();
      test_arrival_order();

      // every satellite's busy bit: with the capture disabled, the even and
      // then the odd satellites of each group of eight are queued, and only
      // their commits are refused
      for (int group = 0; group < SATS / 8; group++) begin
        for (int parity = 0; parity < 2; parity++) begin
          set_ctrl(32'h2);
          for (int k = parity; k < 8; k += 2) begin
            commit(8 * group + k, make_prediction(sample_epoch(90000), 24'h0, 24'h0, 16'd4));
            push(k, 8 * group + k, 1);
          end
          for (int k = 0; k < 8; k++) begin
            commit(8 * group + k, make_prediction(sample_epoch(90000), 24'h0, 24'h0, 16'd4),
                   (k % 2) == parity);
          end
          core_reset(RESET_NS);
        end
      end
    endtask

    // Channels 12 to 15 are those of lane 3. Each is pushed behind a queued
    // burst of channel 11, with an epoch in that burst's preamble. With three
    // lanes the push is refused, and a burst queued by mistake would be missed
    // behind the busy capture unit and give a record. With four lanes each
    // push is queued and holds its satellite, and the burst is missed there
    // with reason 2.
    task test_channel_range();
      logic [47:0] epoch;
      logic [31:0] missed;
      int          queued;
      int          level;

      reg_read(MISSED_COUNT, missed);
      set_ctrl(32'h2);
      epoch = sample_epoch(9000);
      schedule(3 * SLOTS - 1, 51, epoch, 3, 7, 1, random_doppler(), 300, 2.0);
      reg_expect(STATUS, 32'h100, "push to channel 11", 32'hf0f);
      level = 1;

      for (int c = 3 * SLOTS; c < 4 * SLOTS; c++) begin
        int sat;
        bit exists;
        sat    = 52 + c - 3 * SLOTS;
        exists = c < CHANNELS;
        queued = model.bursts.size();
        commit(sat, make_prediction(epoch + 48'(400 * (c - 3 * SLOTS + 1)), random_doppler(),
                                    24'h0, 16'd6));
        push(c, sat, 3);
        if (exists) begin
          level++;
          if (model.bursts.size() != queued + 1)
            fail($sformatf("model: push to channel %0d queued no burst", c));
          reg_expect(STATUS, 32'(level) << 8, $sformatf("push to channel %0d", c), 32'hf0f);
        end else begin
          if (model.bursts.size() != queued)
            fail($sformatf("model: push to channel %0d queued a burst", c));
          reg_expect(STATUS, 32'h102, $sformatf("push to channel %0d", c), 32'hf0f);
          reg_write(STATUS, 32'h2);
        end

        // the satellite stays free unless its burst was queued
        commit(sat, make_prediction(epoch + 48'(400 * (c - 3 * SLOTS + 1)), random_doppler(),
                                    24'h0, 16'd6), exists);
        if (exists) check_status_flag(0, $sformatf("commit behind the push to channel %0d", c));
      end

      set_ctrl(32'h3);
      evaluate_now();
      reg_expect(MISSED_COUNT, missed + 32'(level - 1), "channels 12 to 15, MISSED_COUNT");
      if (level > 1) check_status_flag(2, "channels 12 to 15 missed behind channel 11");
      reg_expect(STATUS, 32'h0, "channels 12 to 15 after the burst of channel 11");
      reg_expect(SAT_VALID_HI, 32'h0008_0000, "channels 12 to 15, SAT_VALID_HI", 32'h00f8_0000);
    endtask

    // Dumps are served in order of arrival. The payloads are offset so that
    // the channels dump a few cycles apart in the order below, less the
    // channels that the block lacks, and the bursts start in channel order,
    // so every start adds its channel to that order and the waiting dumps meet
    // in new pairs, in one lane and across lanes, with the lower channel ahead
    // and behind. Silent preambles make each search take its first
    // hypothesis, so the offset follows from the delay.
    task test_arrival_order();
      int          order [16] = '{1, 0, 5, 4, 13, 12, 10, 11, 6, 7, 14, 8, 3, 15, 9, 2};
      int          offset [CHANNELS];
      int          arrival;
      logic [47:0] start;
      logic [47:0] epochs [CHANNELS];

      arrival = -1;
      foreach (order[p]) begin
        if (order[p] >= CHANNELS) continue;
        arrival++;
        while (arrival % SLOTS != order[p] % SLOTS) arrival++;
        offset[order[p]] = arrival / SLOTS;
      end

      set_ctrl(32'h3);
      start = sample_epoch(6000);
      for (int k = 0; k < CHANNELS; k++) begin
        epochs[k] = start + 48'(4096 * k);
        commit(30 + k, make_prediction(epochs[k], random_doppler(), 24'(random.range(-900, 900)),
                                       16'(6 + offset[k])));
        if (k < 8) push(k, 30 + k, 4 * (CHANNELS - 1 - k) + 3);
      end
      signal.noise = 3.0;
      fork
        begin
          for (int k = 8; k < CHANNELS; k++) begin
            wait_until(epochs[k - 8] + 48'd400);
            push(k, 30 + k, 4 * (CHANNELS - 1 - k) + 3);
          end
        end
        begin
          while (gap(tk_value, (epochs[CHANNELS - 1] + 48'd4096)) < 0) begin
            signal.silent = 0;
            for (int k = 0; k < CHANNELS; k++) begin
              if (gap(tk_value, epochs[k]) >= -8 && gap(tk_value, epochs[k]) < 4104)
                signal.silent = 1;
            end
            @(posedge port.clk_core);
          end
          signal.silent = 0;
        end
      join
      evaluate_now();
      signal.noise = 1.0;

      for (int k = 1; k < CHANNELS; k++) begin
        trk_burst first;
        trk_burst other;
        first = model.bursts[model.bursts.size() - CHANNELS];
        other = model.bursts[model.bursts.size() - CHANNELS + k];
        if ((other.payload - first.payload - offset[k] + offset[0]) % DUMP != 0)
          fail($sformatf("bench: arrival order, payload of channel %0d off its offset", k));
      end
    endtask

    // ======================================================================
    // Resets
    // ======================================================================

    task reset_values(string what);
      reg_expect(CTRL, 32'h0, what);
      reg_expect(LOOP_CFG, LOOP_CFG_RESET, what);
      reg_expect(SEARCH_CFG, SEARCH_CFG_RESET, what);
      reg_expect(PRED_SAT, 32'h0, what);
      reg_expect(STATUS, 32'h0, what);
      reg_expect(MISSED_COUNT, 32'h0, what);
      reg_expect(DROP_COUNT, 32'h0, what);
      reg_expect(SAT_VALID_LO, 32'h0, what);
      reg_expect(SAT_VALID_HI, 32'h0, what);
      reg_expect(HSTATUS, 32'h1, what);
    endtask

    // four bursts tracking with every dump recorded
    task traffic(int sat_base, output logic [47:0] busy);
      logic [47:0] start;
      start = sample_epoch(4000);
      for (int k = 0; k < 4; k++)
        schedule(k, sat_base + k, start + 48'(4100 * k), 8, 6, 1, random_doppler(), 200, 2.0);
      busy = start + 48'(4 * (PAYLOAD_GAP + 2 * DUMP) + 4100);
    endtask

    // first access after a reset, in the first hclk cycle: an hclk register
    // answers at once, a core register answers ERROR until HSTATUS bit 0
    task first_cycle_access(string what);
      master.lock();
      master.jobs.delete();
      master.jobs.push_back(transfer(ID, 0));
      master.jobs.push_back(transfer(CTRL, 0));
      master.jobs.push_back(transfer(HSTATUS, 0));
      master.run(1);
      if (master.jobs[0].error || master.jobs[0].rdata != ID_VALUE
          || master.jobs[0].waits != 0)
        fail($sformatf("%s: ID in the first cycle gave 0x%08h, error %0b, %0d waits", what,
                       master.jobs[0].rdata, master.jobs[0].error, master.jobs[0].waits));
      if (!master.jobs[1].error)
        fail($sformatf("%s: core register in the first cycle answered OKAY", what));
      master.unlock();
    endtask

    // A core reset while every slot of two lanes tracks leaves no slot
    // running: no loop-state write and no record follow it. The first and
    // the last two lanes are taken, which covers every lane.
    task reset_all_slots(int lane);
      logic [47:0] start;
      logic [31:0] data;
      string       lanes;
      lanes = $sformatf("lanes %0d and %0d", lane, lane + 1);
      set_ctrl(32'h3);
      start = sample_epoch(4000);
      for (int k = 0; k < 8; k++)
        schedule(SLOTS * lane + k, 40 + k, start + 48'(4100 * k), 32, 6, 1, random_doppler(),
                 200, 2.0);
      wait_until(start + 48'(4100 * 7 + 4 * PAYLOAD_GAP + 400));
      core_reset(RESET_NS);
      wait_cycles(3000);
      reg_expect(SAT_VALID_LO, 32'h0, {lanes, " after a core reset"});
      reg_expect(SAT_VALID_HI, 32'h0, {lanes, " after a core reset"});
      reg_read(HSTATUS, data);
      if (data[24:16] != 0)
        fail($sformatf("%s: %0d FIFO entries written after a core reset", lanes, data[24:16]));
      evaluate_now();

      // Slot 0 of each lane stands at the head of the ring when it rests, and
      // its next burst must start from the reset state, not from the slot
      // that the reset stopped there.
      set_ctrl(32'h3);
      start = sample_epoch(4000);
      for (int k = 0; k < 2; k++)
        schedule(SLOTS * (lane + k), 48 + k, start + 48'(4100 * k), 2, 6, 1, random_doppler(),
                 200, 2.0);
      evaluate_now();
    endtask

    // Record outcome by the cycle of its first entry, counted from the rise
    // of hresetn
    localparam int LAST_DROP_CYCLE  = 2;
    localparam int FIRST_KEEP_CYCLE = 4;

    // enters the cycle that presents the given tk_time, into_ns past its edge
    task wait_tk_cycle(logic [47:0] stamp, real into_ns, string what);
      do begin
        @(posedge port.clk_core);
        #(into_ns);
      end while (gap(port.tk_time, stamp) < 0);
      if (port.tk_time != stamp)
        fail($sformatf("bench: %s due at tk_time %0d, reached at %0d", what, stamp,
                       port.tk_time));
    endtask

    // a record that firmware has read and the scoreboard still holds
    function bit find_record(int channel, logic [47:0] stamp, output record_t rec);
      rec = '{default: '0};
      for (int i = 0; i < board.tracked[channel].size(); i++) begin
        if (board.tracked[channel][i].write_stamp == stamp) begin
          rec = board.tracked[channel][i];
          return 1;
        end
      end
      return 0;
    endfunction

    // Bursts on lanes 0 to 2 with epochs 4,128 cycles apart give a group of
    // three records every 1,024 cycles, their first entries 32 cycles apart.
    // In each group hresetn falls 24 cycles before the first record and
    // rises at a swept offset from the second one's first entry, so that the
    // first record meets the drop bound and the third the keep bound.
    task release_sweep();
      localparam int GROUP    = 4 * DUMP;
      localparam int SPACING  = 4 * GROUP + 32;
      localparam int RELEASES = 11;
      int          channel [3];
      logic [47:0] due [3];
      logic [47:0] offset;
      logic [47:0] rise [RELEASES];
      logic [31:0] count [RELEASES + 2];
      logic [47:0] start;
      int          sample;
      int          waited;

      // traffic
      start = sample_epoch(4000);
      for (int k = 0; k < 3; k++) begin
        channel[k] = SLOTS * k;
        schedule(channel[k], 56 + k, start + 48'(SPACING * k), 23 - 4 * k, 6, 1,
                 random_doppler(), 200, 2.0);
      end

      // first group with a record on every lane
      waited = 0;
      while (board.tracked[channel[2]].size() == 0 && waited < 40000) begin
        wait_cycles(64);
        waited += 64;
      end
      for (int k = 0; k < 3; k++) begin
        if (board.tracked[channel[k]].size() == 0) begin
          fail($sformatf("hresetn release: no record of channel %0d to place the releases by",
                         channel[k]));
          return;
        end
        due[k] = board.tracked[channel[k]][$].write_stamp + 48'd3;
      end
      if (due[1] - due[0] != 48'd32 || due[2] - due[1] != 48'd32) begin
        fail($sformatf("hresetn release: first entries at %0d, %0d and %0d, not 32 cycles apart",
                       due[0], due[1], due[2]));
        return;
      end
      reg_read(DROP_COUNT, count[0]);

      // release from 4 cycles after to 6 cycles before the second first entry
      for (int t = 0; t < RELEASES; t++) begin
        offset = 48'(GROUP * (t + 1));
        wait_tk_cycle(due[0] + offset - 48'd24, 1.0, "hresetn fall");
        reset_count++;
        port.hresetn = 1'b0;
        sample = model.sample_count();
        wait_tk_cycle(due[1] + offset + 48'(4 - t), 1.0 + 0.5 * t, "hresetn rise");
        port.hresetn = 1'b1;
        rise[t] = port.tk_time;
        board.allow_loss(sample - 16, model.sample_count());
        board.gap_once = 1;
        wait_until(due[2] + offset + 48'd16);
        wait_core_ready();
        reg_read(DROP_COUNT, count[t + 1]);
        check_status_flag(3, "hresetn release");
      end

      // fall in the third record's write
      offset = 48'(GROUP * (RELEASES + 1));
      wait_tk_cycle(due[2] + offset + 48'd2, 1.0, "hresetn fall");
      reset_count++;
      port.hresetn = 1'b0;
      sample = model.sample_count();
      wait_tk_cycle(due[2] + offset + 48'd60, 1.0, "hresetn rise");
      port.hresetn = 1'b1;
      board.allow_loss(sample - 32, model.sample_count());
      board.gap_once = 1;
      wait_until(due[0] + offset + 48'(GROUP + 16));
      wait_core_ready();
      reg_read(DROP_COUNT, count[RELEASES + 1]);
      reg_expect(STATUS, 32'h0, "hresetn fall in a record's write", 32'h8);
      drain();

      // each group against the release table
      for (int t = 0; t < RELEASES; t++) begin
        record_t previous;
        bit      have_previous;
        int      dropped;
        string   outcome;
        offset        = 48'(GROUP * (t + 1));
        have_previous = find_record(channel[2], due[2] + offset - 48'(GROUP + 3), previous);
        if (!have_previous)
          fail($sformatf("hresetn release %0d: the group's previous record is missing", t));
        dropped = 0;
        outcome = "";
        for (int k = 0; k < 3; k++) begin
          record_t rec;
          bit      kept;
          int      cycle;
          cycle   = int'(gap(due[k] + offset, rise[t]));
          kept    = find_record(channel[k], due[k] + offset - 48'd3, rec);
          if (kept) begin
            outcome = {outcome, $sformatf(" %0d kept", cycle)};
          end else begin
            outcome = {outcome, $sformatf(" %0d dropped", cycle)};
            dropped++;
          end
          if (kept && cycle <= LAST_DROP_CYCLE)
            fail($sformatf("hresetn release: record due in cycle %0d after the rise was kept: %s",
                           cycle, record_text(rec)));
          if (!kept && cycle >= FIRST_KEEP_CYCLE)
            fail($sformatf("hresetn release: record of channel %0d due in cycle %0d lost",
                           channel[k], cycle));
          if (kept && have_previous && rec.seq != 8'(previous.seq + 8'(k + 1)))
            fail($sformatf("hresetn release: seq %0d where %0d was due: %s", rec.seq,
                           8'(previous.seq + 8'(k + 1)), record_text(rec)));
        end
        if (count[t + 1] - count[t] != 32'(dropped))
          fail($sformatf("hresetn release: DROP_COUNT rose by %0d with %0d records dropped",
                         count[t + 1] - count[t], dropped));
        $display("resets: hresetn rise, first entries in cycles%s, DROP_COUNT +%0d", outcome,
                 count[t + 1] - count[t]);
      end

      // The records still in the FIFO at the fall are lost with it, so the
      // next group is numbered from the group before.
      begin
        record_t previous;
        record_t rec;
        offset = 48'(GROUP * (RELEASES + 1));
        if (!find_record(channel[2], due[2] + offset - 48'(GROUP + 3), previous))
          fail("hresetn fall: the group's previous record is missing");
        if (find_record(channel[2], due[2] + offset - 48'd3, rec))
          fail($sformatf("hresetn fall: record written across the fall was delivered: %s",
                         record_text(rec)));
        if (!find_record(channel[0], due[0] + offset + 48'(GROUP - 3), rec))
          fail("hresetn fall: the first record after the release is missing");
        else if (rec.seq != 8'(previous.seq + 8'd4))
          fail($sformatf("hresetn fall: seq %0d where %0d was due: %s", rec.seq,
                         8'(previous.seq + 8'd4), record_text(rec)));
        if (count[RELEASES + 1] != count[RELEASES])
          fail($sformatf("hresetn fall: DROP_COUNT rose by %0d for the cut record",
                         count[RELEASES + 1] - count[RELEASES]));
      end
      board.evaluate(0);
    endtask

    task test_resets();
      logic [47:0] busy;
      logic [31:0] data;
      logic [31:0] held;

      firmware_on = 1;
      set_ctrl(32'h3);
      reg_write(IRQ_CTRL, 32'h0000_0301);

      // core reset alone in mid-traffic
      traffic(0, busy);
      wait_until(busy);
      fork
        core_reset(3000.0, 0);
        begin
          wait_cycles(20);
          reg_read(HSTATUS, data);
          if (data[0]) fail("HSTATUS bit 0 set while the core is in reset");
          reg_read(CTRL, data, 1);
          reg_expect(IRQ_CTRL, 32'h0301, "hclk register during core reset");
        end
      join
      wait_core_ready();
      reset_values("after the core reset");
      reg_expect(IRQ_CTRL, 32'h0301, "IRQ_CTRL kept through the core reset");
      set_ctrl(32'h3);
      traffic(0, busy);
      evaluate_now();
      reset_all_slots(0);
      reset_all_slots(LANES - 2);
      set_ctrl(32'h3);

      // hresetn alone in mid-traffic: the core keeps tracking, records made
      // while the crossing is in reset are dropped and counted
      traffic(8, busy);
      wait_until(busy);
      hclk_reset(1200);
      reg_expect(IRQ_CTRL, IRQ_CTRL_RESET, "IRQ_CTRL after hresetn");
      wait_core_ready();
      evaluate_now();
      reg_read(DROP_COUNT, data);
      if (data == 0) fail("hresetn: no record dropped during a 12 us reset in mid-traffic");
      reg_write(STATUS, 32'h8);

      // R7: first-cycle access after each reset
      @(posedge port.hclk);
      #(1.0);
      port.hresetn = 1'b0;
      repeat (8) @(posedge port.hclk);
      #(1.0);
      port.hresetn = 1'b1;
      first_cycle_access("first cycle after hresetn");
      wait_core_ready();

      port.rst_core_n = 1'b0;
      reset_count++;
      model.core_reset(model.sample_count());
      board.core_reset();
      reset_shadows();
      #(RESET_NS);
      @(posedge port.hclk);
      port.rst_core_n = 1'b1;
      first_cycle_access("first cycle after rst_core_n");
      wait_core_ready();

      // minimum lengths from a running state, alone and together
      set_ctrl(32'h3);
      traffic(16, busy);
      wait_until(busy);
      core_reset(RESET_NS);
      reset_values("after an 80 ns core reset");
      set_ctrl(32'h3);
      traffic(20, busy);
      wait_until(busy);
      hclk_reset(8);
      wait_core_ready();
      reg_expect(CTRL, 32'h3, "CTRL kept through an 80 ns hresetn");
      wait_until(busy + 48'd6000);
      fork
        core_reset(RESET_NS, 0);
        begin
          #(13.0);
          hclk_reset(8);
        end
      join
      wait_core_ready();
      reset_values("after both resets at 80 ns");
      set_ctrl(32'h3);
      traffic(24, busy);
      evaluate_now();

      // core reset in each cycle of a core-register write
      for (int offset = 0; offset < 10; offset++) begin
        bit error;
        int waits;
        logic [31:0] rdata;
        reg_write(LOOP_CFG, 32'h0000_0531);
        fork
          ahb(LOOP_CFG, 1, 32'h0000_0777, rdata, error, waits);
          begin
            wait_hclk(1 + offset);
            #(1.3 + 0.9 * offset);
            core_reset(RESET_NS, 0);
          end
        join
        if (!error && offset < 3)
          fail($sformatf("core reset %0d hclk cycles into a write: OKAY", offset + 1));
        wait_core_ready();
        reg_expect(LOOP_CFG, LOOP_CFG_RESET, $sformatf("core reset %0d cycles into a write",
                                                       offset + 1));
        reg_write(LOOP_CFG, 32'h0000_0123);
        reg_expect(LOOP_CFG, 32'h0000_0123, "write after the reset sweep");
      end

      // hresetn in each cycle of a core-register write: the write lands or not,
      // and the next access is exact
      for (int offset = 0; offset < 10; offset++) begin
        reg_write(LOOP_CFG, 32'h0000_0531);
        fork
          begin
            bit error;
            int waits;
            logic [31:0] rdata;
            ahb(LOOP_CFG, 1, 32'h0000_0777, rdata, error, waits);
          end
          begin
            wait_hclk(1 + offset);
            hclk_reset(8);
          end
        join
        wait_core_ready();
        reg_read(LOOP_CFG, held);
        if (held != 32'h0531 && held != 32'h0777)
          fail($sformatf("hresetn %0d cycles into a write left LOOP_CFG 0x%08h", offset + 1,
                         held));
        reg_write(LOOP_CFG, 32'h0000_0246);
        reg_expect(LOOP_CFG, 32'h0000_0246, "write after the hresetn sweep");
      end

      // core reset in each cycle of a core-register read
      for (int offset = 0; offset < 8; offset++) begin
        bit error;
        int waits;
        logic [31:0] rdata;
        reg_write(SEARCH_CFG, 32'h0400_0a5a);
        fork
          ahb(SEARCH_CFG, 0, '0, rdata, error, waits);
          begin
            wait_hclk(1 + offset);
            #(2.1);
            core_reset(RESET_NS, 0);
          end
        join
        if (!error && rdata != 32'h0400_0a5a)
          fail($sformatf("core reset %0d cycles into a read: OKAY with 0x%08h", offset + 1,
                         rdata));
        if (!error && offset < 3)
          fail($sformatf("core reset %0d cycles into a read: OKAY", offset + 1));
        wait_core_ready();
      end
      set_ctrl(32'h3);

      // hresetn release against a record's first entry
      release_sweep();
    endtask

    // ======================================================================
    // AHB protocol and registers
    // ======================================================================

    task expect_access(logic [31:0] addr, bit write, logic [31:0] wdata,
                                 bit expect_error, logic [31:0] expect_data,
                                 logic [2:0] size = 3'd2);
      logic [31:0] rdata;
      bit          error;
      int          waits;
      ahb(addr, write, wdata, rdata, error, waits, size);
      if (error != expect_error)
        fail($sformatf("%s of 0x%08h size %0d: %s where %s was due", write ? "write" : "read",
                       addr, size, error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
      if (!write && !error && rdata !== expect_data)
        fail($sformatf("read of 0x%08h: 0x%08h where 0x%08h was due", addr, rdata, expect_data));
    endtask

    task read_record(output record_t rec, output bit error);
      logic [63:0] entry [4];
      error = 0;
      master.lock();
      master.jobs.delete();
      for (int e = 0; e < 4; e++) begin
        master.jobs.push_back(transfer(FIFO_LO, 0));
        master.jobs.push_back(transfer(FIFO_HI, 0));
      end
      master.run();
      for (int e = 0; e < 4; e++) begin
        entry[e] = {master.jobs[2 * e + 1].rdata, master.jobs[2 * e].rdata};
        if (master.jobs[2 * e].error || master.jobs[2 * e + 1].error) error = 1;
        if (master.jobs[2 * e].waits > 4 || master.jobs[2 * e + 1].waits > 4)
          fail("FIFO read over four wait states");
      end
      master.unlock();
      rec = unpack_record(entry[0], entry[1], entry[2], entry[3]);
    endtask

    // a missed record, from a burst whose epoch has long passed
    task missed_burst(int channel, int sat);
      commit(sat, make_prediction(tk_in(-40000), 24'h0, 24'h0, 16'd4));
      push(channel, sat, 1);
      wait_judged(last_burst());
      wait_cycles(200);
    endtask

    task expect_irq(logic value, string what);
      wait_hclk(12);
      if (port.irq !== value) fail($sformatf("irq %0b where %0b was due: %s", port.irq, value, what));
    endtask

    task test_ahb();
      logic [31:0] unmapped [8] = '{32'h00C, 32'h018, 32'h0FC, 32'h148, 32'h1FC, 32'h200,
                                    32'h800, 32'hFFC};
      logic [31:0] data;
      logic [31:0] level;
      record_t     rec;
      logic [63:0] entry [4];
      bit          error;
      int          waits;

      // reset values, with the epoch strobe held off since the reset
      expect_access(ID, 0, '0, 0, ID_VALUE);
      expect_access(IRQ_CTRL, 0, '0, 0, IRQ_CTRL_RESET);
      reset_values("after power-up");
      expect_access(EPOCH_TIME_LO, 0, '0, 0, 32'h0);
      expect_access(EPOCH_TIME_HI, 0, '0, 0, 32'h0);
      expect_access(EPOCH_COUNT, 0, '0, 0, 32'h0);
      epoch_pulses = 1;

      // wait states: hclk registers none, core registers five or six
      ahb(ID, 0, '0, data, error, waits);
      if (waits != 0) fail($sformatf("ID read took %0d wait states", waits));
      ahb(HSTATUS, 0, '0, data, error, waits);
      if (waits != 0) fail($sformatf("HSTATUS read took %0d wait states", waits));
      ahb(LOOP_CFG, 0, '0, data, error, waits);
      if (waits != 5) fail($sformatf("core read took %0d wait states, not 5", waits));
      ahb(LOOP_CFG, 1, LOOP_CFG_RESET, data, error, waits);
      if (waits != 6) fail($sformatf("core write took %0d wait states, not 6", waits));

      // read-write fields and their masks
      expect_access(IRQ_CTRL, 1, 32'hffff_ffff, 0, '0);
      expect_access(IRQ_CTRL, 0, '0, 0, 32'h0000_7f01);
      expect_access(CTRL, 1, 32'hffff_fffc, 0, '0);
      expect_access(CTRL, 0, '0, 0, 32'h0000_0000);
      expect_access(LOOP_CFG, 1, 32'hffff_ffff, 0, '0);
      expect_access(LOOP_CFG, 0, '0, 0, 32'h0000_0fff);
      expect_access(SEARCH_CFG, 1, 32'h1234_5678, 0, '0);
      expect_access(SEARCH_CFG, 0, '0, 0, 32'h1234_5678);
      expect_access(PRED_SAT, 1, 32'hffff_ffff, 0, '0);
      expect_access(PRED_SAT, 0, '0, 0, 32'h0000_003f);
      reg_write(IRQ_CTRL, IRQ_CTRL_RESET);
      reg_write(LOOP_CFG, LOOP_CFG_RESET);
      reg_write(SEARCH_CFG, SEARCH_CFG_RESET);
      reg_write(PRED_SAT, 0);

      // write-only registers read zero
      expect_access(PRED_W0, 1, 32'hdead_beef, 0, '0);
      expect_access(PRED_W0, 0, '0, 0, 32'h0);
      expect_access(PRED_W1, 0, '0, 0, 32'h0);
      expect_access(PRED_W2, 0, '0, 0, 32'h0);
      expect_access(PRED_W3, 0, '0, 0, 32'h0);
      expect_access(BURST_PUSH, 0, '0, 0, 32'h0);
      expect_access(SAT_RESTART, 0, '0, 0, 32'h0);

      // read-only registers refuse writes
      expect_access(ID, 1, 32'h0, 1, '0);
      expect_access(HSTATUS, 1, 32'h0, 1, '0);
      expect_access(FIFO_LO, 1, 32'h0, 1, '0);
      expect_access(FIFO_HI, 1, 32'h0, 1, '0);
      expect_access(MISSED_COUNT, 1, 32'h0, 1, '0);
      expect_access(DROP_COUNT, 1, 32'h0, 1, '0);
      expect_access(EPOCH_TIME_LO, 1, 32'h0, 1, '0);
      expect_access(EPOCH_TIME_HI, 1, 32'h0, 1, '0);
      expect_access(EPOCH_COUNT, 1, 32'h0, 1, '0);
      expect_access(SAT_VALID_LO, 1, 32'h0, 1, '0);
      expect_access(SAT_VALID_HI, 1, 32'h0, 1, '0);
      expect_access(STATUS, 1, 32'h0000_0100, 1, '0);
      expect_access(STATUS, 1, 32'h0000_000f, 0, '0);

      // unmapped offsets, unaligned addresses and narrow sizes
      foreach (unmapped[i]) begin
        expect_access(unmapped[i], 0, '0, 1, '0);
        expect_access(unmapped[i], 1, 32'h1, 1, '0);
      end
      expect_access(32'h001, 0, '0, 1, '0);
      expect_access(32'h102, 1, 32'h1, 1, '0);
      expect_access(ID, 0, '0, 1, '0, 3'd0);
      expect_access(ID, 0, '0, 1, '0, 3'd1);
      expect_access(CTRL, 1, 32'h3, 1, '0, 3'd1);
      expect_access(CTRL, 0, '0, 0, 32'h0);
      expect_access(32'hABCD_E000, 0, '0, 0, ID_VALUE);

      // back-to-back transfers, a write then a read of the same register, and
      // a transfer to another slave with wait states in between
      master.other_waits = 3;
      master.lock();
      master.jobs.delete();
      master.jobs.push_back(transfer(IRQ_CTRL, 1, 32'h0000_0501));
      master.jobs.push_back(transfer(IRQ_CTRL, 0));
      master.jobs.push_back(transfer(CTRL, 1, 32'h3, 3'd2, 0));
      master.jobs.push_back(transfer(ID, 0));
      master.jobs.push_back(transfer(32'h0FC, 0));
      master.jobs.push_back(transfer(ID, 0));
      master.run();
      if (master.jobs[1].rdata != 32'h0501)
        fail($sformatf("read after write of IRQ_CTRL gave 0x%08h", master.jobs[1].rdata));
      if (master.jobs[3].rdata != ID_VALUE || master.jobs[3].error)
        fail("ID read behind another slave's transfer failed");
      if (!master.jobs[4].error) fail("unmapped read in a pipelined sequence answered OKAY");
      if (master.jobs[5].rdata != ID_VALUE || master.jobs[5].error)
        fail("ID read after an ERROR response failed");
      master.unlock();
      master.other_waits = 0;
      expect_access(CTRL, 0, '0, 0, 32'h0);
      reg_write(IRQ_CTRL, IRQ_CTRL_RESET);

      // epoch strobes since the core reset
      epoch_per_mille = 20;
      wait_cycles(3000);
      epoch_pulses = 0;
      wait_cycles(10);
      reg_expect(EPOCH_COUNT, epoch_count, "EPOCH_COUNT");
      reg_expect(EPOCH_TIME_LO, epoch_time[31:0], "EPOCH_TIME_LO");
      reg_expect(EPOCH_TIME_HI, {16'h0, epoch_time[47:32]}, "EPOCH_TIME_HI");
      if (epoch_count == 0) fail("bench: no epoch strobe sent");
      epoch_pulses    = 1;
      epoch_per_mille = 1;

      // empty FIFO: both reads answer ERROR and nothing is popped
      set_ctrl(32'h1);
      expect_access(FIFO_LO, 0, '0, 1, '0);
      expect_access(FIFO_HI, 0, '0, 1, '0);

      // irq against IRQ_CTRL, with missed records that firmware reads by hand
      firmware_on = 0;
      missed_burst(0, 1);
      missed_burst(1, 2);
      missed_burst(2, 3);
      reg_read(HSTATUS, level);
      if (level[24:16] != 12) fail($sformatf("HSTATUS level %0d after three records",
                                             level[24:16]));
      expect_irq(0, "interrupt disabled");
      reg_write(IRQ_CTRL, 32'h0000_0401);
      expect_irq(0, "three records, threshold four");
      missed_burst(3, 4);
      expect_irq(1, "four records, threshold four");
      reg_write(IRQ_CTRL, 32'h0000_0400);
      expect_irq(0, "four records, interrupt disabled");
      reg_write(IRQ_CTRL, 32'h0000_4101);
      expect_irq(0, "threshold 65 is never reached");
      reg_write(IRQ_CTRL, 32'h0000_0001);
      expect_irq(1, "threshold 0 acts as 1");
      reg_write(IRQ_CTRL, 32'h0000_0401);
      expect_irq(1, "four records, threshold four again");

      // popping a record's first entry begins it
      master.lock();
      master.jobs.delete();
      for (int e = 0; e < 4; e++) begin
        master.jobs.push_back(transfer(FIFO_LO, 0));
        master.jobs.push_back(transfer(FIFO_HI, 0));
      end
      master.run();
      master.unlock();
      for (int e = 0; e < 4; e++) begin
        entry[e] = {master.jobs[2 * e + 1].rdata, master.jobs[2 * e].rdata};
        if (master.jobs[2 * e].error || master.jobs[2 * e + 1].error)
          fail("FIFO read of a complete record answered ERROR");
      end
      board.receive(unpack_record(entry[0], entry[1], entry[2], entry[3]));
      expect_irq(0, "one record read, three left");
      reg_read(HSTATUS, level);
      if (level[24:16] != 12) fail($sformatf("HSTATUS level %0d after one record read",
                                             level[24:16]));

      for (int r = 0; r < 3; r++) begin
        read_record(rec, error);
        if (error) fail("FIFO read of a complete record answered ERROR");
        else board.receive(rec);
      end
      expect_access(FIFO_LO, 0, '0, 1, '0);
      expect_access(FIFO_HI, 0, '0, 1, '0);
      expect_irq(0, "FIFO empty");
      reg_write(IRQ_CTRL, 32'h0000_0101);
      missed_burst(4, 5);
      expect_irq(1, "one record, threshold one");
      read_record(rec, error);
      if (error) fail("FIFO read after an empty read answered ERROR");
      else board.receive(rec);
      expect_irq(0, "record read");
      board.evaluate(0);
      check_counts(5, 0, "irq records");
      firmware_on = 1;
    endtask

    // ======================================================================
    // Random mix
    // ======================================================================

    // Bursts at random spacing: most start when the capture unit is free, some
    // open and close their window behind a busy capture unit (reason 2), some
    // straddle its end and start there, some find their channel tracking
    // (reason 3) and some have an epoch long past (reason 1). Gains, bin step,
    // window and record mode are random too. The plan keeps every decision
    // clear of the points that the ports cannot pin down.
    task test_random();
      typedef enum int {FREE, BEHIND, STRADDLE, CHANNEL, PAST} kind_t;
      int          count;
      int          window;
      logic [47:0] base;
      logic [47:0] last_epoch;
      logic [47:0] last_start;
      logic [47:0] capture_free;
      logic [47:0] channel_from [CHANNELS];
      logic [47:0] channel_end  [CHANNELS];
      logic [47:0] sat_end [SATS];
      logic [47:0] epochs [$];
      logic [47:0] decided [$];
      logic [47:0] push_after [$];
      kind_t       kinds [$];
      int          channels [$];
      int          sats [$];
      int          lengths [$];
      int          delays [$];

      firmware_on    = 1;
      firmware_pause = random.range(1, 30);
      reg_write(LOOP_CFG, {20'h0, 4'(random.range(4, 9)), 4'(random.range(2, 7)),
                           4'(random.range(0, 4))});
      reg_write(SEARCH_CFG, {16'(4 * random.range(150, 350)), 16'(random.range(256, 8192))});
      set_ctrl({30'h0, 1'(random.range(0, 1)), 1'b1});
      window = int'(search_shadow[31:16]);

      count        = random.range(10, 14);
      base         = sample_epoch(9000);
      last_epoch   = base - 48'd400;
      last_start   = base - 48'd100000;
      capture_free = base;
      for (int c = 0; c < CHANNELS; c++) begin
        channel_from[c] = base - 48'd200000;
        channel_end[c]  = base - 48'd100000;
      end
      for (int s = 0; s < SATS; s++) sat_end[s] = base - 48'd100000;

      // plan
      for (int k = 0; k < count; k++) begin
        kind_t       kind;
        logic [47:0] epoch;
        logic [47:0] start;
        int          channel;
        int          sat;
        int          intervals;
        int          delay;
        int          pick;

        pick      = random.range(0, 99);
        kind      = pick < 55 ? FREE : pick < 70 ? BEHIND : pick < 82 ? STRADDLE
                  : pick < 94 ? CHANNEL : PAST;
        if (k == 0) kind = FREE;
        intervals = random.range(1, 7);
        delay     = random.range(0, 30);
        // every epoch follows the one before by 200 cycles or more, so that a
        // burst reaching the queue head is judged well before its decision
        if (kind == BEHIND) begin
          epoch = max_stamp(last_start + 48'd800, last_epoch + 48'd200);
          if (gap(capture_free, epoch + 48'(window)) < 400) kind = FREE;
        end
        if (kind == STRADDLE) begin
          epoch = capture_free - 48'(window) + 48'(4 * random.range(50, window / 4 - 50));
          if (gap(epoch, last_epoch) < 200 || gap(epoch, last_start) < 800) kind = FREE;
        end
        if (kind == FREE || kind == CHANNEL)
          epoch = max_stamp(capture_free, last_epoch) + 48'(4 * random.range(50, 500));

        // a past epoch is set at the push; it is judged soon after the burst
        // before it leaves the queue
        if (kind == PAST) epoch = last_epoch + 48'd200;
        start = gap(epoch, capture_free) >= 0 ? epoch : capture_free;

        // a channel free at the start with room for the update of the last
        // dump, or one that is surely still tracking
        channel = random.range(0, CHANNELS - 1);
        if (kind == CHANNEL) begin
          kind = FREE;
          for (int tries = 0; tries < CHANNELS; tries++) begin
            if (gap(start, channel_from[channel]) > 1200
                && gap(channel_end[channel], start) > 2000) begin
              kind = CHANNEL;
              break;
            end
            channel = (channel + 1) % CHANNELS;
          end
        end
        if (kind != CHANNEL) begin
          for (int tries = 0; tries < CHANNELS; tries++) begin
            if (gap(start, channel_end[channel]) > 1200) break;
            channel = (channel + 1) % CHANNELS;
          end
        end

        // a satellite that is idle long held its push, sometimes one that
        // ran held
        sat = random.range(0, SATS - 1);
        for (int tries = 0; tries < SATS; tries++) begin
          if (gap(epoch, sat_end[sat]) > 60000) break;
          sat = (sat + 1) % SATS;
        end

        if (kind == FREE || kind == STRADDLE) begin
          channel_from[channel] = start;
          channel_end[channel]  = start + 48'(4 * (PAYLOAD_GAP + delay + 8 + DUMP * intervals)
                                  + 4 * LATENCY);
          sat_end[sat]          = channel_end[channel];
          capture_free          = start + 48'(4 * PREAMBLE);
          last_start            = start;
          decided.push_back(start);
        end else if (kind == BEHIND) begin
          decided.push_back(epoch + 48'(window));
          sat_end[sat] = epoch + 48'(window) + 48'd1000;
        end else begin
          decided.push_back(start);
          sat_end[sat] = start + 48'd1000;
        end
        if (kind != PAST) last_epoch = epoch;
        epochs.push_back(epoch);
        kinds.push_back(kind);
        channels.push_back(channel);
        sats.push_back(sat);
        lengths.push_back(intervals);
        delays.push_back(delay);
      end

      // run: at most six bursts queued, each pushed after its satellite is idle
      for (int k = 0; k < count; k++) begin
        logic [47:0] ready;
        ready = tk_value;
        if (k >= 6) ready = max_stamp(ready, decided[k - 6] + 48'd800);
        for (int j = 0; j < k; j++) begin
          if (sats[j] == sats[k]) ready = max_stamp(ready, decided[j] + 48'(4 * (PAYLOAD_GAP
                                            + 40 + DUMP * lengths[j]) + 4 * LATENCY + 800));
        end
        wait_until(ready);

        if (kinds[k] == PAST) begin
          commit(sats[k], make_prediction(tk_in(-60000), random_doppler(), 24'h0, 16'd5));
          push(channels[k], sats[k], lengths[k]);
        end else begin
          if (gap(epochs[k], tk_value) < 3000)
            fail($sformatf("bench: random plan pushes burst %0d too late", k));
          if (random.chance(30)) restart(sats[k]);
          schedule(channels[k], sats[k], epochs[k], lengths[k], delays[k], random.range(-3, 3),
                   random_doppler(), random.range(-1500, 1500), 0.8 + random.uniform() * 1.5);
        end
      end
      evaluate_now();
    endtask
