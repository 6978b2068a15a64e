diff --git a/design.json b/design.json
index a6f05c7..e4ef4fa 100644
--- a/design.json
+++ b/design.json
@@ -13,6 +13,7 @@
     "rtl/trk_lane.sv",
     "rtl/trk_loop_order.sv",
     "rtl/trk_loop_cordic.sv",
+    "rtl/trk_loop_clamp.sv",
     "rtl/trk_loop.sv",
     "rtl/trk_meas.sv",
     "rtl/trk_regs.sv",
diff --git a/rtl/trk_loop.sv b/rtl/trk_loop.sv
index 5b42821..c928a89 100644
--- a/rtl/trk_loop.sv
+++ b/rtl/trk_loop.sv
@@ -16,6 +16,7 @@ module trk_loop
   input  logic [3:0]              cfg_kp,
   input  logic [3:0]              cfg_ki,
   input  logic [3:0]              cfg_kd,
+  input  logic [2:0]              cfg_clamp,
   input  logic                    cfg_every_dump,
 
   // prediction commit and satellite restart
@@ -90,6 +91,7 @@ module trk_loop
   logic [3:0]          job_kp;
   logic [3:0]          job_ki;
   logic [3:0]          job_kd;
+  logic [2:0]          job_clamp;
 
   logic [CHANNELS-1:0] grant;
   logic                grant_queued;
@@ -177,6 +179,7 @@ module trk_loop
       job_kp     <= '0;
       job_ki     <= '0;
       job_kd     <= '0;
+      job_clamp  <= '0;
     end else if (start) begin
       busy       <= 1'b1;
       step       <= STEP_READ;
@@ -188,6 +191,7 @@ module trk_loop
       job_kp     <= cfg_kp;
       job_ki     <= cfg_ki;
       job_kd     <= cfg_kd;
+      job_clamp  <= cfg_clamp;
     end else if (write_now) begin
       busy <= 1'b0;
       step <= '0;
@@ -583,27 +587,38 @@ module trk_loop
   // ==========================================================================
   // Loop filters and prediction merge
   // ==========================================================================
-  // The rate register rate_new is loaded from a register alone, and the sum
-  // with the predicted rate after it is split into two 12-bit halves. Both
-  // sides of rate_new so keep setup slack for the Doppler-rate clamp.
+  // The rate register rate_new is loaded from a register alone through the
+  // clamp, and the sum with the predicted rate after it is split into two
+  // 12-bit halves, so that the clamp fits in the slack on both sides.
   logic [FW-1:0] rate_in;
   logic [FW-1:0] rate_sum;
+  logic [FW-1:0] rate_limited;
+  logic          rate_over;
+  logic          rate_clamped;
   logic [FW-1:0] rate_new;
   logic [FW-1:0] rate_acc;
   logic          rate_carry;
   logic [12:0]   rate_low;
   logic [FW-1:0] freq_acc;
 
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
+      rate_in      <= '0;
+      rate_sum     <= '0;
+      rate_new     <= '0;
+      rate_clamped <= 1'b0;
+      rate_acc     <= '0;
+      rate_carry   <= 1'b0;
+      freq_acc     <= '0;
     end else begin
       case (step)
         STEP_SCALE: begin
@@ -615,7 +630,8 @@ module trk_loop
           freq_acc <= used_freq + freq_acc;
         end
         STEP_RATE_NEW: begin
-          rate_new <= rate_sum;
+          rate_new     <= rate_limited;
+          rate_clamped <= rate_over;
         end
         STEP_RATE_LOW: begin
           rate_acc[11:0] <= rate_low[11:0];
@@ -735,7 +751,7 @@ module trk_loop
       state_din[LS_DUMPS_LO +: 8]    <= used_dumps + 8'd1;
       state_din[LS_BURSTS_LO +: 16]  <= used_bursts;
       state_din[LS_CHAN_LO +: 4]     <= job_chan;
-      state_din[LS_RSVD_LO +: 4]     <= used_reserved;
+      state_din[LS_RSVD_LO + 3:LS_RSVD_LO + 1] <= used_reserved[3:1];
     end
 
     if (!job_acq && step == STEP_MAGNITUDE) begin
