// ----------------------------------------------------------------------------
// trk_model_pkg.sv : untimed reference model of the tracker
// ----------------------------------------------------------------------------

// Correlator lanes, as the RTL takes them: 3 unless the design description
// defines TRK_LANES.
`ifndef TRK_LANES
`define TRK_LANES 3
`endif

package trk_model_pkg;

  // ========================================================================
  // Sizes and constants
  // ========================================================================

  localparam int SATS        = 64;
  localparam int LANES       = `TRK_LANES;
  localparam int SLOTS       = 4;
  localparam int CHANNELS    = LANES * SLOTS;
  localparam int PREAMBLE    = 1024;
  localparam int PAYLOAD_GAP = 2560;
  localparam int DUMP        = 256;
  localparam int CODE_PERIOD = 1023;

  localparam logic [23:0] CODE_RATE_NOMINAL = 24'h800000;

  localparam int COS_TABLE [16] = '{7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3, 0, 3, 5, 6};
  localparam int SIN_TABLE [16] = '{0, 3, 5, 6, 7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3};
  localparam int ANGLE     [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81,
                                    41, 20, 10, 5, 3, 1, 1, 0};

  // record flags
  localparam int FLAG_MISSED   = 0;
  localparam int FLAG_QUEUED   = 1;
  localparam int FLAG_LAST     = 2;
  localparam int FLAG_FRESH    = 3;
  localparam int FLAG_RESERVED = 4;

  localparam int MISS_LATE    = 1;
  localparam int MISS_BUSY    = 2;
  localparam int MISS_CHANNEL = 3;

  // ========================================================================
  // Code generator
  // ========================================================================

  function automatic logic [CODE_PERIOD-1:0] make_code();
    logic [9:0] g;
    g = 10'h3ff;
    for (int k = 0; k < CODE_PERIOD; k++) begin
      make_code[k] = g[0];
      g = {g[0] ^ g[3], g[9:1]};
    end
  endfunction

  localparam logic [CODE_PERIOD-1:0] CODE = make_code();

  function automatic logic code_chip(int k);
    return CODE[k % CODE_PERIOD];
  endfunction

  function automatic logic [9:0] code_step(logic [9:0] g);
    return {g[0] ^ g[3], g[9:1]};
  endfunction

  // ========================================================================
  // Types
  // ========================================================================

  typedef struct packed {
    logic [3:0]  rsvd;
    logic [3:0]  chan;
    logic [15:0] etau;
    logic [7:0]  dumps;
    logic [15:0] eph;
    logic [39:0] cp;
    logic [31:0] ph;
    logic [23:0] cr;
    logic [23:0] r;
    logic [23:0] f;
  } loop_state_t;

  typedef struct packed {
    logic [15:0] unused;
    logic [15:0] delay;
    logic [23:0] rate;
    logic [23:0] doppler;
    logic [47:0] epoch;
  } prediction_t;

  typedef struct packed {
    logic [3:0] kd;
    logic [3:0] ki;
    logic [3:0] kp;
  } loop_cfg_t;

  typedef struct {
    logic [7:0]  seq;
    logic [7:0]  flags;
    logic [47:0] dump_stamp;
    logic [3:0]  channel;
    logic [5:0]  satellite;
    logic [5:0]  dump_index;
    logic [47:0] write_stamp;
    logic [31:0] carrier_phase;
    logic [31:0] doppler;
    logic [31:0] code_phase;
    logic [15:0] magnitude;
    logic [15:0] phase_error;
  } record_t;

  typedef struct {
    logic [23:0] p;
    logic [23:0] f;
    logic [23:0] r;
    logic [23:0] v;
    logic [9:0]  g;
    logic        h;
  } slot_t;

  typedef struct {
    logic [15:0] ie;
    logic [15:0] qe;
    logic [15:0] ip;
    logic [15:0] qp;
    logic [15:0] il;
    logic [15:0] ql;
  } dump_t;

  // ========================================================================
  // Record layout
  // ========================================================================

  function automatic record_t unpack_record(logic [63:0] e0, logic [63:0] e1,
                                            logic [63:0] e2, logic [63:0] e3);
    record_t rec;
    rec.seq           = e0[63:56];
    rec.flags         = e0[55:48];
    rec.dump_stamp    = e0[47:0];
    rec.channel       = e1[63:60];
    rec.satellite     = e1[59:54];
    rec.dump_index    = e1[53:48];
    rec.write_stamp   = e1[47:0];
    rec.carrier_phase = e2[63:32];
    rec.doppler       = e2[31:0];
    rec.code_phase    = e3[63:32];
    rec.magnitude     = e3[31:16];
    rec.phase_error   = e3[15:0];
    return rec;
  endfunction

  function automatic string record_text(record_t rec);
    string head;
    string body;
    head = $sformatf("seq %0d flags 0x%02h ch %0d sat %0d dump %0d stamps %0d/%0d", rec.seq,
                     rec.flags, rec.channel, rec.satellite, rec.dump_index, rec.dump_stamp,
                     rec.write_stamp);
    body = $sformatf("phase 0x%08h doppler 0x%08h code 0x%08h mag %0d eph 0x%04h",
                     rec.carrier_phase, rec.doppler, rec.code_phase, rec.magnitude,
                     rec.phase_error);
    return {head, " ", body};
  endfunction

  // ========================================================================
  // Arithmetic
  // ========================================================================

  function automatic int mag(int a, int b);
    int abs_a;
    int abs_b;
    abs_a = a < 0 ? -a : a;
    abs_b = b < 0 ? -b : b;
    if (abs_a > abs_b) return abs_a + (abs_b >> 1);
    return abs_b + (abs_a >> 1);
  endfunction

  function automatic void wipe(logic [7:0] sample, logic [23:0] phase,
                               output int iw, output int qw);
    int i;
    int q;
    int c;
    int s;
    i  = int'($signed(sample[7:4]));
    q  = int'($signed(sample[3:0]));
    c  = COS_TABLE[phase[23:20]];
    s  = SIN_TABLE[phase[23:20]];
    iw = i * c + q * s;
    qw = q * c - i * s;
  endfunction

  // PLL discriminator: angle of the prompt pair and its scaled magnitude
  function automatic void cordic(logic [15:0] ip, logic [15:0] qp,
                                 output logic [15:0] angle, output logic [15:0] magnitude);
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic [15:0]        z;

    x = {{4{ip[15]}}, ip};
    y = {{4{qp[15]}}, qp};
    z = '0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 16'h8000;
    end

    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z      = z + 16'(ANGLE[i]);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z      = z - 16'(ANGLE[i]);
      end
      x = x_next;
      y = y_next;
    end

    angle     = z;
    magnitude = x[16:1];
  endfunction

  // ========================================================================
  // Window search
  // ========================================================================

  function automatic void search(logic [7:0] x [PREAMBLE], logic [23:0] doppler,
                                 logic [15:0] delay, logic [15:0] step,
                                 output logic [23:0] f_star, output int t_star);
    int best;
    best   = -1;
    f_star = '0;
    t_star = 0;

    for (int b = -1; b <= 1; b++) begin
      logic [23:0] f;
      logic [23:0] phase;
      int          acc_i [8];
      int          acc_q [8];

      f     = 24'(int'(doppler) + b * int'(step));
      phase = '0;
      for (int j = 0; j < 8; j++) begin
        acc_i[j] = 0;
        acc_q[j] = 0;
      end

      for (int n = 0; n < PREAMBLE; n++) begin
        int iw;
        int qw;
        wipe(x[n], phase, iw, qw);
        for (int j = 0; j < 8; j++) begin
          int m;
          m = n - (int'(delay) - 4 + j);
          if (m >= 0 && m < PREAMBLE) begin
            if (CODE[m >> 1]) begin
              acc_i[j] -= iw;
              acc_q[j] -= qw;
            end else begin
              acc_i[j] += iw;
              acc_q[j] += qw;
            end
          end
        end
        phase = phase + f;
      end

      for (int j = 0; j < 8; j++) begin
        int power;
        power = mag(acc_i[j], acc_q[j]);
        if (power > best) begin
          best   = power;
          f_star = f;
          t_star = int'(delay) - 4 + j;
        end
      end
    end
  endfunction

  // ========================================================================
  // Correlator slot, one dump interval
  // ========================================================================

  function automatic dump_t correlate(inout slot_t s, input logic [7:0] x [DUMP]);
    dump_t d;
    d = '{default: '0};

    for (int n = 0; n < DUMP; n++) begin
      int          iw;
      int          qw;
      logic        early;
      logic        prompt;
      logic        late;
      logic [24:0] sum;

      wipe(x[n], s.p, iw, qw);
      early  = s.r[23] ? s.g[1] : s.g[0];
      prompt = s.g[0];
      late   = s.r[23] ? s.g[0] : s.h;

      d.ie = early  ? d.ie - 16'(iw) : d.ie + 16'(iw);
      d.qe = early  ? d.qe - 16'(qw) : d.qe + 16'(qw);
      d.ip = prompt ? d.ip - 16'(iw) : d.ip + 16'(iw);
      d.qp = prompt ? d.qp - 16'(qw) : d.qp + 16'(qw);
      d.il = late   ? d.il - 16'(iw) : d.il + 16'(iw);
      d.ql = late   ? d.ql - 16'(qw) : d.ql + 16'(qw);

      s.p = s.p + s.f;
      sum = {1'b0, s.r} + {1'b0, s.v};
      s.r = sum[23:0];
      if (sum[24]) begin
        s.h = s.g[0];
        s.g = code_step(s.g);
      end
    end
    return d;
  endfunction

  // ========================================================================
  // Acquisition and loop update
  // ========================================================================

  function automatic loop_state_t fresh_state(prediction_t pred, int channel);
    loop_state_t l;
    l      = '0;
    l.f    = pred.doppler;
    l.cr   = CODE_RATE_NOMINAL;
    l.chan = 4'(channel);
    return l;
  endfunction

  function automatic loop_state_t acquire(loop_state_t l, bit valid, logic [23:0] f_star,
                                          int channel);
    loop_state_t w;
    w        = '0;
    w.f      = f_star;
    w.r      = valid ? l.r : '0;
    w.cr     = valid ? l.cr : CODE_RATE_NOMINAL;
    w.ph     = {f_star, 8'h00};
    w.cp     = {8'h00, w.cr, 8'h00};
    w.eph    = '0;
    w.etau   = '0;
    w.chan   = 4'(channel);
    w.rsvd   = valid ? l.rsvd : '0;
    return w;
  endfunction

  // One update of a satellite's loops; l is already the fresh word when the
  // valid bit was clear. The record's stamps and seq are left for the caller.
  function automatic void update(loop_state_t l, prediction_t pred, loop_cfg_t cfg,
                                 int channel, int satellite, dump_t d,
                                 bit fresh, bit last,
                                 output loop_state_t w, output record_t rec);
    logic [15:0]        e_phi;
    logic [15:0]        magnitude;
    int                 e_tau;
    logic signed [23:0] phi_wide;
    logic signed [23:0] tau_wide;
    logic signed [23:0] tau_last;
    logic signed [23:0] rate_step;
    logic signed [23:0] phase_integral;
    logic signed [23:0] phase_now;
    logic [15:0]        phase_diff;
    logic signed [23:0] rate_sum;
    logic signed [23:0] rate_term;
    logic signed [23:0] code_integral;
    logic signed [23:0] code_now;
    logic signed [23:0] code_before;
    logic [23:0]        r_new;
    logic [23:0]        f_new;
    logic [23:0]        cr_new;

    cordic(d.ip, d.qp, e_phi, magnitude);
    e_tau = mag(int'($signed(d.ie)), int'($signed(d.qe)))
          - mag(int'($signed(d.il)), int'($signed(d.ql)));

    // shifts kept in signed variables, because an unsigned operand in the
    // same expression would turn >>> into a logical shift
    phi_wide  = {{8{e_phi[15]}}, e_phi};
    tau_wide  = 24'(e_tau);
    tau_last  = {{8{l.etau[15]}}, l.etau};

    // PLL filter. The rate takes the phase error only within 1/8 cycle, and
    // the proportional term is the shifted 16-bit difference of the phase
    // error and the stored one, which wraps as the discriminator does.
    phase_diff     = e_phi - l.eph;
    rate_step      = (e_phi[15:13] == 3'b000 || e_phi[15:13] == 3'b111) ? phi_wide << 4 : 24'sd0;
    rate_step      = rate_step >>> cfg.ki;
    r_new          = l.r + rate_step;
    phase_integral = phi_wide >>> (int'(cfg.kp) + 2);
    phase_now      = {{8{phase_diff[15]}}, phase_diff};
    phase_now      = phase_now >>> cfg.kp;
    rate_sum       = r_new + pred.rate;
    rate_term      = rate_sum >>> 8;
    f_new          = l.f + phase_integral + phase_now + rate_term;

    // DLL filter. The proportional terms of this and of the PLL act for one
    // update, since the next takes them out again through the stored error.
    code_integral  = tau_wide >>> cfg.kd;
    code_now       = tau_wide << 4;
    code_now       = code_now >>> cfg.kd;
    code_before    = tau_last << 4;
    code_before    = code_before >>> cfg.kd;
    cr_new         = l.cr + code_integral + code_now - code_before;

    w        = l;
    w.f      = f_new;
    w.r      = r_new;
    w.cr     = cr_new;
    w.ph     = l.ph + {l.f, 8'h00};
    w.cp     = l.cp + {8'h00, l.cr, 8'h00};
    w.eph    = e_phi;
    w.etau   = 16'(e_tau);
    w.dumps  = l.dumps + 8'd1;
    w.chan   = 4'(channel);

    rec                      = '{default: '0};
    rec.flags[FLAG_LAST]     = last;
    rec.flags[FLAG_FRESH]    = fresh;
    rec.flags[FLAG_RESERVED] = l.rsvd[0];
    rec.channel              = 4'(channel);
    rec.satellite            = 6'(satellite);
    rec.dump_index           = l.dumps[5:0];
    rec.carrier_phase        = l.ph;
    rec.doppler              = {{8{f_new[23]}}, f_new};
    rec.code_phase           = l.cp[39:8];
    rec.magnitude            = magnitude;
    rec.phase_error          = e_phi;
  endfunction

  // ========================================================================
  // Bursts and the start judgement
  // ========================================================================

  // Samples between an event and the latest point at which the block can act
  // on it: the longest loop update queue (an acquisition and one job for each
  // channel, 28 cycles each, 119 samples with four lanes) plus transport.
  localparam int LATENCY = 160;

  // Samples from a burst reaching the queue head to its first judgement: the
  // epoch read through the prediction port takes 3 to 40 cycles.
  localparam int HEAD_LATENCY = 11;

  // Samples from the preamble's first sample to the acquisition's read of
  // the loop state, at the earliest and at the latest.
  localparam int ACQUIRE_FIRST = PREAMBLE - 1;
  localparam int ACQUIRE_LAST  = 1900;

  typedef enum int {PENDING, STARTED, MISSED, DISCARDED, AMBIGUOUS} outcome_t;

  class trk_burst;
    int          id;
    int          era;
    int          channel;
    int          satellite;
    int          intervals;
    prediction_t pred;
    loop_cfg_t   loop_cfg;
    logic [15:0] window;
    logic [15:0] step;
    bit          every_dump;
    int          push_first;
    int          push_last;

    outcome_t    outcome;
    int          first_sample;
    int          reason;
    int          decided_first;
    int          decided_last;
    string       variants;

    logic [23:0] f_star;
    int          t_star;
    int          payload;
    int          last_sample;

    function string text();
      return $sformatf("burst %0d (ch %0d sat %0d, %0d intervals, epoch %0d)",
                       id, channel, satellite, intervals, pred.epoch);
    endfunction
  endclass

  class trk_enable_change;
    int era;
    int first;
    int last;
    bit value;
  endclass

  class trk_step_change;
    int          era;
    int          first;
    int          last;
    logic [15:0] value;
  endclass

  class trk_model;
    logic [7:0]  samples[$];
    logic [47:0] sample_time[$];
    int          era_end[$];
    int          era;
    trk_burst    bursts[$];
    trk_enable_change enables[$];
    trk_step_change step_changes[$];
    int          judged;

    function new();
      era    = 0;
      judged = 0;
    endfunction

    function int add_sample(logic [7:0] sample, logic [47:0] stamp);
      samples.push_back(sample);
      sample_time.push_back(stamp);
      return samples.size() - 1;
    endfunction

    function int sample_count();
      return samples.size();
    endfunction

    // A core reset ends the era: nothing queued or running survives it.
    function void core_reset(int at_sample);
      era_end.push_back(at_sample);
      era++;
    endfunction

    function int era_limit(int which);
      if (which < era_end.size()) return era_end[which];
      return 32'h7fffffff;
    endfunction

    function void set_enable(int first, int last, bit value);
      trk_enable_change change = new();
      change.era   = era;
      change.first = first;
      change.last  = last;
      change.value = value;
      enables.push_back(change);
    endfunction

    function void set_bin_step(int first, int last, logic [15:0] value);
      trk_step_change change = new();
      change.era   = era;
      change.first = first;
      change.last  = last;
      change.value = value;
      step_changes.push_back(change);
    endfunction

    // Bin step in force as the search of a started burst begins, three
    // cycles after its preamble's last sample is presented, so before the
    // next sample. Writes noted after the push count, and one that may land
    // on either side of that cycle with a new value leaves the search open.
    // The judgement waits for one sample more, so that every write still to
    // come lands after the start.
    function bit search_step(trk_burst b, output logic [15:0] step);
      int start;
      start = b.first_sample + PREAMBLE;
      step  = b.step;
      foreach (step_changes[i]) begin
        trk_step_change change;
        change = step_changes[i];
        if (change.era != b.era || change.first < b.push_last) continue;
        if (change.last < start) step = change.value;
        else if (change.first <= start && change.value != step) return 0;
      end
      return 1;
    endfunction

    // A push is refused whatever the queue holds when its channel lies beyond
    // the last lane or it has no dump interval.
    function bit refuses(int channel, int intervals);
      return channel < 0 || channel >= CHANNELS || intervals == 0;
    endfunction

    function trk_burst push(int channel, int satellite, int intervals, prediction_t pred,
                            loop_cfg_t loop_cfg, logic [15:0] window, logic [15:0] step,
                            bit every_dump, int push_first, int push_last);
      trk_burst b;
      if (refuses(channel, intervals)) return null;
      b = new();
      b.id         = bursts.size();
      b.era        = era;
      b.channel    = channel;
      b.satellite  = satellite;
      b.intervals  = intervals;
      b.pred       = pred;
      b.loop_cfg   = loop_cfg;
      b.window     = window;
      b.step       = step;
      b.every_dump = every_dump;
      b.push_first = push_first;
      b.push_last  = push_last;
      b.outcome    = PENDING;
      bursts.push_back(b);
      return b;
    endfunction

    function logic [7:0] preamble_sample(int index);
      return samples[index];
    endfunction

    // enable state at sample n, taking every uncertain change early or late
    function bit enabled(int burst_era, int n, bit late);
      bit value = 0;
      foreach (enables[i]) begin
        if (enables[i].era == burst_era) begin
          if ((late ? enables[i].last : enables[i].first) < n) value = enables[i].value;
        end
      end
      return value;
    endfunction

    // One pass of the judgement table under one set of assumptions.
    // Returns 0 when the samples run out before a decision.
    function int judge_once(trk_burst b, int first, bit enable_late,
                            int capture_free, int channel_from, int channel_until,
                            output outcome_t outcome, output int at, output int reason);
      bit busy_seen = 0;
      int limit;
      limit = era_limit(b.era);
      for (int n = first; n < samples.size() && n < limit; n++) begin
        logic signed [47:0] d;
        if (!enabled(b.era, n, enable_late)) continue;
        d = sample_time[n] - b.pred.epoch;
        if (d < 0) continue;
        if (d >= signed'({32'd0, b.window})) begin
          outcome = MISSED;
          at      = n;
          reason  = busy_seen ? MISS_BUSY : MISS_LATE;
          return 1;
        end
        if (n < capture_free) begin
          busy_seen = 1;
          continue;
        end
        if (n >= channel_from && n <= channel_until) begin
          outcome = MISSED;
          at      = n;
          reason  = MISS_CHANNEL;
          return 1;
        end
        outcome = STARTED;
        at      = n;
        reason  = 0;
        return 1;
      end
      if (limit < 32'h7fffffff && samples.size() >= limit) begin
        outcome = DISCARDED;
        at      = limit;
        reason  = 0;
        return 1;
      end
      return 0;
    endfunction

    // Judge every queued burst whose outcome the samples so far decide. Each
    // uncertain point (when the head's epoch is read, when an enable write
    // lands, when a busy channel frees) is tried at both ends; a burst whose
    // outcome depends on them is marked AMBIGUOUS, which is a stimulus fault.
    function void judge();
      while (judged < bursts.size()) begin
        trk_burst b = bursts[judged];
        trk_burst previous;
        int       leave_first;
        int       leave_last;
        int       capture_free;
        int       channel_from;
        int       channel_until_first;
        int       channel_until_last;
        int       first_early;
        int       first_late;
        outcome_t outcomes [8];
        int       ats      [8];
        int       reasons  [8];
        bit       decided;

        leave_first         = -1;
        leave_last          = -1;
        capture_free        = -1;
        channel_from        = 32'h7fffffff;
        channel_until_first = -1;
        channel_until_last  = -1;
        for (int i = judged - 1; i >= 0; i--) begin
          previous = bursts[i];
          if (previous.era != b.era) break;
          if (leave_first < 0) begin
            leave_first = previous.decided_first;
            leave_last  = previous.decided_last;
          end
          if (previous.outcome == STARTED) begin
            if (capture_free < 0) capture_free = previous.first_sample + PREAMBLE;
            if (previous.channel == b.channel && channel_until_first < 0) begin
              channel_from        = previous.first_sample;
              channel_until_first = previous.last_sample;
              channel_until_last  = previous.last_sample + LATENCY;
            end
          end
        end

        first_early = leave_first + 1 > b.push_first ? leave_first + 1 : b.push_first;
        first_late  = (leave_last > b.push_last ? leave_last : b.push_last) + HEAD_LATENCY;

        decided = 1;
        for (int v = 0; v < 8; v++) begin
          int first;
          int channel_until;
          first = v[0] ? first_late : first_early;
          channel_until = v[2] ? channel_until_last : channel_until_first;
          if (!judge_once(b, first, v[1], capture_free, channel_from, channel_until,
                          outcomes[v], ats[v], reasons[v])) decided = 0;
        end
        if (!decided) return;

        b.variants = "";
        for (int v = 0; v < 8; v++)
          b.variants = {b.variants, $sformatf(" %0s/%0d/%0d", outcomes[v].name(), ats[v],
                                              reasons[v])};
        b.outcome       = outcomes[0];
        b.first_sample  = ats[0];
        b.reason        = reasons[0];
        b.decided_first = ats[0];
        b.decided_last  = ats[0];
        for (int v = 1; v < 8; v++) begin
          if (outcomes[v] != b.outcome || reasons[v] != b.reason
              || (b.outcome == STARTED && ats[v] != b.first_sample)) b.outcome = AMBIGUOUS;
          if (ats[v] < b.decided_first) b.decided_first = ats[v];
          if (ats[v] > b.decided_last)  b.decided_last  = ats[v];
        end

        if (b.outcome == STARTED) begin
          logic [7:0] x [PREAMBLE];
          if (samples.size() <= b.first_sample + PREAMBLE) begin
            b.outcome = PENDING;
            return;
          end
          if (!search_step(b, b.step)) begin
            b.outcome  = AMBIGUOUS;
            b.variants = " SEARCH_CFG written as the search starts";
            judged++;
            continue;
          end
          for (int n = 0; n < PREAMBLE; n++) x[n] = samples[b.first_sample + n];
          search(x, b.pred.doppler, b.pred.delay, b.step, b.f_star, b.t_star);
          b.payload     = b.first_sample + PAYLOAD_GAP + b.t_star;
          b.last_sample = b.payload + DUMP * b.intervals - 1;
        end
        judged++;
      end
    endfunction

  endclass

endpackage
