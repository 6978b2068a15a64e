// ----------------------------------------------------------------------------
// trk_check_pkg.sv : record scoreboard against the reference model
// ----------------------------------------------------------------------------

package trk_check_pkg;

  import trk_model_pkg::*;

  localparam int MAX_WRITE_DELAY = 600;
  localparam int BUDGET          = 28;

  class trk_restart;
    int first;
    int last;
    bit forced;
  endclass

  class trk_checker;
    trk_model   model;

    // Firmware's records, in FIFO order. The array spans every number that the
    // channel field can carry, because Verilator 5.046 loses a push_back onto
    // a queue in an array that a 4-bit index can overrun.
    record_t    tracked [16][$];
    record_t    missed[$];
    int         expected_seq;
    int         seq_gaps;
    bit         gaps_open;
    bit         gap_once;
    bit         expect_unqueued;

    // model view of every satellite
    loop_state_t state [SATS];
    bit          valid [SATS];
    int          valid_era [SATS];
    trk_restart  restarts [SATS][$];

    // samples in which records may be lost (FIFO reset, drops)
    int         loss_first[$];
    int         loss_last[$];

    // served dumps, for the order of service
    logic [47:0] served_dump[$];
    logic [47:0] served_write[$];
    int          served_channel[$];

    int         evaluated;
    int         fresh_dumps[$];
    int         records_checked;
    int         records_lost;
    int         mismatches;
    int         update_cycles;
    int         write_delay_max;

    // bursts that ran, for the figures
    int         run_first[$];
    int         run_last[$];
    bit         run_clean[$];

    function new(trk_model model);
      this.model = model;
      expected_seq    = 0;
      seq_gaps        = 0;
      gaps_open       = 0;
      gap_once        = 0;
      expect_unqueued = 0;
      evaluated       = 0;
      records_checked = 0;
      records_lost    = 0;
      mismatches      = 0;
      update_cycles   = 0;
      write_delay_max = 0;
      for (int s = 0; s < SATS; s++) begin
        valid[s]     = 0;
        valid_era[s] = 0;
        state[s]     = '0;
      end
    endfunction

    function void fail(string text);
      mismatches++;
      $error("%s", text);
    endfunction

    // ======================================================================
    // Records from firmware
    // ======================================================================

    function void core_reset();
      expected_seq = 0;
      gap_once     = 0;
      served_dump.delete();
      served_write.delete();
      served_channel.delete();
    endfunction

    // Dumps are served in order of arrival, lowest channel first among dumps
    // of one cycle, so the write stamps must follow the same order.
    function void check_order(record_t actual, trk_burst b, int dump);
      foreach (served_dump[i]) begin
        bit earlier;
        bit later;
        earlier = served_dump[i] < actual.dump_stamp ||
                  (served_dump[i] == actual.dump_stamp && served_channel[i] < b.channel);
        later   = served_dump[i] > actual.dump_stamp ||
                  (served_dump[i] == actual.dump_stamp && served_channel[i] > b.channel);
        if ((earlier && served_write[i] > actual.write_stamp) ||
            (later && served_write[i] < actual.write_stamp))
          fail($sformatf("%s dump %0d: served out of order against channel %0d (dump stamp 0x%0h, write stamp 0x%0h)",
                         b.text(), dump, served_channel[i], served_dump[i], served_write[i]));
      end
      served_dump.push_back(actual.dump_stamp);
      served_write.push_back(actual.write_stamp);
      served_channel.push_back(b.channel);
    endfunction

    function bit lossy(int sample);
      foreach (loss_first[i]) begin
        if (sample >= loss_first[i] && sample <= loss_last[i]) return 1;
      end
      return 0;
    endfunction

    function void allow_loss(int first, int last);
      loss_first.push_back(first);
      loss_last.push_back(last);
    endfunction

    function void receive(record_t rec);
      int gap;
      gap = (int'(rec.seq) - expected_seq) & 8'hff;
      if (gap != 0) begin
        if (gaps_open || gap_once) seq_gaps += gap;
        else fail($sformatf("record seq %0d where %0d was due, with no drop allowed: %s",
                            rec.seq, expected_seq, record_text(rec)));
      end
      expected_seq = (int'(rec.seq) + 1) & 8'hff;
      gap_once     = 0;

      if (rec.flags[7]) fail($sformatf("record flag 7 set: %s", record_text(rec)));
      if (int'(rec.channel) >= CHANNELS) begin
        fail($sformatf("record of channel %0d, beyond the last lane: %s", rec.channel,
                       record_text(rec)));
      end else if (rec.flags[FLAG_MISSED]) begin
        missed.push_back(rec);
      end else begin
        if (rec.flags[6:5] != 0) fail($sformatf("reason on a tracked record: %s",
                                                record_text(rec)));
        tracked[rec.channel].push_back(rec);
      end
    endfunction

    // ======================================================================
    // Freshness of one loop job
    // ======================================================================

    // Decides whether the job reading the state in [first, last] finds the
    // valid bit clear. A restart that may land on either side of the read is
    // settled by the fresh flag of the job's record (hint), when it has one.
    function bit job_fresh(trk_burst b, int first, int last, bit has_hint, bit hint,
                           string what);
      bit fresh;
      int sat;
      sat   = b.satellite;
      fresh = !valid[sat] || valid_era[sat] != b.era;

      while (restarts[sat].size() > 0 && restarts[sat][0].last < first) begin
        void'(restarts[sat].pop_front());
        fresh = 1;
      end
      if (restarts[sat].size() > 0 && restarts[sat][0].first <= last) begin
        if (restarts[sat][0].forced) begin
          void'(restarts[sat].pop_front());
          fresh = 1;
        end else if (!has_hint) begin
          fail($sformatf("bench: restart of sat %0d may land on either side of the %s of %s",
                         sat, what, b.text()));
        end else if (hint) begin
          void'(restarts[sat].pop_front());
          fresh = 1;
        end else begin
          restarts[sat][0].forced = 1;
        end
      end
      return fresh;
    endfunction

    // ======================================================================
    // Comparison
    // ======================================================================

    function void compare_field(string name, longint expected, longint actual, trk_burst b,
                                int dump, ref bit clean);
      if (expected != actual) begin
        clean = 0;
        fail($sformatf("%s dump %0d: %s expected 0x%0h actual 0x%0h", b.text(), dump, name,
                       expected, actual));
      end
    endfunction

    function bit compare(record_t expected, record_t actual, trk_burst b, int dump,
                         int dump_sample);
      bit          clean;
      logic [47:0] dump_stamp;
      longint      delay;
      clean      = 1;
      dump_stamp = model.sample_time[dump_sample] + 48'(1 + b.channel % 4);
      delay      = longint'(actual.write_stamp - actual.dump_stamp) & 48'hffffffffffff;

      compare_field("flags", expected.flags, actual.flags & ~(8'h1 << FLAG_QUEUED), b, dump, clean);
      compare_field("channel", expected.channel, actual.channel, b, dump, clean);
      compare_field("satellite", expected.satellite, actual.satellite, b, dump, clean);
      compare_field("dump_index", expected.dump_index, actual.dump_index, b, dump, clean);
      compare_field("dump_stamp", dump_stamp, actual.dump_stamp, b, dump, clean);
      compare_field("carrier_phase", expected.carrier_phase, actual.carrier_phase, b, dump, clean);
      compare_field("doppler", expected.doppler, actual.doppler, b, dump, clean);
      compare_field("code_phase", expected.code_phase, actual.code_phase, b, dump, clean);
      compare_field("magnitude", expected.magnitude, actual.magnitude, b, dump, clean);
      compare_field("phase_error", expected.phase_error, actual.phase_error, b, dump, clean);

      if (delay < 1 || delay > MAX_WRITE_DELAY) begin
        clean = 0;
        fail($sformatf("%s dump %0d: write_stamp - dump_stamp = %0d, outside 1 to %0d",
                       b.text(), dump, delay, MAX_WRITE_DELAY));
      end
      if (expect_unqueued && actual.flags[FLAG_QUEUED]) begin
        clean = 0;
        fail($sformatf("%s dump %0d: queued flag set with no other loop job running",
                       b.text(), dump));
      end
      if (!actual.flags[FLAG_QUEUED]) begin
        if (delay > BUDGET) begin
          clean = 0;
          fail($sformatf("%s dump %0d: write_stamp - dump_stamp = %0d without the queued flag",
                         b.text(), dump, delay));
        end
        if (delay > update_cycles) update_cycles = int'(delay);
      end
      if (delay > write_delay_max) write_delay_max = int'(delay);
      check_order(actual, b, dump);
      records_checked++;
      return clean;
    endfunction

    function bit missed_matches(trk_burst b, record_t actual);
      return actual.channel == 4'(b.channel) && actual.satellite == 6'(b.satellite);
    endfunction

    function bit compare_missed(trk_burst b, record_t actual);
      bit          clean;
      bit          stamp_ok;
      logic [7:0]  flags;
      clean    = 1;
      flags    = 8'(1 << FLAG_MISSED) | 8'(b.reason << 5);
      stamp_ok = 0;
      for (int n = b.decided_first; n <= b.decided_last; n++) begin
        if (model.sample_time[n] == actual.dump_stamp) stamp_ok = 1;
      end
      compare_field("missed flags", flags, actual.flags, b, -1, clean);
      compare_field("missed write_stamp", actual.dump_stamp, actual.write_stamp, b, -1, clean);
      compare_field("missed dump_index", 0, actual.dump_index, b, -1, clean);
      compare_field("missed carrier_phase", 0, actual.carrier_phase, b, -1, clean);
      compare_field("missed doppler", 0, actual.doppler, b, -1, clean);
      compare_field("missed code_phase", 0, actual.code_phase, b, -1, clean);
      compare_field("missed magnitude", 0, actual.magnitude, b, -1, clean);
      compare_field("missed phase_error", 0, actual.phase_error, b, -1, clean);
      if (!stamp_ok) begin
        clean = 0;
        fail($sformatf("%s: missed stamp %0d is not the time of a sample from %0d to %0d",
                       b.text(), actual.dump_stamp, model.sample_time[b.decided_first],
                       model.sample_time[b.decided_last]));
      end
      records_checked++;
      return clean;
    endfunction

    // ======================================================================
    // Burst evaluation
    // ======================================================================

    // Works every decided burst through the model, one job at a time, and
    // checks its records. Returns without a verdict on a burst whose samples
    // are not all there yet, unless final is set.
    function void evaluate(bit final_pass);
      model.judge();
      while (evaluated < model.judged) begin
        trk_burst b = model.bursts[evaluated];
        int       limit;
        limit = model.era_limit(b.era);

        case (b.outcome)
          AMBIGUOUS: begin
            fail($sformatf("bench: the stimulus leaves the start of %s open:%s", b.text(),
                           b.variants));
          end
          DISCARDED: ;
          MISSED: begin
            if (missed.size() > 0 && missed_matches(b, missed[0])) begin
              void'(compare_missed(b, missed[0]));
              void'(missed.pop_front());
            end else if (lossy(b.decided_first) || b.decided_last + 2048 >= limit) begin
              records_lost++;
            end else if (!final_pass && missed.size() == 0) begin
              return;
            end else begin
              fail($sformatf("%s: missed record (reason %0d) not read", b.text(), b.reason));
            end
          end
          STARTED: begin
            if (!final_pass && b.last_sample + LATENCY + 64 >= model.sample_count()
                && limit > model.sample_count()) return;
            run_burst(b, limit);
          end
          default: begin
            if (!final_pass) return;
            fail($sformatf("bench: %s never decided", b.text()));
          end
        endcase
        evaluated++;
      end

      if (final_pass) begin
        for (int c = 0; c < CHANNELS; c++) begin
          foreach (tracked[c][i]) fail($sformatf("record not expected: %s",
                                                 record_text(tracked[c][i])));
          tracked[c].delete();
        end
        foreach (missed[i]) fail($sformatf("missed record not expected: %s",
                                           record_text(missed[i])));
        missed.delete();
      end
    endfunction

    function void run_burst(trk_burst b, int limit);
      int          sat;
      int          ch;
      bit          fresh;
      bit          clean;
      slot_t       slot;
      logic [23:0] load_f [$];
      logic [23:0] load_v [$];
      loop_state_t acquired;

      sat   = b.satellite;
      ch    = b.channel;
      clean = 1;

      // acquisition
      if (b.first_sample + ACQUIRE_LAST + 8 >= limit) begin
        valid[sat] = 0;
        return;
      end
      fresh      = job_fresh(b, b.first_sample + ACQUIRE_FIRST, b.first_sample + ACQUIRE_LAST,
                             0, 0, "acquisition");
      acquired   = acquire(state[sat], !fresh, b.f_star, ch);
      state[sat] = acquired;
      valid[sat] = 1;
      valid_era[sat] = b.era;

      slot.p = '0;
      slot.r = '0;
      slot.g = 10'h3ff;
      slot.h = 1'b0;
      slot.f = acquired.f;
      slot.v = acquired.cr;

      for (int k = 0; k < b.intervals; k++) begin
        logic [7:0]  x [DUMP];
        dump_t       d;
        int          dump_sample;
        bit          last;
        bit          recorded;
        bit          has_hint;
        bit          hint;
        loop_state_t l;
        loop_state_t w;
        record_t     expected;

        dump_sample = b.payload + DUMP * (k + 1) - 1;
        if (dump_sample >= limit) break;

        for (int n = 0; n < DUMP; n++) x[n] = model.samples[b.payload + DUMP * k + n];
        d = correlate(slot, x);
        if (k >= 1) begin
          slot.f = load_f[k - 1];
          slot.v = load_v[k - 1];
        end

        // a record of another satellite ahead of this burst's own belongs to
        // no burst the model ran on this channel
        while (tracked[ch].size() > 0 && tracked[ch][0].satellite != 6'(sat)) begin
          fail($sformatf("record not expected before %s: %s", b.text(),
                         record_text(tracked[ch][0])));
          void'(tracked[ch].pop_front());
        end

        last     = k == b.intervals - 1;
        recorded = b.every_dump || last;
        has_hint = recorded && tracked[ch].size() > 0
                   && tracked[ch][0].satellite == 6'(sat);
        hint     = has_hint && tracked[ch][0].flags[FLAG_FRESH];
        fresh    = job_fresh(b, dump_sample, dump_sample + LATENCY, has_hint, hint,
                             $sformatf("update of dump %0d", k));

        if (fresh) fresh_dumps.push_back(k);
        l = fresh ? fresh_state(b.pred, ch) : state[sat];
        update(l, b.pred, b.loop_cfg, ch, sat, d, fresh, last, w, expected);
        state[sat] = w;
        valid[sat] = 1;
        valid_era[sat] = b.era;
        load_f.push_back(w.f);
        load_v.push_back(w.cr);

        if (recorded) begin
          if (tracked[ch].size() > 0 && tracked[ch][0].satellite == expected.satellite
              && tracked[ch][0].dump_index == expected.dump_index) begin
            if (!compare(expected, tracked[ch][0], b, k, dump_sample)) clean = 0;
            void'(tracked[ch].pop_front());
          end else if (lossy(dump_sample) || dump_sample + 2048 >= limit) begin
            records_lost++;
          end else begin
            clean = 0;
            fail($sformatf("%s dump %0d: record not read (expected %s)%s", b.text(), k,
                           record_text(expected),
                           tracked[ch].size() > 0
                             ? {", channel's next is ", record_text(tracked[ch][0])} : ""));
          end
        end
      end

      run_first.push_back(b.first_sample);
      run_last.push_back(b.last_sample);
      run_clean.push_back(clean);
    endfunction

    // largest number of bursts running at once with every record matched
    function int bursts_tracked();
      int best;
      best = 0;
      foreach (run_first[i]) begin
        int count;
        if (!run_clean[i]) continue;
        count = 0;
        foreach (run_first[j]) begin
          if (run_clean[j] && run_first[j] <= run_first[i] && run_last[j] >= run_first[i])
            count++;
        end
        if (count > best) best = count;
      end
      return best;
    endfunction

  endclass

endpackage