@@ -750,6 +766,8 @@ module trk_loop
       state_din[LS_FREQ_LO +: FW]    <= freq_acc;
       state_din[LS_RATE_LO +: FW]    <= rate_new;
       state_din[LS_EPH_LO +: 16]     <= phase_error;
+      // the flag waits for this update's clamp, so no earlier job's reaches it
+      state_din[LS_RSVD_LO]          <= used_reserved[0] || rate_clamped;
     end
   end
 
@@ -766,7 +784,7 @@ module trk_loop
     flags[FLAG_QUEUED]   = job_queued;
     flags[FLAG_LAST]     = dump_last;
     flags[FLAG_FRESH]    = !job_valid;
-    flags[FLAG_RESERVED] = used_reserved[0];
+    flags[FLAG_RESERVED] = state_din[LS_RSVD_LO];
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/trk_loop_clamp.sv b/rtl/trk_loop_clamp.sv
new file mode 100644
index 0000000..03f771b
--- /dev/null
+++ b/rtl/trk_loop_clamp.sv
@@ -0,0 +1,36 @@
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
+  // limits of plus and minus 2^(k+8) in the stored format
+  logic [23:0] upper;
+  logic [23:0] lower;
+  logic        above;
+  logic        below;
+
+  assign upper = 24'h000100 << k;
+  assign lower = -upper;
+
+  // The sum is taken as wrapped, so 0x800000 is the most negative rate.
+  assign above = $signed(rate_sum) > $signed(upper);
+  assign below = $signed(rate_sum) < $signed(lower);
+
+  assign clamped = above || below;
+
+  always_comb begin
+    rate = rate_sum;
+    if (above) begin
+      rate = upper;
+    end else if (below) begin
+      rate = lower;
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
index c47b847..baeab4e 100644
--- a/tb/trk_bench_pkg.sv
+++ b/tb/trk_bench_pkg.sv
@@ -38,7 +38,7 @@ package trk_bench_pkg;
   localparam logic [31:0] SAT_VALID_HI  = 32'h144;
 
   localparam logic [31:0] ID_VALUE         = 32'h4A54524B;
-  localparam logic [31:0] LOOP_CFG_RESET   = 32'h00000642;
+  localparam logic [31:0] LOOP_CFG_RESET   = 32'h00007642;
   localparam logic [31:0] SEARCH_CFG_RESET = 32'h04000800;
   localparam logic [31:0] IRQ_CTRL_RESET   = 32'h00000100;
 
@@ -167,6 +167,8 @@ package trk_bench_pkg;
       logic [31:0] rdata;
       bit          error;
       int          waits;
