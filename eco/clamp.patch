diff --git a/design.json b/design.json
index da38502..fbdb145 100644
--- a/design.json
+++ b/design.json
@@ -14,6 +14,7 @@
     "rtl/trk_lane.sv",
     "rtl/trk_loop_order.sv",
     "rtl/trk_loop_cordic.sv",
+    "rtl/trk_loop_clamp.sv",
     "rtl/trk_loop.sv",
     "rtl/trk_meas.sv",
     "rtl/trk_regs.sv",
@@ -69,6 +70,7 @@
       "+test=review",
       "+test=collisions",
       "+test=ahb",
+      "+test=clamp",
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=random +seed=3"
diff --git a/designs/trk16.json b/designs/trk16.json
index db5b115..7d95be4 100644
--- a/designs/trk16.json
+++ b/designs/trk16.json
@@ -14,6 +14,7 @@
     "rtl/trk_lane.sv",
     "rtl/trk_loop_order.sv",
     "rtl/trk_loop_cordic.sv",
+    "rtl/trk_loop_clamp.sv",
     "rtl/trk_loop.sv",
     "rtl/trk_meas.sv",
     "rtl/trk_regs.sv",
@@ -75,6 +76,7 @@
       "+test=review",
       "+test=collisions",
       "+test=ahb",
+      "+test=clamp",
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=random +seed=3"
diff --git a/designs/trk160.json b/designs/trk160.json
index 2a6b62a..fad4ead 100644
--- a/designs/trk160.json
+++ b/designs/trk160.json
@@ -14,6 +14,7 @@
     "rtl/trk_lane.sv",
     "rtl/trk_loop_order.sv",
     "rtl/trk_loop_cordic.sv",
+    "rtl/trk_loop_clamp.sv",
     "rtl/trk_loop.sv",
     "rtl/trk_meas.sv",
     "rtl/trk_regs.sv",
@@ -69,6 +70,7 @@
       "+test=review +period_ns=6.25",
       "+test=collisions +period_ns=6.25",
       "+test=ahb +period_ns=6.25",
+      "+test=clamp +period_ns=6.25",
       "+test=random +seed=1 +period_ns=6.25",
       "+test=random +seed=2 +period_ns=6.25",
       "+test=random +seed=3 +period_ns=6.25"
diff --git a/rtl/trk_loop.sv b/rtl/trk_loop.sv
index 8a65bef..ad4cd8a 100644
--- a/rtl/trk_loop.sv
+++ b/rtl/trk_loop.sv
@@ -16,6 +16,7 @@ module trk_loop
   input  logic [3:0]              cfg_kp,
   input  logic [3:0]              cfg_ki,
   input  logic [3:0]              cfg_kd,
+  input  logic [2:0]              cfg_clamp,
   input  logic                    cfg_every_dump,
 
   // prediction commit and satellite restart
@@ -92,6 +93,7 @@ module trk_loop
   logic [3:0]          job_kp;
   logic [3:0]          job_ki;
   logic [3:0]          job_kd;
+  logic [2:0]          job_clamp;
 
   logic [CHANNELS-1:0] grant;
   logic                grant_queued;
@@ -179,6 +181,7 @@ module trk_loop
       job_kp     <= '0;
       job_ki     <= '0;
       job_kd     <= '0;
+      job_clamp  <= '0;
     end else if (start) begin
       busy       <= 1'b1;
       step       <= STEP_READ;
@@ -190,6 +193,7 @@ module trk_loop
       job_kp     <= cfg_kp;
       job_ki     <= cfg_ki;
       job_kd     <= cfg_kd;
+      job_clamp  <= cfg_clamp;
     end else if (write_now) begin
       busy <= 1'b0;
       step <= '0;
@@ -611,13 +615,16 @@ module trk_loop
   // ==========================================================================
   // Loop filters and prediction merge
   // ==========================================================================
-  // The rate register rate_new is loaded from a register alone, and the sum
-  // with the predicted rate after it is split into two 12-bit halves. Both
-  // sides of rate_new so keep setup slack for the Doppler-rate clamp.
+  // The rate register rate_new is loaded from a register alone through the
+  // clamp, and the sum with the predicted rate after it is split into two
+  // 12-bit halves, so that the clamp fits in the slack on both sides.
   // The frequency takes one term a step, the stored phase error's during the
   // rotation, so that no step adds more than two words.
   logic [FW-1:0] rate_in;
   logic [FW-1:0] rate_sum;
+  logic [FW-1:0] rate_limited;
+  logic          rate_over;
+  logic          rate_clamped;
   logic [FW-1:0] rate_new;
   logic [FW-1:0] rate_acc;
   logic          rate_carry;
@@ -625,17 +632,25 @@ module trk_loop
   logic [FW-1:0] freq_acc;
   logic [15:0]   freq_step;
 
+  trk_loop_clamp u_clamp (
+    .rate_sum (rate_sum),
+    .k        (job_clamp),
+    .rate     (rate_limited),
+    .clamped  (rate_over)
+  );
+
   assign rate_low = {1'b0, rate_new[11:0]} + {1'b0, pred_rate[11:0]};
 
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
-      rate_in    <= '0;
-      rate_sum   <= '0;
-      rate_new   <= '0;
-      rate_acc   <= '0;
-      rate_carry <= 1'b0;
-      freq_acc   <= '0;
-      freq_step  <= '0;
+      rate_in      <= '0;
+      rate_sum     <= '0;
+      rate_new     <= '0;
+      rate_clamped <= 1'b0;
+      rate_acc     <= '0;
+      rate_carry   <= 1'b0;
+      freq_acc     <= '0;
+      freq_step    <= '0;
     end else begin
       case (step)
         STEP_MAGNITUDE: begin
