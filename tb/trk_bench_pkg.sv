// ----------------------------------------------------------------------------
// trk_bench_pkg.sv : testbench procedures, firmware and runs
// ----------------------------------------------------------------------------

package trk_bench_pkg;

  import trk_model_pkg::*;
  import trk_stim_pkg::*;
  import trk_check_pkg::*;
  import trk_ahb_pkg::*;

  // ========================================================================
  // Register map
  // ========================================================================

  localparam logic [31:0] ID            = 32'h000;
  localparam logic [31:0] HSTATUS       = 32'h004;
  localparam logic [31:0] IRQ_CTRL      = 32'h008;
  localparam logic [31:0] FIFO_LO       = 32'h010;
  localparam logic [31:0] FIFO_HI       = 32'h014;
  localparam logic [31:0] CTRL          = 32'h100;
  localparam logic [31:0] LOOP_CFG      = 32'h104;
  localparam logic [31:0] SEARCH_CFG    = 32'h108;
  localparam logic [31:0] PRED_SAT      = 32'h10C;
  localparam logic [31:0] PRED_W0       = 32'h110;
  localparam logic [31:0] PRED_W1       = 32'h114;
  localparam logic [31:0] PRED_W2       = 32'h118;
  localparam logic [31:0] PRED_W3       = 32'h11C;
  localparam logic [31:0] BURST_PUSH    = 32'h120;
  localparam logic [31:0] SAT_RESTART   = 32'h124;
  localparam logic [31:0] STATUS        = 32'h128;
  localparam logic [31:0] MISSED_COUNT  = 32'h12C;
  localparam logic [31:0] DROP_COUNT    = 32'h130;
  localparam logic [31:0] EPOCH_TIME_LO = 32'h134;
  localparam logic [31:0] EPOCH_TIME_HI = 32'h138;
  localparam logic [31:0] EPOCH_COUNT   = 32'h13C;
  localparam logic [31:0] SAT_VALID_LO  = 32'h140;
  localparam logic [31:0] SAT_VALID_HI  = 32'h144;

  localparam logic [31:0] ID_VALUE         = 32'h4A54524B;
  localparam logic [31:0] LOOP_CFG_RESET   = 32'h00000642;
  localparam logic [31:0] SEARCH_CFG_RESET = 32'h04000800;
  // largest error of the acquired frequency from which the loop's reset
  // gains pull in (design specification 4.8)
  localparam int          PULL_IN_OFFSET   = 12000;
  localparam logic [31:0] IRQ_CTRL_RESET   = 32'h00000100;

  localparam int  RESET_NS    = 80;

  class trk_bench;

    // ======================================================================
    // Bench state
    // ======================================================================

    string       test;
    int          seed;
    int          errors;
    trk_model    model;
    trk_checker  board;
    trk_random   random;
    trk_signal   signal;
    trk_ahb_master master;
    virtual trk_port_if port;

    longint      core_cycle;
    logic [47:0] tk_value;
    int          sample_phase;
    trk_pace     pace;

    bit          epoch_pulses;
    int          epoch_per_mille;
    int          epoch_count;
    logic [47:0] epoch_time;

    bit          firmware_on;
    int          firmware_pause;
    int          firmware_batch;
    int          records_read;
    int          reset_count;
    bit          core_in_reset;

    logic [31:0] ctrl_shadow;
    logic [31:0] loop_shadow;
    logic [31:0] search_shadow;
    prediction_t pred_shadow [SATS];
    bit          pred_known [SATS];
    logic [47:0] quiet_after;

    function void fail(string text);
      errors++;
      $error("%s", text);
    endfunction

    // ======================================================================
    // Sample bus, receiver time and epoch strobe
    // ======================================================================

    // Samples are presented as the pace allows, every fourth cycle at a fixed
    // phase unless a run changes it. The bus carries random values between
    // them to show that smp_valid qualifies it.
    task core_driver();
      forever begin
        logic [7:0] sample;
        int         index;
        @(posedge port.clk_core);
        core_cycle++;
        port.tk_time <= tk_value;

        if (pace.due(tk_value)) begin
          index  = model.sample_count();
          sample = signal.next(index, tk_value);
          void'(model.add_sample(sample, tk_value));
          pace.taken(index, tk_value);
          port.smp_valid <= 1'b1;
          port.smp_i     <= sample[7:4];
          port.smp_q     <= sample[3:0];
        end else begin
          port.smp_valid <= 1'b0;
          port.smp_i     <= 4'(random.next());
          port.smp_q     <= 4'(random.next());
        end

        if (epoch_pulses && !core_in_reset && random.range(0, 999) < epoch_per_mille) begin
          port.tk_epoch <= 1'b1;
          epoch_count    = (epoch_count + 1) & 16'hffff;
          epoch_time     = tk_value;
        end else begin
          port.tk_epoch <= 1'b0;
        end

        tk_value = tk_value + 48'd1;
      end
    endtask

    function logic [47:0] tk_in(int cycles);
      return tk_value + 48'(cycles);
    endfunction

    // time of the first sample at least the given number of cycles ahead
    function logic [47:0] sample_epoch(int cycles);
      return pace.on_grid(tk_value + 48'(cycles));
    endfunction

    task wait_cycles(int cycles);
      repeat (cycles) @(posedge port.clk_core);
    endtask

    task wait_until(logic [47:0] stamp);
      while (gap(tk_value, stamp) < 0) @(posedge port.clk_core);
    endtask

    task wait_hclk(int cycles);
      repeat (cycles) @(posedge port.hclk);
    endtask

    // ======================================================================
    // AHB helpers
    // ======================================================================

    task ahb(logic [31:0] addr, bit write, logic [31:0] wdata,
                       output logic [31:0] rdata, output bit error, output int waits,
                       input logic [2:0] size = 3'd2);
      ahb_transfer_t result;
      master.access(transfer(addr, write, wdata, size), result);
      rdata = result.rdata;
      error = result.error || result.abandoned;
      waits = result.waits;
    endtask

    task reg_write(logic [31:0] addr, logic [31:0] data, bit expect_error = 0);
      logic [31:0] rdata;
      bit          error;
      int          waits;
      ahb(addr, 1, data, rdata, error, waits);
      if (error != expect_error)
        fail($sformatf("write 0x%08h to 0x%03h: %s where %s was due", data, addr[11:0],
                       error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
      if (!error) begin
        case (addr)
          CTRL:       ctrl_shadow   = data & 32'h3;
          LOOP_CFG:   loop_shadow   = data & 32'hfff;
          SEARCH_CFG: search_shadow = data;
          default: ;
        endcase
      end
    endtask

    task reg_read(logic [31:0] addr, output logic [31:0] data, input bit expect_error = 0);
      bit error;
      int waits;
      ahb(addr, 0, '0, data, error, waits);
      if (error != expect_error)
        fail($sformatf("read of 0x%03h: %s where %s was due", addr[11:0],
                       error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    endtask

    task reg_expect(logic [31:0] addr, logic [31:0] expected, string what,
                              logic [31:0] mask = 32'hffffffff);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register 0x%03h expected 0x%08h actual 0x%08h", what, addr[11:0],
                       expected & mask, data & mask));
    endtask

    task set_ctrl(logic [31:0] value);
      int first;
      first = model.sample_count();
      reg_write(CTRL, value);
      model.set_enable(first, model.sample_count(), value[0]);
    endtask

    task wait_core_ready();
      logic [31:0] data;
      for (int i = 0; i < 64; i++) begin
        reg_read(HSTATUS, data);
        if (data[0]) return;
        wait_hclk(2);
      end
      fail("HSTATUS bit 0 never rose after the core reset");
    endtask

    // ======================================================================
    // Firmware
    // ======================================================================

    // Reads whole records while HSTATUS shows them, in pipelined bursts of
    // FIFO_LO and FIFO_HI reads so that a full workload never overflows.
    task firmware();
      forever begin
        logic [31:0] level;
        int          count;
        int          resets;
        bit          broken;

        if (!firmware_on || !port.hresetn || core_in_reset) begin
          @(posedge port.hclk);
          continue;
        end

        resets = reset_count;
        master.lock();
        master.jobs.delete();
        master.jobs.push_back(transfer(HSTATUS, 0));
        master.run();
        level = master.jobs[0].rdata;
        count = 0;
        if (!master.jobs[0].error && !master.jobs[0].abandoned) begin
          count = int'(level[24:16]) / 4;
          if (count > firmware_batch) count = firmware_batch;
        end

        if (count > 0) begin
          master.jobs.delete();
          for (int r = 0; r < count; r++) begin
            for (int e = 0; e < 4; e++) begin
              master.jobs.push_back(transfer(FIFO_LO, 0));
              master.jobs.push_back(transfer(FIFO_HI, 0));
            end
          end
          master.run();

          broken = 0;
          foreach (master.jobs[i]) begin
            if (master.jobs[i].error || master.jobs[i].abandoned) broken = 1;
            else if (master.jobs[i].waits > 4)
              fail($sformatf("FIFO read took %0d wait states", master.jobs[i].waits));
          end
          if (broken && resets == reset_count)
            fail("FIFO read answered ERROR while HSTATUS showed the entry");
          if (!broken && resets == reset_count) begin
            for (int r = 0; r < count; r++) begin
              logic [63:0] entry [4];
              for (int e = 0; e < 4; e++)
                entry[e] = {master.jobs[8 * r + 2 * e + 1].rdata, master.jobs[8 * r + 2 * e].rdata};
              board.receive(unpack_record(entry[0], entry[1], entry[2], entry[3]));
              records_read++;
            end
          end
        end
        master.unlock();

        if (count == 0) wait_hclk(8);
        else wait_hclk(firmware_pause);
      end
    endtask

    // waits until every burst has ended and firmware has emptied the FIFO
    task drain();
      logic [31:0] level;
      wait_until(quiet_after);
      for (int i = 0; i < 4000; i++) begin
        reg_read(HSTATUS, level);
        if (level[24:16] == 0) begin
          wait_hclk(40);
          reg_read(HSTATUS, level);
          if (level[24:16] == 0) return;
        end
        wait_hclk(20);
      end
      fail("FIFO never drained");
    endtask

    // ======================================================================
    // Resets
    // ======================================================================

    function void reset_shadows();
      ctrl_shadow   = '0;
      loop_shadow   = LOOP_CFG_RESET;
      search_shadow = SEARCH_CFG_RESET;
      epoch_count   = 0;
      epoch_time    = '0;
      for (int s = 0; s < SATS; s++) pred_known[s] = 0;
    endfunction

    // Asserted at any moment, as the pin allows; released after length_ns.
    task core_reset(real length_ns, bit wait_ready = 1);
      reset_count++;
      port.rst_core_n    = 1'b0;
      core_in_reset = 1;
      model.core_reset(model.sample_count());
      board.core_reset();
      reset_shadows();
      #(length_ns);
      port.rst_core_n = 1'b1;
      // epoch strobes stay off until the synchronizer has released the core
      wait_cycles(8);
      core_in_reset = 0;
      if (wait_ready) wait_core_ready();
    endtask

    // hresetn is asserted and released on the hclk edge, as the AHB does.
    task hclk_reset(int cycles);
      int first;
      first = model.sample_count();
      @(posedge port.hclk);
      reset_count++;
      #(1.0);
      port.hresetn = 1'b0;
      repeat (cycles) @(posedge port.hclk);
      #(1.0);
      port.hresetn = 1'b1;
      board.allow_loss(first - 700, model.sample_count() + 200);
      board.gap_once = 1;
    endtask

    // ======================================================================
    // Predictions and bursts
    // ======================================================================

    function prediction_t make_prediction(logic [47:0] epoch, logic [23:0] doppler,
                                                    logic [23:0] rate, logic [15:0] delay);
      prediction_t p;
      p         = '0;
      p.epoch   = epoch;
      p.doppler = doppler;
      p.rate    = rate;
      p.delay   = delay;
      return p;
    endfunction

    task commit(int sat, prediction_t p, bit expect_error = 0);
      logic [127:0] word;
      logic [31:0]  rdata;
      bit           error;
      int           waits;
      word = p;
      reg_write(PRED_SAT, sat);
      reg_write(PRED_W0, word[31:0]);
      reg_write(PRED_W1, word[63:32]);
      reg_write(PRED_W2, word[95:64]);
      ahb(PRED_W3, 1, word[127:96], rdata, error, waits);
      if (error != expect_error)
        fail($sformatf("commit to sat %0d: %s where %s was due", sat, error ? "ERROR" : "OKAY",
                       expect_error ? "ERROR" : "OKAY"));
      if (!error) begin
        pred_shadow[sat] = p;
        pred_known[sat]  = 1;
      end
    endtask

    // The caller names the refusals that depend on the queue and the
    // satellites; the model adds those that depend on the push alone.
    task push(int channel, int sat, int intervals, bit expect_error = 0);
      int          first;
      logic [31:0] value;
      bit          error;
      int          waits;
      logic [31:0] rdata;
      trk_burst    b;
      prediction_t p;

      expect_error = expect_error || model.refuses(channel, intervals);
      value = {8'h00, 8'(intervals), 2'b00, 6'(sat), 4'h0, 4'(channel)};
      first = model.sample_count();
      ahb(BURST_PUSH, 1, value, rdata, error, waits);
      if (error != expect_error)
        fail($sformatf("push of ch %0d sat %0d: %s where %s was due", channel, sat,
                       error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
      if (error) return;
      if (!pred_known[sat]) fail($sformatf("bench: push of sat %0d without a prediction", sat));

      p = pred_shadow[sat];
      b = model.push(channel, sat, intervals, p, loop_cfg_t'(loop_shadow[11:0]),
                     search_shadow[31:16], search_shadow[15:0], ctrl_shadow[1], first,
                     model.sample_count());
      quiet_after = max_stamp(quiet_after, p.epoch + 48'(4 * (PAYLOAD_GAP + int'(p.delay)
                    + 4 + DUMP * intervals) + 2400));
    endtask

    // signed distance between two 48-bit times
    function longint gap(logic [47:0] a, logic [47:0] b);
      logic signed [47:0] d;
      d = a - b;
      return longint'(d);
    endfunction

    function logic [47:0] max_stamp(logic [47:0] a, logic [47:0] b);
      return gap(a, b) > 0 ? a : b;
    endfunction

    task restart(int sat);
      trk_restart r;
      r       = new();
      r.first = model.sample_count();
      reg_write(SAT_RESTART, sat);
      r.last   = model.sample_count();
      r.forced = 0;
      board.restarts[sat].push_back(r);
    endtask

    // A burst with its signal: the prediction's delay and Doppler are off the
    // true ones by the given amounts, within the search grid.
    task schedule(int channel, int sat, logic [47:0] epoch, int intervals,
                            int delay, int delay_error, logic [23:0] doppler,
                            int doppler_error, real amplitude, bit do_push = 1);
      prediction_t p;
      logic [23:0] rate;
      rate = 24'(random.range(-2000, 2000));
      p    = make_prediction(epoch, 24'(int'(doppler) - doppler_error), rate,
                             16'(delay - delay_error));
      commit(sat, p);
      void'(signal.add(epoch, delay, doppler, amplitude, intervals));
      if (do_push) push(channel, sat, intervals);
    endtask

    function logic [23:0] random_doppler();
      return 24'(random.range(-400000, 400000));
    endfunction

    // ======================================================================
    // Model self-check
    // ======================================================================

    // A planted delay and bin must come out of the search, and the CORDIC must
    // give atan2, before the model judges anything.
    task model_selfcheck();
      logic [7:0]  x [PREAMBLE];
      logic [23:0] f_star;
      int          t_star;
      logic [9:0]  g;
      logic [23:0] phase;
      logic [23:0] f;

      g = 10'h3ff;
      for (int k = 0; k < CODE_PERIOD; k++) g = code_step(g);
      if (g != 10'h3ff) fail("model: code generator period is not 1023");

      f     = 24'h012000 + 24'h004000;
      phase = '0;
      for (int n = 0; n < PREAMBLE; n++) begin
        int  m;
        real chip;
        real angle;
        m     = n - 7;
        chip  = (m >= 0 && !code_chip(m >> 1)) ? 6.0 : (m >= 0 ? -6.0 : 0.0);
        angle = 2.0 * 3.14159265358979 * real'(phase) / 16777216.0;
        x[n]  = {4'($rtoi(chip * $cos(angle) + 8.5) - 8), 4'($rtoi(chip * $sin(angle) + 8.5) - 8)};
        phase = phase + f;
      end
      search(x, 24'h012000, 16'd5, 16'h4000, f_star, t_star);
      if (f_star != f || t_star != 7)
        fail($sformatf("model: search found 0x%06h/%0d, planted 0x%06h/7", f_star, t_star, f));

      for (int a = 0; a < 360; a += 23) begin
        logic [15:0] angle;
        logic [15:0] magnitude;
        real         theta;
        int          expected;
        int          error;
        theta = real'(a) * 3.14159265358979 / 180.0;
        cordic(16'($rtoi(20000.0 * $cos(theta))), 16'($rtoi(20000.0 * $sin(theta))), angle,
               magnitude);
        expected = $rtoi(real'(a) * 65536.0 / 360.0 + 0.5) & 16'hffff;
        error    = int'($signed(16'(angle - 16'(expected))));
        if (error > 4 || error < -4 || magnitude < 16300 || magnitude > 16650)
          fail($sformatf("model: CORDIC at %0d degrees gave 0x%04h (0x%04h), magnitude %0d",
                         a, angle, expected, magnitude));
      end

      // negative errors, rates and stored errors, and the x < 0 half plane
      check_law(24'h123456, 24'hfff000, 24'h800100, 16'h0a00, 16'hfe70, 24'hffff38, 12'h753,
                -5000, 800, 3000, -1700, 2000, -300,
                16'heafe, 16'h0cb2, 24'hffe57f, 24'h122fb0, 24'h8002e1);
      check_law(24'hfe0000, 24'h000400, 24'h7ffe00, 16'hf380, 16'h0150, 24'h000064, 12'h521,
                1200, -900, -2500, -900, -3100, 2000,
                16'h8e12, 16'hf66e, 24'h000400, 24'hfdbf0f, 24'h7ff842);
      // a slip: the phase error and the stored one lie on either side of half
      // a cycle, so the proportional term takes their wrapped difference and
      // the rate none of it
      check_law(24'h010000, 24'h000200, 24'h800000, 16'h7e00, 16'h0000, 24'h000000, 12'h642,
                300, -200, -3000, -100, 200, 150,
                16'h815c, 16'h007d, 24'h000200, 24'h00f8ee, 24'h800020);
    endtask

    // One update from a stored word and a dump, against results worked out
    // from the loop law apart from the model
    function void check_law(logic [23:0] f, logic [23:0] r, logic [23:0] cr, logic [15:0] eph,
                            logic [15:0] etau, logic [23:0] rate, logic [11:0] gains,
                            int ie, int qe, int ip, int qp, int il, int ql,
                            logic [15:0] e_phi, logic [15:0] e_tau, logic [23:0] r_new,
                            logic [23:0] f_new, logic [23:0] cr_new);
      loop_state_t l;
      loop_state_t w;
      prediction_t p;
      record_t     rec;
      dump_t       d;
      l      = '0;
      l.f    = f;
      l.r    = r;
      l.cr   = cr;
      l.eph  = eph;
      l.etau = etau;
      p      = '0;
      p.rate = rate;
      d.ie   = 16'(ie);
      d.qe   = 16'(qe);
      d.ip   = 16'(ip);
      d.qp   = 16'(qp);
      d.il   = 16'(il);
      d.ql   = 16'(ql);
      update(l, p, loop_cfg_t'(gains), 0, 0, d, 0, 0, w, rec);
      if (w.eph != e_phi || w.etau != e_tau || w.r != r_new || w.f != f_new || w.cr != cr_new)
        fail($sformatf("model: loop update gave EPH 0x%04h ETAU 0x%04h R 0x%06h F 0x%06h CR 0x%06h, worked out 0x%04h 0x%04h 0x%06h 0x%06h 0x%06h",
                       w.eph, w.etau, w.r, w.f, w.cr, e_phi, e_tau, r_new, f_new, cr_new));
    endfunction

    // ======================================================================
    // Main
    // ======================================================================

    function new(virtual trk_port_if port);
      this.port = port;
      if (!$value$plusargs("test=%s", test)) test = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;

      random = new(seed * 7919 + test.len());
      model  = new();
      board  = new(model);
      signal = new(random);
      master = new(port);
      errors = 0;

      sample_phase    = random.range(0, 3);
      core_cycle      = 0;
      tk_value        = 48'h0000_9d3a_41c0_0000 + 48'(random.range(0, 1 << 20));
      epoch_pulses    = test != "ahb";
      epoch_per_mille = 1;
      firmware_on     = 0;
      firmware_pause  = 1;
      firmware_batch  = 8;
      records_read    = 0;
      reset_count     = 0;
      core_in_reset   = 1;
      quiet_after     = '0;
      reset_shadows();

      // the review run crosses the 48-bit wrap of tk_time early on
      if (test == "review") tk_value = 48'hffff_ffff_ffff - 48'd9000;
      quiet_after = tk_value;
      pace        = new(random, tk_value + 48'((sample_phase + 3) % 4));

      port.rst_core_n = 1'b1;
      port.hresetn    = 1'b1;
      port.smp_i      = '0;
      port.smp_q      = '0;
      port.smp_valid  = 1'b0;
      port.tk_time    = '0;
      port.tk_epoch   = 1'b0;
    endfunction

    task run();
      real watchdog_ns;

      watchdog_ns = test == "workload" ? 2.0e6 : (test.substr(0, 6) == "pull_in" ? 1.2e8 : 4.0e6);
      fork
        begin
          #(watchdog_ns);
          fail($sformatf("watchdog: run %s did not end within %0.0f ns", test, watchdog_ns));
          finish_run();
        end
        core_driver();
      join_none

      model_selfcheck();

      // Both resets fall shortly after power-up, so that a simulation that
      // starts from random flop values still sees the asynchronous resets act.
      #(2.0);
      port.rst_core_n = 1'b0;
      port.hresetn    = 1'b0;
      #(198.0);
      @(posedge port.hclk);
      #(1.0);
      port.hresetn = 1'b1;
      #(37.0);
      port.rst_core_n = 1'b1;
      wait_cycles(8);
      core_in_reset = 0;
      wait_core_ready();
      fork
        firmware();
      join_none

      case (test)
        "workload":   test_workload();
        "resets":     test_resets();
        "pll_lock":   test_pll_lock();
        "sample_gaps": test_sample_gaps();
        "pull_in":    test_pull_in(0, 16'h4000);
        "pull_in_offset": test_pull_in(PULL_IN_OFFSET, 16'h8000);
        "pull_in_short": test_pull_in_short();
        "review":     test_review();
        "collisions": test_collisions();
        "ahb":        test_ahb();
        "random":     test_random();
        default:      fail({"unknown test ", test});
      endcase
      finish_run();
    endtask

    task finish_run();
      int total;
      board.evaluate(1);
      total = errors + board.mismatches + master.errors + port.errors;
      $display("run %s seed %0d: %0d records read, %0d checked, %0d lost, %0d failures, %0.3f ms",
               test, seed, records_read, board.records_checked, board.records_lost, total,
               $realtime / 1.0e6);
      if (total == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask


    `include "trk_bench_tests.svh"

  endclass

endpackage