+      int          first;
+      first = model.sample_count();
       ahb(addr, 1, data, rdata, error, waits);
       if (error != expect_error)
         fail($sformatf("write 0x%08h to 0x%03h: %s where %s was due", data, addr[11:0],
@@ -174,7 +176,10 @@ package trk_bench_pkg;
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
@@ -398,7 +403,7 @@ package trk_bench_pkg;
       if (!pred_known[sat]) fail($sformatf("bench: push of sat %0d without a prediction", sat));
 
       p = pred_shadow[sat];
-      b = model.push(channel, sat, intervals, p, loop_cfg_t'(loop_shadow[11:0]),
+      b = model.push(channel, sat, intervals, p, loop_cfg_t'(loop_shadow[14:0]),
                      search_shadow[31:16], search_shadow[15:0], ctrl_shadow[1], first,
                      model.sample_count());
       quiet_after = max_stamp(quiet_after, p.epoch + 48'(4 * (PAYLOAD_GAP + int'(p.delay)
diff --git a/tb/trk_bench_tests.svh b/tb/trk_bench_tests.svh
index a8f42a0..ccce9d2 100644
--- a/tb/trk_bench_tests.svh
+++ b/tb/trk_bench_tests.svh
@@ -170,10 +170,8 @@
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
 
@@ -791,7 +789,7 @@
       expect_access(CTRL, 1, 32'hffff_fffc, 0, '0);
       expect_access(CTRL, 0, '0, 0, 32'h0000_0000);
       expect_access(LOOP_CFG, 1, 32'hffff_ffff, 0, '0);
-      expect_access(LOOP_CFG, 0, '0, 0, 32'h0000_0fff);
+      expect_access(LOOP_CFG, 0, '0, 0, 32'h0000_7fff);
       expect_access(SEARCH_CFG, 1, 32'h1234_5678, 0, '0);
       expect_access(SEARCH_CFG, 0, '0, 0, 32'h1234_5678);
       expect_access(PRED_SAT, 1, 32'hffff_ffff, 0, '0);
diff --git a/tb/trk_check_pkg.sv b/tb/trk_check_pkg.sv
index 0ca7dc6..94256ac 100644
--- a/tb/trk_check_pkg.sv
+++ b/tb/trk_check_pkg.sv
@@ -242,6 +242,26 @@ package trk_check_pkg;
       return clean;
     endfunction
 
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
@@ -372,6 +392,8 @@ package trk_check_pkg;
         bit          recorded;
         bit          has_hint;
         bit          hint;
+        bit          clamped;
+        loop_cfg_t   cfg;
         loop_state_t l;
         loop_state_t w;
         record_t     expected;
@@ -403,8 +425,9 @@ package trk_check_pkg;
                              $sformatf("update of dump %0d", k));
 
         if (fresh) fresh_dumps.push_back(k);
-        l = fresh ? fresh_state(b.pred, ch) : state[sat];
-        update(l, b.pred, b.loop_cfg, ch, sat, d, fresh, last, w, expected);
+        l   = fresh ? fresh_state(b.pred, ch) : state[sat];
+        cfg = job_cfg(b, dump_sample, k);
+        update(l, b.pred, cfg, ch, sat, d, fresh, last, 1, w, expected, clamped);
         state[sat] = w;
         valid[sat] = 1;
         valid_era[sat] = b.era;
diff --git a/tb/trk_model_pkg.sv b/tb/trk_model_pkg.sv
index 6e76999..3145432 100644
--- a/tb/trk_model_pkg.sv
+++ b/tb/trk_model_pkg.sv
@@ -84,6 +84,7 @@ package trk_model_pkg;
   } prediction_t;
 
   typedef struct packed {
+    logic [2:0] clamp;
     logic [3:0] kd;
     logic [3:0] ki;
     logic [3:0] kp;
@@ -345,10 +346,12 @@ package trk_model_pkg;
 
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
@@ -362,6 +365,8 @@ package trk_model_pkg;
     logic [23:0]        r_new;
     logic [23:0]        f_new;
     logic [23:0]        cr_new;
+    int                 rate;
+    int                 bound;
 
     cordic(d.ip, d.qp, e_phi, magnitude);
     e_tau = mag(int'($signed(d.ie)), int'($signed(d.qe)))
@@ -374,6 +379,20 @@ package trk_model_pkg;
     rate_step      = {e_phi, 8'h00};
     rate_step      = rate_step >>> cfg.ki;
     r_new          = l.r + rate_step;
+
+    // rate clamp, on the wrapped sum, a rate at the bound kept
+    rate    = int'($signed(r_new));
+    bound   = 256 << cfg.clamp;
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
     phase_step     = phi_wide >>> cfg.kp;
     rate_sum       = r_new + pred.rate;
     rate_term      = rate_sum >>> 8;
@@ -390,11 +409,12 @@ package trk_model_pkg;
     w.eph    = e_phi;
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
@@ -464,6 +484,13 @@ package trk_model_pkg;
     bit value;
   endclass
 
+  class trk_cfg_write;
+    int        era;
+    int        first;
+    int        last;
+    loop_cfg_t value;
+  endclass
+
   class trk_model;
     logic [7:0]  samples[$];
     logic [47:0] sample_time[$];
@@ -471,6 +498,7 @@ package trk_model_pkg;
     int          era;
     trk_burst    bursts[$];
     trk_enable_change enables[$];
+    trk_cfg_write cfg_writes[$];
     int          judged;
 
     function new();
@@ -508,6 +536,15 @@ package trk_model_pkg;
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
     // A push is refused whatever the queue holds when its channel lies beyond
     // the last lane or it has no dump interval.
     function bit refuses(int channel, int intervals);