@@ -654,8 +669,9 @@ module trk_loop
           freq_step <= $signed(phase_error) >>> (job_kp + 5'd2);
         end
         STEP_RATE_NEW: begin
-          rate_new  <= rate_sum;
-          freq_acc  <= freq_acc + FW'($signed(freq_step));
+          rate_new     <= rate_limited;
+          rate_clamped <= rate_over;
+          freq_acc     <= freq_acc + FW'($signed(freq_step));
         end
         STEP_RATE_LOW: begin
           rate_acc[11:0] <= rate_low[11:0];
@@ -774,7 +790,7 @@ module trk_loop
       state_din[LS_CPHASE_LO +: 32]  <= {code_phase_low[FW-1:0], used_code_phase[7:0]};
       state_din[LS_DUMPS_LO +: 8]    <= used_dumps + 8'd1;
       state_din[LS_CHAN_LO +: 4]     <= job_chan;
-      state_din[LS_RSVD_LO +: 4]     <= used_reserved;
+      state_din[LS_RSVD_LO + 3:LS_RSVD_LO + 1] <= used_reserved[3:1];
     end
 
     if (!job_acq && step == STEP_MAGNITUDE) begin
@@ -790,6 +806,8 @@ module trk_loop
       state_din[LS_FREQ_LO +: FW]    <= freq_acc;
       state_din[LS_RATE_LO +: FW]    <= rate_new;
       state_din[LS_EPH_LO +: 16]     <= phase_error;
+      // the flag waits for this update's clamp, so no earlier job's reaches it
+      state_din[LS_RSVD_LO]          <= used_reserved[0] || rate_clamped;
     end
   end
 
@@ -806,7 +824,7 @@ module trk_loop
     flags[FLAG_QUEUED]   = job_queued;
     flags[FLAG_LAST]     = dump_last;
     flags[FLAG_FRESH]    = !job_valid;
-    flags[FLAG_RESERVED] = used_reserved[0];
+    flags[FLAG_RESERVED] = state_din[LS_RSVD_LO];
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/trk_loop_clamp.sv b/rtl/trk_loop_clamp.sv
new file mode 100644
index 0000000..cffa904
--- /dev/null
+++ b/rtl/trk_loop_clamp.sv
@@ -0,0 +1,39 @@
+// ----------------------------------------------------------------------------
+// trk_loop_clamp.sv : Doppler-rate limit of the loop update
+// ----------------------------------------------------------------------------
+
+module trk_loop_clamp (
+  input  logic [23:0] rate_sum,
+  input  logic [2:0]  k,
+  output logic [23:0] rate,
+  output logic        clamped
+);
+
+  // The limits of plus and minus 2^(k+16) are compared on 25 bits, because
+  // +2^23 at k = 7 lies one past the largest 24-bit rate.
+  logic signed [24:0] sum;
+  logic signed [24:0] upper;
+  logic signed [24:0] lower;
+  logic               above;
+  logic               below;
+
+  // the sum is taken as wrapped, so 0x800000 is the most negative rate
+  assign sum   = $signed({rate_sum[23], rate_sum});
+  assign upper = $signed(25'h0010000 << k);
+  assign lower = -upper;
+
+  assign above = sum > upper;
+  assign below = sum < lower;
+
+  assign clamped = above || below;
+
+  always_comb begin
+    rate = rate_sum;
+    if (above) begin
+      rate = upper[23:0];
+    end else if (below) begin
+      rate = lower[23:0];
+    end
+  end
+
+endmodule
diff --git a/rtl/trk_regs.sv b/rtl/trk_regs.sv
index 1a3c3de..a24f373 100644
--- a/rtl/trk_regs.sv
+++ b/rtl/trk_regs.sv
@@ -27,6 +27,7 @@ module trk_regs
   output logic [3:0]    cfg_kp,
   output logic [3:0]    cfg_ki,
   output logic [3:0]    cfg_kd,
+  output logic [2:0]    cfg_clamp,
   output logic          cfg_every_dump,
 
   // burst queue
@@ -184,7 +185,7 @@ module trk_regs
     read_data   = '0;
     case (request_addr)
       CTRL:          read_data = {30'd0, cfg_every_dump, cfg_enable};
-      LOOP_CFG:      read_data = {20'd0, cfg_kd, cfg_ki, cfg_kp};
+      LOOP_CFG:      read_data = {17'd0, cfg_clamp, cfg_kd, cfg_ki, cfg_kp};
       SEARCH_CFG:    read_data = {cfg_window, cfg_bin_step};
       PRED_SAT:      read_data = {26'd0, pred_sat};
       PRED_W0:       read_data = '0;
@@ -331,6 +332,7 @@ module trk_regs
       cfg_kp         <= 4'd2;
       cfg_ki         <= 4'd4;
       cfg_kd         <= 4'd6;
+      cfg_clamp      <= 3'd7;
       cfg_bin_step   <= 16'h0800;
       cfg_window     <= 16'h0400;
       pred_sat       <= '0;
@@ -340,9 +342,10 @@ module trk_regs
         cfg_every_dump <= request_data[1];
       end
       if (hit_loop_cfg) begin
-        cfg_kp <= request_data[3:0];
-        cfg_ki <= request_data[7:4];
-        cfg_kd <= request_data[11:8];
+        cfg_kp    <= request_data[3:0];
+        cfg_ki    <= request_data[7:4];
+        cfg_kd    <= request_data[11:8];
+        cfg_clamp <= request_data[14:12];
       end
       if (hit_search_cfg) begin
         cfg_bin_step <= request_data[15:0];
diff --git a/rtl/trk_top.sv b/rtl/trk_top.sv
index 8d1f5d1..68f23c3 100644
--- a/rtl/trk_top.sv
+++ b/rtl/trk_top.sv
@@ -117,6 +117,7 @@ module trk_top
   logic [3:0]    cfg_kp;
   logic [3:0]    cfg_ki;
   logic [3:0]    cfg_kd;
+  logic [2:0]    cfg_clamp;
   logic          cfg_every_dump;
 
   logic          push_valid;
@@ -248,6 +249,7 @@ module trk_top
     .cfg_kp          (cfg_kp),
     .cfg_ki          (cfg_ki),
     .cfg_kd          (cfg_kd),
+    .cfg_clamp       (cfg_clamp),
     .cfg_every_dump  (cfg_every_dump),
     .commit_valid    (commit_valid),
     .commit_sat      (commit_sat),
@@ -322,6 +324,7 @@ module trk_top
     .cfg_kp         (cfg_kp),
     .cfg_ki         (cfg_ki),
     .cfg_kd         (cfg_kd),
+    .cfg_clamp      (cfg_clamp),
     .cfg_every_dump (cfg_every_dump),
     .push_valid     (push_valid),
     .push_chan      (push_chan),
diff --git a/tb/trk_bench_pkg.sv b/tb/trk_bench_pkg.sv
index 6ae7c9b..5b574d5 100644
--- a/tb/trk_bench_pkg.sv
+++ b/tb/trk_bench_pkg.sv
@@ -38,7 +38,7 @@ package trk_bench_pkg;
   localparam logic [31:0] SAT_VALID_HI  = 32'h144;
 
   localparam logic [31:0] ID_VALUE         = 32'h4A54524B;
-  localparam logic [31:0] LOOP_CFG_RESET   = 32'h00000642;
+  localparam logic [31:0] LOOP_CFG_RESET   = 32'h00007642;
   localparam logic [31:0] SEARCH_CFG_RESET = 32'h04000800;
   localparam logic [31:0] IRQ_CTRL_RESET   = 32'h00000100;
 
@@ -169,6 +169,8 @@ package trk_bench_pkg;
       logic [31:0] rdata;
       bit          error;
       int          waits;
+      int          first;
+      first = model.sample_count();
       ahb(addr, 1, data, rdata, error, waits);
       if (error != expect_error)
         fail($sformatf("write 0x%08h to 0x%03h: %s where %s was due", data, addr[11:0],
@@ -176,7 +178,10 @@ package trk_bench_pkg;
       if (!error) begin
         case (addr)
           CTRL:       ctrl_shadow   = data & 32'h3;
-          LOOP_CFG:   loop_shadow   = data & 32'hfff;
+          LOOP_CFG: begin
+            loop_shadow = data & 32'h7fff;
+            model.set_loop_cfg(first, model.sample_count(), loop_cfg_t'(loop_shadow[14:0]));
+          end
           SEARCH_CFG: search_shadow = data;
           default: ;
         endcase
@@ -400,7 +405,7 @@ package trk_bench_pkg;
       if (!pred_known[sat]) fail($sformatf("bench: push of sat %0d without a prediction", sat));
 
       p = pred_shadow[sat];
-      b = model.push(channel, sat, intervals, p, loop_cfg_t'(loop_shadow[11:0]),
+      b = model.push(channel, sat, intervals, p, loop_cfg_t'(loop_shadow[14:0]),
                      search_shadow[31:16], search_shadow[15:0], ctrl_shadow[1], first,
                      model.sample_count());
       quiet_after = max_stamp(quiet_after, p.epoch + 48'(4 * (PAYLOAD_GAP + int'(p.delay)
@@ -518,6 +523,7 @@ package trk_bench_pkg;
       prediction_t p;
       record_t     rec;
       dump_t       d;
+      bit          clamped;
       l      = '0;
       l.f    = f;
       l.r    = r;
@@ -532,7 +538,7 @@ package trk_bench_pkg;
       d.qp   = 16'(qp);
       d.il   = 16'(il);
       d.ql   = 16'(ql);
-      update(l, p, loop_cfg_t'(gains), 0, 0, d, 0, 0, w, rec);
+      update(l, p, loop_cfg_t'({3'd0, gains}), 0, 0, d, 0, 0, 0, w, rec, clamped);
       if (w.eph != e_phi || w.etau != e_tau || w.r != r_new || w.f != f_new || w.cr != cr_new)
         fail($sformatf("model: loop update gave EPH 0x%04h ETAU 0x%04h R 0x%06h F 0x%06h CR 0x%06h, worked out 0x%04h 0x%04h 0x%06h 0x%06h 0x%06h",
                        w.eph, w.etau, w.r, w.f, w.cr, e_phi, e_tau, r_new, f_new, cr_new));
@@ -623,6 +629,7 @@ package trk_bench_pkg;
         "review":     test_review();
         "collisions": test_collisions();
         "ahb":        test_ahb();
+        "clamp":      test_clamp();
         "random":     test_random();
         default:      fail({"unknown test ", test});
       endcase
diff --git a/tb/trk_bench_tests.svh b/tb/trk_bench_tests.svh
index 37d641e..b266438 100644
--- a/tb/trk_bench_tests.svh
+++ b/tb/trk_bench_tests.svh
@@ -47,6 +47,8 @@
 
     // One burst on each channel, preambles 4,160 cycles apart and 64 intervals
     // each, every dump recorded. It is also the power workload.
+    // LOOP_CFG keeps its reset value, so the rate clamp is at k = 7, where no
+    // update clamps and every record must equal the base revision's.
     task test_workload();
       logic [47:0] start;
       logic [47:0] epochs [CHANNELS];
@@ -54,6 +56,7 @@
       int          tracked;
 
       firmware_on = 1;
+      board.compare_base = 1;
       set_ctrl(32'h3);
       start = sample_epoch(6000);
 
@@ -74,7 +77,15 @@
       $display("FIGURE bursts_tracked %0d", tracked);
       $display("FIGURE loop_update_cycles %0d", board.update_cycles);
       $display("workload: longest write_stamp - dump_stamp %0d", board.write_delay_max);
+      $display("workload: %0d updates at k = %0d, %0d clamp", board.updates, loop_shadow[14:12],
+               board.clamps);
+      $display("workload: %0d records compared with the base model's", board.base_checked);
       if (tracked < CHANNELS) fail($sformatf("workload: only %0d bursts tracked at once", tracked));
+      if (board.clamps != 0)
+        fail($sformatf("workload: %0d updates clamp at the reset value", board.clamps));
+      if (board.base_checked != board.updates)
+        fail($sformatf("workload: %0d of %0d records compared with the base model",
+                       board.base_checked, board.updates));
       check_counts(0, 0, "workload");
       valid = '0;
       for (int k = 0; k < CHANNELS; k++) valid[(5 * k + 3) % SATS] = 1'b1;
@@ -376,10 +387,8 @@
       $display("review: R3 loop update cycles %0d", board.update_cycles);
 
       // R9: a second burst of the same satellite, on another lane, takes the
-      // stored state. The
-      // reserved record flag follows loop-state bit 188, which is always 0 in
-      // this revision because initialization clears it and only the late
-      // change sets it; the model carries the stored bit into every record.
+      // stored state, and its acquisition keeps the clamp flag in loop-state
+      // bit 188.
       schedule(8, 30, sample_epoch(3000), 3, 11, 3, random_doppler(), -900, 2.0);
       evaluate_now();
 
@@ -1308,7 +1317,7 @@
       expect_access(CTRL, 1, 32'hffff_fffc, 0, '0);
       expect_access(CTRL, 0, '0, 0, 32'h0000_0000);
       expect_access(LOOP_CFG, 1, 32'hffff_ffff, 0, '0);
-      expect_access(LOOP_CFG, 0, '0, 0, 32'h0000_0fff);
+      expect_access(LOOP_CFG, 0, '0, 0, 32'h0000_7fff);
       expect_access(SEARCH_CFG, 1, 32'h1234_5678, 0, '0);
       expect_access(SEARCH_CFG, 0, '0, 0, 32'h1234_5678);
       expect_access(PRED_SAT, 1, 32'hffff_ffff, 0, '0);
@@ -1459,6 +1468,391 @@
     endtask
 
     // ======================================================================
+    // Rate clamp
+    // ======================================================================
+
+    task loop_cfg(int clamp, int kd, int ki, int kp);
+      reg_write(LOOP_CFG, {17'h0, 3'(clamp), 4'(kd), 4'(ki), 4'(kp)});
+    endtask
+
+    task wait_sample(int index);
+      while (model.sample_count() < index) @(posedge port.clk_core);
+    endtask
+
+    // Every ki, with one phase error for each, that adds exactly step to the
+    // rate. A phase error from the CORDIC is always even. Above ki = 4 a
+    // range of phase errors gives the step, and the middle one is taken
+    // because a small angle has few sample sets that reach it.
+    function void rate_inputs(int step, ref int kis [$], ref logic [15:0] angles [$]);
+      kis.delete();
+      angles.delete();
+      for (int ki = 5; ki < 16; ki++) begin
+        int e;
+        e = step * (1 << (ki - 4)) + (1 << (ki - 5));
+        e = e - (e % 2 != 0 ? 1 : 0);
+        if (e < -32766 || e > 32766) continue;
+        kis.push_back(ki);
+        angles.push_back(16'(e));
+      end
+      for (int shift = 0; shift <= 4; shift++) begin
+        int e;
+        if (step % (2 << shift) != 0) continue;
+        e = step / (1 << shift);
+        if (e < -32766 || e > 32766) continue;
+        kis.push_back(4 - shift);
+        angles.push_back(16'(e));
+      end
+    endfunction
+
+    function void add_case(int clamp, int sum, bit restart, ref int sums [$], ref int clamps [$],
+                           ref bit restarts [$], ref bit nudged [$]);
+      sums.push_back(sum);
+      clamps.push_back(clamp);
+      restarts.push_back(restart);
+      nudged.push_back(0);
+    endfunction
+
+    // A restart, then steps that carry the rate from zero to 8,192 inside
+    // target and a last step onto it. One update adds at most 524,256 (a
+    // phase error of 32,766 at ki = 0). The ramp's steps stay within 491,520
+    // and may be nudged, because a given large phase error is not always
+    // reached by a set of samples, and its last step is small enough for
+    // several ki to give it.
+    function void add_ramp(int clamp, int target, ref int sums [$], ref int clamps [$],
+                           ref bit restarts [$], ref bit nudged [$]);
+      int near;
+      int count;
+      int step;
+      near  = target < 0 ? target + 8192 : target - 8192;
+      count = ((near < 0 ? -near : near) + 491519) / 491520;
+      step  = near / count / 32 * 32;
+      for (int i = 1; i <= count; i++) begin
+        add_case(clamp, i == count ? near : step * i, i == 1, sums, clamps, restarts, nudged);
+        nudged[nudged.size() - 1] = 1;
+      end
+      add_case(clamp, target, 0, sums, clamps, restarts, nudged);
+    endfunction
+
+    task test_clamp();
+      firmware_on   = 1;
+      signal.silent = 1;
+      reg_expect(LOOP_CFG, LOOP_CFG_RESET, "clamp field after power-up");
+      set_ctrl(32'h3);
+      clamp_bounds(20, 5);
+      clamp_job_start(21);
+      clamp_flag(21);
+      clamp_pairs(22, 23);
+      $display("clamp: %0d updates, %0d clamp", board.updates, board.clamps);
+    endtask
+
+    // Rate sums one inside, at, one beyond and 1,024 beyond plus and minus
+    // 2^(k+16) for every k, and sums across the 24-bit wrap. Each side of
+    // each k starts from a restart, ramps to 512 inside the limit and ends
+    // with its clamps, so that flag 4 of every record shows whether that side
+    // has clamped yet. The samples of each interval are built for the phase
+    // error that gives the case's sum, with kp and kd at 15 so that the phase
+    // error hardly moves the carrier and code. The predicted rate of 255 puts
+    // the rate term of F_new on a step at +L, so that a rate kept one above
+    // +L shows in the record's Doppler.
+    task clamp_bounds(int sat, int ch);
+      int           sums [$];
+      int           clamps [$];
+      bit           restarts [$];
+      bit           nudged [$];
+      loop_cfg_t    cfgs [$];
+      int           fresh [$];
+      int           count;
+      trk_burst     b;
+      loop_state_t  state;
+      slot_t        slot;
+      logic [23:0]  load_f [$];
+      logic [23:0]  load_v [$];
+
+      // both sides of k = 0 to 6
+      for (int k = 0; k < 7; k++) begin
+        int limit;
+        limit = 65536 << k;
+        for (int sign = 1; sign >= -1; sign -= 2) begin
+          add_ramp(k, sign * (limit - 512), sums, clamps, restarts, nudged);
+          add_case(k, sign * (limit - 1), 0, sums, clamps, restarts, nudged);
+          add_case(k, sign * limit, 0, sums, clamps, restarts, nudged);
+          add_case(k, sign * (limit + 1), 0, sums, clamps, restarts, nudged);
+          add_case(k, sign * (limit + 1024), 0, sums, clamps, restarts, nudged);
+        end
+      end
+
+      // At k = 7 the limit of 2^23 lies one past the largest rate, so +L and
+      // anything beyond it cannot be formed. A step of one from 0x7fffff wraps
+      // to 0x800000, which is -L and is kept, and one unit beyond -L wraps back
+      // to 0x7fffff. No update at k = 7 clamps. The same wraps at k = 0 and
+      // k = 6 clamp by the sign of the wrapped sum, to -2^16 and +2^22.
+      add_ramp(7, 8388096, sums, clamps, restarts, nudged);
+      add_case(7, 8388607, 0, sums, clamps, restarts, nudged);
+      add_case(7, -8388608, 0, sums, clamps, restarts, nudged);
+      add_case(7, 8388607, 0, sums, clamps, restarts, nudged);
+      add_case(0, -8388608, 0, sums, clamps, restarts, nudged);
+      add_ramp(7, -8388096, sums, clamps, restarts, nudged);
+      add_case(7, -8388607, 0, sums, clamps, restarts, nudged);
+      add_case(7, -8388608, 0, sums, clamps, restarts, nudged);
+      add_case(6, 8388607, 0, sums, clamps, restarts, nudged);
+      restarts[0] = 0;
+
+      reg_write(SEARCH_CFG, {SEARCH_CFG_RESET[31:16], 16'h0});
+      commit(sat, make_prediction(sample_epoch(4000), 24'h0, 24'h0000ff, 16'd8));
+      push(ch, sat, sums.size());
+      b = last_burst();
+      wait_judged(b);
+      if (b.outcome != STARTED) begin
+        fail("bench: bounds burst did not start");
+        return;
+      end
+
+      // work every interval through the model and plant its samples
+      state  = acquire('0, 0, b.f_star, ch);
+      slot.p = '0;
+      slot.r = '0;
+      slot.g = 10'h3ff;
+      slot.h = 1'b0;
+      slot.f = state.f;
+      slot.v = state.cr;
+      for (int j = 0; j < sums.size(); j++) begin
+        loop_state_t l;
+        loop_state_t w;
+        record_t     rec;
+        dump_t       d;
+        logic [7:0]  x [DUMP];
+        logic [15:0] angle;
+        logic [15:0] z;
+        logic [15:0] magnitude;
+        int          kis [$];
+        logic [15:0] angles [$];
+        int          ki;
+        int          limit;
+        int          kept;
+        bit          clamped;
+        bit          crafted;
+
+        // the first ki whose phase error some set of samples reaches, with
+        // a ramp's sum moved by up to 1,024 where none does
+        l       = restarts[j] ? fresh_state(b.pred, ch) : state;
+        crafted = 0;
+        for (int nudge = 0; nudge <= (nudged[j] ? 64 : 0) && !crafted; nudge++) begin
+          int sum;
+          sum = sums[j] + (nudge % 2 != 0 ? -32 : 32) * ((nudge + 1) / 2);
+          rate_inputs(int'($signed(24'(sum - int'($signed(l.r))))), kis, angles);
+          foreach (kis[i]) begin
+            ki      = kis[i];
+            angle   = angles[i];
+            crafted = craft_interval(slot, angle, x);
+            if (crafted) begin
+              sums[j] = sum;
+              break;
+            end
+          end
+        end
+        if (!crafted) begin
+          fail($sformatf("bench: no samples give rate sum %0d from 0x%06h", sums[j], l.r));
+          return;
+        end
+        cfgs.push_back(loop_cfg_t'({3'(clamps[j]), 4'd15, 4'(ki), 4'd15}));
+        for (int n = 0; n < DUMP; n++) signal.planted[b.payload + DUMP * j + n] = x[n];
+
+        d = correlate(slot, x);
+        if (j >= 1) begin
+          slot.f = load_f[j - 1];
+          slot.v = load_v[j - 1];
+        end
+        cordic(d.ip, d.qp, z, magnitude);
+        if (z != angle)
+          fail($sformatf("bench: interval %0d gives phase error 0x%04h, not 0x%04h", j, z, angle));
+
+        update(l, b.pred, cfgs[j], ch, sat, d, restarts[j], j == sums.size() - 1, 1, w, rec,
+               clamped);
+        limit = 65536 << clamps[j];
+        kept  = sums[j] > limit ? limit : (sums[j] < -limit ? -limit : sums[j]);
+        if (clamped != (kept != sums[j]) || w.r != 24'(kept))
+          fail($sformatf("bench: model took rate sum %0d at k = %0d to 0x%06h", sums[j], clamps[j],
+                         w.r));
+        if (restarts[j]) fresh.push_back(j);
+        state = w;
+        load_f.push_back(w.f);
+        load_v.push_back(w.cr);
+      end
+
+      // LOOP_CFG and restarts in the quiet part of the interval before each update
+      reg_write(LOOP_CFG, 32'(cfgs[0]));
+      for (int j = 1; j < sums.size(); j++) begin
+        int previous;
+        previous = b.payload + DUMP * j - 1;
+        if (!restarts[j] && cfgs[j] == cfgs[j - 1]) continue;
+        wait_sample(previous + LATENCY + 3);
+        if (restarts[j]) restart(sat);
+        if (cfgs[j] != cfgs[j - 1]) reg_write(LOOP_CFG, 32'(cfgs[j]));
+        if (model.sample_count() > previous + DUMP)
+          fail($sformatf("bench: writes before update %0d of the bounds burst ended late", j));
+      end
+
+      board.fresh_dumps.delete();
+      evaluate_now();
+      foreach (fresh[i]) begin
+        if (i >= board.fresh_dumps.size() || board.fresh_dumps[i] != fresh[i]) begin
+          fail($sformatf("bounds: update %0d not fresh as planned", fresh[i]));
+          break;
+        end
+      end
+      if (board.fresh_dumps.size() != fresh.size())
+        fail($sformatf("bounds: %0d fresh updates where %0d were planned", board.fresh_dumps.size(),
+                       fresh.size()));
+      count = 0;
+      foreach (board.notes[i]) if (board.notes[i].satellite == sat && board.notes[i].clamped) count++;
+      $display("clamp: bounds burst of %0d updates, %0d clamp", sums.size(), count);
+      reg_write(SEARCH_CFG, SEARCH_CFG_RESET);
+    endtask
+
+    // Firmware's clamp flag (record flag 4) and clamp of each update of a
+    // satellite, against what the run sets out to show
+    function void expect_flags(int sat, int first, string clamped, string flags, string what);
+      int dump;
+      dump = 0;
+      foreach (board.notes[i]) begin
+        update_note_t note;
+        note = board.notes[i];
+        if (note.satellite != sat || i < first) continue;
+        if (dump >= clamped.len()) break;
+        if (note.clamped != (clamped[dump] == "1") || !note.recorded
+            || note.flags[FLAG_RESERVED] != (flags[dump] == "1"))
+          fail($sformatf("%s: update %0d clamp %0b flag %0b, planned %s and %s", what, dump,
+                         note.clamped, note.flags[FLAG_RESERVED], clamped.substr(dump, dump),
+                         flags.substr(dump, dump)));
+        dump++;
+      end
+      if (dump != clamped.len()) fail($sformatf("%s: %0d updates noted", what, dump));
+    endfunction
+
+    // LOOP_CFG written while updates run. With silent samples every phase
+    // error is 0x4706, so with ki = 0 each update adds 290,912 to the rate,
+    // which k = 0 clamps at 65,536 and k = 7 keeps. The first four writes are
+    // issued a few cycles after a job starts, so they land inside it, before
+    // its rate step, and each must act from the next job on. The flag set by
+    // the first clamp stays over the updates without one, up to a restart.
+    task clamp_job_start(int sat);
+      trk_burst b;
+      int       values [4];
+      int       first;
+
+      values = '{0, 7, 0, 7};
+      loop_cfg(7, 6, 0, 2);
+      commit(sat, make_prediction(sample_epoch(4000), 24'h0, 24'h0, 16'd8));
+      push(6, sat, 10);
+      b = last_burst();
+      wait_judged(b);
+      for (int j = 0; j < 4; j++) begin
+        wait_sample(b.payload + DUMP * (j + 1) - 1 + 3 + j % 3);
+        loop_cfg(values[j], 6, 0, 2);
+      end
+      wait_sample(b.payload + DUMP * 6 - 1 + LATENCY + 3);
+      restart(sat);
+      wait_sample(b.payload + DUMP * 8 - 1 + LATENCY + 3);
+      loop_cfg(0, 6, 0, 2);
+
+      first = board.notes.size();
+      board.expect_unqueued = 1;
+      board.fresh_dumps.delete();
+      evaluate_now();
+      board.expect_unqueued = 0;
+      if (board.fresh_dumps.size() != 1 || board.fresh_dumps[0] != 6)
+        fail("clamp while updates run: the restart did not make update 6 fresh");
+      expect_flags(sat, first, "0101000011", "0111110011", "clamp while updates run");
+    endtask
+
+    // The stored flag: zero in a missed record, kept by the next burst's
+    // acquisition, cleared by a restart and by a core reset. At k = 3 each
+    // burst's first update stays inside 2^19 and its second clamps, so the
+    // first record's flag is the stored one.
+    task clamp_flag(int sat);
+      int first;
+
+      missed_burst(7, sat);
+      evaluate_now();
+
+      first = board.notes.size();
+      loop_cfg(3, 6, 0, 2);
+      commit(sat, make_prediction(sample_epoch(4000), 24'h0, 24'h0, 16'd8));
+      push(6, sat, 2);
+      evaluate_now();
+      expect_flags(sat, first, "01", "11", "clamp flag kept by the acquisition");
+
+      first = board.notes.size();
+      restart(sat);
+      commit(sat, make_prediction(sample_epoch(4000), 24'h0, 24'h0, 16'd8));
+      push(6, sat, 2);
+      evaluate_now();
+      expect_flags(sat, first, "01", "01", "clamp flag after a restart");
+
+      first = board.notes.size();
+      core_reset(RESET_NS);
+      set_ctrl(32'h3);
+      reg_expect(LOOP_CFG, LOOP_CFG_RESET, "clamp field after a core reset");
+      loop_cfg(3, 6, 0, 2);
+      commit(sat, make_prediction(sample_epoch(4000), 24'h0, 24'h0, 16'd8));
+      push(6, sat, 2);
+      evaluate_now();
+      expect_flags(sat, first, "01", "01", "clamp flag after a core reset");
+    endtask
+
+    // Two satellites whose dumps load in the same sample, on channels 0 and 1,
+    // so that the second update runs right behind the first. At k = 3 every
+    // update after a burst's first clamps, and a restart of one satellite in
+    // between sets which of the two clamps: first the one served first, then
+    // the one served second.
+    task clamp_pairs(int sat_first, int sat_second);
+      logic [47:0] epoch;
+      trk_burst    first_burst;
+      trk_burst    second_burst;
+      int          first;
+      int          pairs;
+
+      loop_cfg(3, 6, 0, 2);
+      epoch = sample_epoch(6000);
+      commit(sat_first, make_prediction(epoch, 24'h0, 24'h0, 16'd8));
+      commit(sat_second, make_prediction(epoch + 48'd4096, 24'h0, 24'h0, 16'd8));
+      push(0, sat_first, 8);
+      first_burst = last_burst();
+      push(1, sat_second, 4);
+      second_burst = last_burst();
+      wait_judged(second_burst);
+      if (second_burst.payload - first_burst.payload != 4 * DUMP)
+        fail("bench: the two bursts' dumps are not aligned");
+
+      wait_sample(first_burst.payload + DUMP * 5 - 1 + LATENCY + 3);
+      restart(sat_first);
+      wait_sample(second_burst.payload + DUMP * 3 - 1 + LATENCY + 3);
+      restart(sat_second);
+
+      first = board.notes.size();
+      evaluate_now();
+      expect_flags(sat_first, first, "01111011", "01111011", "first of two");
+      expect_flags(sat_second, first, "0110", "0110", "second of two");
+
+      // served one behind the other
+      pairs = 0;
+      for (int i = first; i < board.notes.size(); i++) begin
+        if (board.notes[i].satellite != sat_second) continue;
+        foreach (board.notes[j]) begin
+          longint apart;
+          if (board.notes[j].satellite != sat_first || j < first
+              || board.notes[j].dump != board.notes[i].dump + 4) continue;
+          apart = longint'(board.notes[i].write_stamp - board.notes[j].write_stamp);
+          pairs++;
+          if (!board.notes[i].flags[FLAG_QUEUED] || apart != 28)
+            fail($sformatf("pair: dump %0d of the second written %0d cycles after the first, queued %0b",
+                           board.notes[i].dump, apart, board.notes[i].flags[FLAG_QUEUED]));
+        end
+      end
+      if (pairs != 4) fail($sformatf("pair: %0d updates of the second behind the first, not 4", pairs));
+    endtask
+
+    // ======================================================================
     // Random mix
     // ======================================================================
 
@@ -1490,8 +1884,9 @@
 
       firmware_on    = 1;
       firmware_pause = random.range(1, 30);
-      reg_write(LOOP_CFG, {20'h0, 4'(random.range(4, 9)), 4'(random.range(2, 7)),
-                           4'(random.range(0, 4))});
+      // the clamp field follows the seed, so that the random stream is kept
+      reg_write(LOOP_CFG, {17'h0, 3'(7 - 3 * ((seed - 1) % 3)), 4'(random.range(4, 9)),
+                           4'(random.range(2, 7)), 4'(random.range(0, 4))});
       reg_write(SEARCH_CFG, {16'(4 * random.range(150, 350)), 16'(random.range(256, 8192))});
       set_ctrl({30'h0, 1'(random.range(0, 1)), 1'b1});
       window = int'(search_shadow[31:16]);
@@ -1618,4 +2013,6 @@
         end
       end
       evaluate_now();
+      $display("random: %0d updates at k = %0d, %0d clamp", board.updates, loop_shadow[14:12],
+               board.clamps);
     endtask
diff --git a/tb/trk_check_pkg.sv b/tb/trk_check_pkg.sv
index 0ca7dc6..17434fd 100644
--- a/tb/trk_check_pkg.sv
+++ b/tb/trk_check_pkg.sv
@@ -15,6 +15,16 @@ package trk_check_pkg;
     bit forced;
   endclass
 
+  // one loop update as the model made it, with its record's flags
+  typedef struct {
+    int          satellite;
+    int          dump;
+    bit          clamped;
+    bit          recorded;
+    logic [7:0]  flags;
+    logic [47:0] write_stamp;
+  } update_note_t;
+
   class trk_checker;
     trk_model   model;
 
@@ -52,6 +62,15 @@ package trk_check_pkg;
     int         update_cycles;
     int         write_delay_max;
 
+    // rate clamps, and records held to the base revision's model, which
+    // keeps its own loop state
+    bit           compare_base;
+    int           updates;
+    int           clamps;
+    int           base_checked;
+    loop_state_t  base_state [SATS];
+    update_note_t notes[$];
+
     // bursts that ran, for the figures
     int         run_first[$];
     int         run_last[$];
@@ -70,10 +89,15 @@ package trk_check_pkg;
       mismatches      = 0;
       update_cycles   = 0;
       write_delay_max = 0;
+      compare_base    = 0;
+      updates         = 0;
+      clamps          = 0;
+      base_checked    = 0;
       for (int s = 0; s < SATS; s++) begin
-        valid[s]     = 0;
-        valid_era[s] = 0;
-        state[s]     = '0;
+        valid[s]      = 0;
+        valid_era[s]  = 0;
+        state[s]      = '0;
+        base_state[s] = '0;
       end
     endfunction
 
@@ -242,6 +266,45 @@ package trk_check_pkg;
       return clean;
     endfunction
 
+    // With the clamp at its reset value every record must equal the base
+    // revision's.
+    function void compare_base_record(record_t expected, record_t actual, trk_burst b, int dump);
+      bit clean;
+      clean = 1;
+      compare_field("base flags", expected.flags, actual.flags & ~(8'h1 << FLAG_QUEUED), b, dump,
+                    clean);
+      compare_field("base channel", expected.channel, actual.channel, b, dump, clean);
+      compare_field("base satellite", expected.satellite, actual.satellite, b, dump, clean);
+      compare_field("base dump_index", expected.dump_index, actual.dump_index, b, dump, clean);
+      compare_field("base carrier_phase", expected.carrier_phase, actual.carrier_phase, b, dump,
+                    clean);
+      compare_field("base doppler", expected.doppler, actual.doppler, b, dump, clean);
+      compare_field("base code_phase", expected.code_phase, actual.code_phase, b, dump, clean);
+      compare_field("base magnitude", expected.magnitude, actual.magnitude, b, dump, clean);
+      compare_field("base phase_error", expected.phase_error, actual.phase_error, b, dump, clean);
+      base_checked++;
+    endfunction
+
+    // LOOP_CFG in force when the job of a dump starts. A write that ends
+    // before the dump's last sample applies, and one issued window samples
+    // or more after it is left to the next job.
+    function loop_cfg_t job_cfg(trk_burst b, int dump_sample, int dump);
+      loop_cfg_t cfg;
+      int        window;
+      cfg    = b.loop_cfg;
+      window = expect_unqueued ? 3 : LATENCY;
+      foreach (model.cfg_writes[i]) begin
+        trk_cfg_write change;
+        change = model.cfg_writes[i];
+        if (change.era != b.era || change.last <= b.push_first) continue;
+        if (change.last <= dump_sample) cfg = change.value;
+        else if (change.first < dump_sample + window)
+          fail($sformatf("bench: LOOP_CFG write may land on either side of the start of %s dump %0d",
+                         b.text(), dump));
+      end
+      return cfg;
+    endfunction
+
     function bit missed_matches(trk_burst b, record_t actual);
       return actual.channel == 4'(b.channel) && actual.satellite == 6'(b.satellite);
     endfunction
@@ -354,6 +417,7 @@ package trk_check_pkg;
                              0, 0, "acquisition");
       acquired   = acquire(state[sat], !fresh, b.f_star, ch);
       state[sat] = acquired;
+      if (compare_base) base_state[sat] = acquire(base_state[sat], !fresh, b.f_star, ch);
       valid[sat] = 1;
       valid_era[sat] = b.era;
 
@@ -372,9 +436,15 @@ package trk_check_pkg;
         bit          recorded;
         bit          has_hint;
         bit          hint;
+        bit          clamped;
+        bit          base_clamped;
+        loop_cfg_t   cfg;
         loop_state_t l;
         loop_state_t w;
+        loop_state_t base_w;
         record_t     expected;
+        record_t     base_expected;
+        update_note_t note;
 
         dump_sample = b.payload + DUMP * (k + 1) - 1;
         if (dump_sample >= limit) break;
@@ -403,8 +473,18 @@ package trk_check_pkg;
                              $sformatf("update of dump %0d", k));
 
         if (fresh) fresh_dumps.push_back(k);
-        l = fresh ? fresh_state(b.pred, ch) : state[sat];
-        update(l, b.pred, b.loop_cfg, ch, sat, d, fresh, last, w, expected);
+        l   = fresh ? fresh_state(b.pred, ch) : state[sat];
+        cfg = job_cfg(b, dump_sample, k);
+        update(l, b.pred, cfg, ch, sat, d, fresh, last, 1, w, expected, clamped);
+        if (compare_base) begin
+          update(fresh ? l : base_state[sat], b.pred, cfg, ch, sat, d, fresh, last, 0, base_w,
+                 base_expected, base_clamped);
+          base_state[sat] = base_w;
+        end
+        updates++;
+        if (clamped) clamps++;
+        note = '{satellite: sat, dump: k, clamped: clamped, recorded: 0, flags: '0,
+                 write_stamp: '0};
         state[sat] = w;
         valid[sat] = 1;
         valid_era[sat] = b.era;
@@ -415,6 +495,10 @@ package trk_check_pkg;
           if (tracked[ch].size() > 0 && tracked[ch][0].satellite == expected.satellite
               && tracked[ch][0].dump_index == expected.dump_index) begin
             if (!compare(expected, tracked[ch][0], b, k, dump_sample)) clean = 0;
+            if (compare_base) compare_base_record(base_expected, tracked[ch][0], b, k);
+            note.recorded    = 1;
+            note.flags       = tracked[ch][0].flags;
+            note.write_stamp = tracked[ch][0].write_stamp;
             void'(tracked[ch].pop_front());
           end else if (lossy(dump_sample) || dump_sample + 2048 >= limit) begin
             records_lost++;
@@ -426,6 +510,7 @@ package trk_check_pkg;
                              ? {", channel's next is ", record_text(tracked[ch][0])} : ""));
           end
         end
+        notes.push_back(note);
       end
 
       run_first.push_back(b.first_sample);
diff --git a/tb/trk_model_pkg.sv b/tb/trk_model_pkg.sv
index 095f175..74c0cb4 100644
--- a/tb/trk_model_pkg.sv
+++ b/tb/trk_model_pkg.sv
@@ -90,6 +90,7 @@ package trk_model_pkg;
   } prediction_t;
 
   typedef struct packed {
+    logic [2:0] clamp;
     logic [3:0] kd;
     logic [3:0] ki;
     logic [3:0] kp;
@@ -352,10 +353,12 @@ package trk_model_pkg;
 
   // One update of a satellite's loops; l is already the fresh word when the
   // valid bit was clear. The record's stamps and seq are left for the caller.
+  // With limit clear it is the base revision's update, without the rate clamp.
   function automatic void update(loop_state_t l, prediction_t pred, loop_cfg_t cfg,
                                  int channel, int satellite, dump_t d,
-                                 bit fresh, bit last,
-                                 output loop_state_t w, output record_t rec);
+                                 bit fresh, bit last, bit limit,
+                                 output loop_state_t w, output record_t rec,
+                                 output bit clamped);
     logic [15:0]        e_phi;
     logic [15:0]        magnitude;
     int                 e_tau;
@@ -375,6 +378,8 @@ package trk_model_pkg;
     logic [23:0]        r_new;
     logic [23:0]        f_new;
     logic [23:0]        cr_new;
+    int                 rate;
+    int                 bound;
 
     cordic(d.ip, d.qp, e_phi, magnitude);
     e_tau = mag(int'($signed(d.ie)), int'($signed(d.qe)))
@@ -391,6 +396,20 @@ package trk_model_pkg;
     rate_step      = phi_wide << 4;
     rate_step      = rate_step >>> cfg.ki;
     r_new          = l.r + rate_step;
+
+    // rate clamp on the wrapped sum, a rate at the bound kept
+    rate    = int'($signed(r_new));
+    bound   = 65536 << cfg.clamp;
+    clamped = 0;
+    if (limit && rate > bound) begin
+      r_new   = 24'(bound);
+      clamped = 1;
+    end
+    if (limit && rate < -bound) begin
+      r_new   = 24'(-bound);
+      clamped = 1;
+    end
+
     phase_integral = phi_wide >>> (int'(cfg.kp) + 2);
     phase_now      = phi_wide >>> cfg.kp;
     phase_before   = phi_last >>> cfg.kp;
@@ -417,11 +436,12 @@ package trk_model_pkg;
     w.etau   = 16'(e_tau);
     w.dumps  = l.dumps + 8'd1;
     w.chan   = 4'(channel);
+    w.rsvd   = {l.rsvd[3:1], l.rsvd[0] | clamped};
 
     rec                      = '{default: '0};
     rec.flags[FLAG_LAST]     = last;
     rec.flags[FLAG_FRESH]    = fresh;
-    rec.flags[FLAG_RESERVED] = l.rsvd[0];
+    rec.flags[FLAG_RESERVED] = w.rsvd[0];
     rec.channel              = 4'(channel);
     rec.satellite            = 6'(satellite);
     rec.dump_index           = l.dumps[5:0];
@@ -491,6 +511,13 @@ package trk_model_pkg;
     bit value;
   endclass
 
+  class trk_cfg_write;
+    int        era;
+    int        first;
+    int        last;
+    loop_cfg_t value;
+  endclass
+
   class trk_step_change;
     int          era;
     int          first;
@@ -506,6 +533,7 @@ package trk_model_pkg;
     trk_burst    bursts[$];
     trk_enable_change enables[$];
     trk_step_change step_changes[$];
+    trk_cfg_write cfg_writes[$];
     int          judged;
 
     function new();
@@ -543,6 +571,15 @@ package trk_model_pkg;
       enables.push_back(change);
     endfunction
 
+    function void set_loop_cfg(int first, int last, loop_cfg_t value);
+      trk_cfg_write change = new();
+      change.era   = era;
+      change.first = first;
+      change.last  = last;
+      change.value = value;
+      cfg_writes.push_back(change);
+    endfunction
+
     function void set_bin_step(int first, int last, logic [15:0] value);
       trk_step_change change = new();
       change.era   = era;
diff --git a/tb/trk_stim_pkg.sv b/tb/trk_stim_pkg.sv
index e7549cd..ec68167 100644
--- a/tb/trk_stim_pkg.sv
+++ b/tb/trk_stim_pkg.sv
@@ -124,6 +124,7 @@ package trk_stim_pkg;
     trk_random  random;
     real        noise;
     bit         silent;
+    logic [7:0] planted [int];
 
     function new(trk_random random);
       this.random = random;
@@ -157,6 +158,7 @@ package trk_stim_pkg;
       int  level_i;
       int  level_q;
 
+      if (planted.exists(index)) return planted[index];
       if (silent) return 8'h00;
       value_i = noise * random.gauss();
       value_q = noise * random.gauss();
@@ -201,4 +203,132 @@ package trk_stim_pkg;
     endfunction
   endclass
 
+  // ========================================================================
+  // Dump intervals built for a given phase error
+  // ========================================================================
+
+  // Carrier phase index and prompt chip of each sample of one dump interval,
+  // stepped as the correlator slot steps them
+  function automatic void slot_trace(slot_t s, output int phase [DUMP], output bit chip [DUMP]);
+    logic [24:0] sum;
+    for (int n = 0; n < DUMP; n++) begin
+      phase[n] = int'(s.p[23:20]);
+      chip[n]  = s.g[0];
+      s.p      = s.p + s.f;
+      sum      = {1'b0, s.r} + {1'b0, s.v};
+      s.r      = sum[23:0];
+      if (sum[24]) begin
+        s.h = s.g[0];
+        s.g = code_step(s.g);
+      end
+    end
+  endfunction
+
+  // Sums (a, b) of the chip-signed samples of one carrier phase for which the
+  // CORDIC angle of the prompt pair is exactly angle. The wipe-off turns them
+  // into a * C + b * S and b * C - a * S.
+  function automatic bit prompt_sums(logic [15:0] angle, int phase, int limit,
+                                     output int a, output int b);
+    real pi;
+    real theta;
+    int  c;
+    int  s;
+    pi    = 3.14159265358979;
+    c     = COS_TABLE[phase];
+    s     = SIN_TABLE[phase];
+    theta = 2.0 * pi * real'($signed(angle)) / 65536.0 + $atan2(real'(s), real'(c));
+
+    for (int r = limit; r >= limit / 2; r--) begin
+      real x;
+      real y;
+      int  a0;
+      int  b0;
+      x  = real'(r) * $cos(theta);
+      y  = real'(r) * $sin(theta);
+      a0 = $rtoi(x + (x < 0.0 ? -0.5 : 0.5));
+      b0 = $rtoi(y + (y < 0.0 ? -0.5 : 0.5));
+      for (int da = -1; da <= 1; da++) begin
+        for (int db = -1; db <= 1; db++) begin
+          logic [15:0] z;
+          logic [15:0] m;
+          int          ta;
+          int          tb;
+          ta = a0 + da;
+          tb = b0 + db;
+          if (ta > limit || ta < -limit || tb > limit || tb < -limit) continue;
+          cordic(16'(ta * c + tb * s), 16'(tb * c - ta * s), z, m);
+          if (z == angle) begin
+            a = ta;
+            b = tb;
+            return 1;
+          end
+        end
+      end
+    end
+    return 0;
+  endfunction
+
+  // Samples of one interval whose prompt pair has the CORDIC angle asked for.
+  // Only the samples of the most common quarter class of carrier phase carry
+  // signal, so that the sums stay on one lattice, and the others are zero.
+  // Phases 4, 8 and 12 apart turn the wipe-off by exact quarter turns, which
+  // each sample undoes, so a large carrier step still leaves enough members.
+  function automatic bit craft_interval(slot_t s, logic [15:0] angle, output logic [7:0] x [DUMP]);
+    int phase [DUMP];
+    bit chip  [DUMP];
+    int count [4];
+    int best;
+    int members [$];
+    int a;
+    int b;
+
+    slot_trace(s, phase, chip);
+    foreach (count[q]) count[q] = 0;
+    for (int n = 0; n < DUMP; n++) count[phase[n] % 4]++;
+    best = 0;
+    for (int q = 1; q < 4; q++) if (count[q] > count[best]) best = q;
+    for (int n = 0; n < DUMP; n++) begin
+      x[n] = 8'h00;
+      if (phase[n] % 4 == best) members.push_back(n);
+    end
+    if (!prompt_sums(angle, best, 7 * members.size(), a, b)) return 0;
+
+    // each member takes its share of a and b, turned back by its quarter
+    // turns and signed by its chip
+    foreach (members[m]) begin
+      int share_a;
+      int share_b;
+      int turned_a;
+      int turned_b;
+      int sign;
+      share_a = a / members.size();
+      share_b = b / members.size();
+      if (m < (a % members.size() < 0 ? -(a % members.size()) : a % members.size()))
+        share_a += a < 0 ? -1 : 1;
+      if (m < (b % members.size() < 0 ? -(b % members.size()) : b % members.size()))
+        share_b += b < 0 ? -1 : 1;
+      case (phase[members[m]] / 4)
+        0: begin
+          turned_a = share_a;
+          turned_b = share_b;
+        end
+        1: begin
+          turned_a = -share_b;
+          turned_b = share_a;
+        end
+        2: begin
+          turned_a = -share_a;
+          turned_b = -share_b;
+        end
+        default: begin
+          turned_a = share_b;
+          turned_b = -share_a;
+        end
+      endcase
+      sign = chip[members[m]] ? -1 : 1;
+      x[members[m]] = {4'(sign * turned_a), 4'(sign * turned_b)};
+    end
+    return 1;
+  endfunction
+
 endpackage
