// ----------------------------------------------------------------------------
// trk_loop.sv : loop update, CORDIC, PLL and DLL filters
// ----------------------------------------------------------------------------

module trk_loop
  import trk_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [TW-1:0]           time_now,

  // configuration
  input  logic [3:0]              cfg_kp,
  input  logic [3:0]              cfg_ki,
  input  logic [3:0]              cfg_kd,
  input  logic                    cfg_every_dump,

  // prediction commit and satellite restart
  input  logic                    commit_valid,
  input  logic [5:0]              commit_sat,
  input  logic [127:0]            commit_data,
  output logic                    commit_done,
  input  logic                    restart_valid,
  input  logic [5:0]              restart_sat,
  output logic [63:0]             sat_valid,

  // prediction reads for the capture unit
  input  logic                    pred_rd_valid,
  input  logic [5:0]              pred_rd_sat,
  output logic                    pred_rd_done,
  output logic [127:0]            pred_rd_data,

  // acquisition from the search
  input  acq_t                    acq,
  output logic                    acq_ready,

  // dumps and NCO loads
  input  logic [SLOTS*LANES-1:0]  dump_req,
  output logic                    dump_sel_valid,
  output logic [3:0]              dump_sel_chan,
  input  dump_t                   lane_dump [LANES],
  output nco_load_t               nco_load,

  // end of burst and records
  output logic                    burst_end_valid,
  output logic [3:0]              burst_end_chan,
  output logic [5:0]              burst_end_sat,
  output record_t                 record,
  input  logic                    record_ready
);

  localparam int CHANNELS = SLOTS * LANES;

  // ==========================================================================
  // Job steps
  // ==========================================================================
  // Step 0 is the cycle that takes the job. A tracking update writes its
  // loop state 27 cycles later, 28 after its dump register loaded.
  localparam logic [4:0] STEP_READ      = 5'd1;
  localparam logic [4:0] STEP_CAPTURE   = 5'd2;
  localparam logic [4:0] STEP_START     = 5'd3;
  localparam logic [4:0] STEP_ROTATE    = 5'd4;
  localparam logic [4:0] STEP_MAGNITUDE = 5'd5;
  localparam logic [4:0] STEP_DLL       = 5'd6;
  localparam logic [4:0] STEP_CODE      = 5'd7;
  localparam logic [4:0] STEP_CODE_SUM  = 5'd8;
  localparam logic [4:0] STEP_CODE_RATE = 5'd9;
  localparam logic [4:0] STEP_ROTATED   = 5'd19;
  localparam logic [4:0] STEP_SCALE     = 5'd20;
  localparam logic [4:0] STEP_RATE      = 5'd21;
  localparam logic [4:0] STEP_RATE_NEW  = 5'd22;
  localparam logic [4:0] STEP_RATE_LOW  = 5'd23;
  localparam logic [4:0] STEP_RATE_HIGH = 5'd24;
  localparam logic [4:0] STEP_FREQ      = 5'd25;
  localparam logic [4:0] STEP_LOAD      = 5'd26;
  localparam logic [4:0] STEP_WRITE     = 5'd27;
  localparam logic [4:0] ACQ_WRITE      = 5'd4;

  // ==========================================================================
  // Job selection
  // ==========================================================================
  logic                busy;
  logic [4:0]          step;
  logic                job_acq;
  logic [3:0]          job_chan;
  logic [5:0]          job_sat;
  logic                job_queued;
  logic                job_every;
  logic [3:0]          job_kp;
  logic [3:0]          job_ki;
  logic [3:0]          job_kd;

  logic [CHANNELS-1:0] grant;
  logic                grant_queued;
  logic                start_acq;
  logic                start_dump;
  logic                start;
  logic [3:0]          start_chan;
  logic [5:0]          start_sat;
  logic [5:0]          sat_of_chan [CHANNELS];

  // acquisitions go ahead of waiting dumps
  assign start_acq  = !busy && acq.valid;
  assign start_dump = |grant;
  assign start      = start_acq || start_dump;
  assign acq_ready  = start_acq;

  trk_loop_order #(
    .CHANNELS (CHANNELS)
  ) u_order (
    .clk          (clk),
    .rst_n        (rst_n),
    .dump_req     (dump_req),
    .busy         (busy),
    .acq_valid    (acq.valid),
    .enable       (!busy && !acq.valid),
    .grant        (grant),
    .grant_queued (grant_queued)
  );

  always_comb begin
    start_chan = acq.chan;
    start_sat  = acq.sat;
    if (!start_acq) begin
      start_chan = '0;
      start_sat  = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        start_chan = start_chan | (grant[c] ? 4'(c) : 4'd0);
        start_sat  = start_sat | (grant[c] ? sat_of_chan[c] : 6'd0);
      end
    end
  end

  // satellite of each channel, set by its acquisition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        sat_of_chan[c] <= '0;
      end
    end else if (start_acq) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (acq.chan == 4'(c)) begin
          sat_of_chan[c] <= acq.sat;
        end
      end
    end
  end

  // ==========================================================================
  // Job sequence
  // ==========================================================================
  logic       dump_last;
  logic       needs_record;
  logic       stall;
  logic       load_now;
  logic       write_now;
  logic [4:0] last_step;

  assign last_step    = job_acq ? ACQ_WRITE : STEP_WRITE;
  assign needs_record = job_every || dump_last;

  // A record still waiting at u_meas holds the update before its write.
  assign stall     = !job_acq && (step == STEP_LOAD) && needs_record && record.valid && !record_ready;
  assign load_now  = busy && (job_acq ? (step == STEP_START) : (step == STEP_LOAD && !stall));
  assign write_now = busy && (step == last_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      step       <= '0;
      job_acq    <= 1'b0;
      job_chan   <= '0;
      job_sat    <= '0;
      job_queued <= 1'b0;
      job_every  <= 1'b0;
      job_kp     <= '0;
      job_ki     <= '0;
      job_kd     <= '0;
    end else if (start) begin
      busy       <= 1'b1;
      step       <= STEP_READ;
      job_acq    <= start_acq;
      job_chan   <= start_chan;
      job_sat    <= start_sat;
      job_queued <= start_dump && grant_queued;
      job_every  <= cfg_every_dump;
      job_kp     <= cfg_kp;
      job_ki     <= cfg_ki;
      job_kd     <= cfg_kd;
    end else if (write_now) begin
      busy <= 1'b0;
      step <= '0;
    end else if (busy && !stall) begin
      step <= step + 5'd1;
    end
  end

  // dump transport
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_sel_valid <= 1'b0;
    end else begin
      dump_sel_valid <= start_dump;
    end
  end

  assign dump_sel_chan = job_chan;

  // ==========================================================================
  // Valid vector
  // ==========================================================================
  // A restart from the valid read up to the write keeps the bit clear.
  logic [63:0] valid_bits;
  logic        job_valid;
  logic        restart_match;
  logic        restart_seen;

  assign restart_match = restart_valid && (restart_sat == job_sat);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid    <= 1'b0;
      restart_seen <= 1'b0;
    end else if (busy && step == STEP_READ) begin
      job_valid    <= valid_bits[job_sat];
      restart_seen <= restart_match;
    end else if (busy) begin
      restart_seen <= restart_seen || restart_match;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_bits <= '0;
    end else begin
      for (int s = 0; s < SATS; s++) begin
        if (restart_valid && restart_sat == 6'(s)) begin
          valid_bits[s] <= 1'b0;
        end else if (write_now && !restart_seen && job_sat == 6'(s)) begin
          valid_bits[s] <= 1'b1;
        end
      end
    end
  end

  assign sat_valid = valid_bits;

  // ==========================================================================
  // Datapath clock
  // ==========================================================================
  // The enable is a flop, so the first gated edge ends the cycle after the
  // job was taken. Nothing in the datapath loads before the capture.
  logic gclk;

  trk_clock_gate u_cg (
    .clk     (clk),
    .en      (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Loop-state memory
  // ==========================================================================
  logic         state_men;
  logic         state_wen;
  logic         state_ren;
  logic [5:0]   state_addr;
  logic [191:0] state_din;
  // verilator lint_off UNUSEDSIGNAL
  logic [191:0] state_dout;
  // verilator lint_on UNUSEDSIGNAL

  // enables with the reset as data
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_men <= 1'b0;
      state_wen <= 1'b0;
      state_ren <= 1'b0;
    end else begin
      state_men <= start || load_now;
      state_wen <= load_now;
      state_ren <= start;
    end
  end
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk) begin
    if (start) begin
      state_addr <= start_sat;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : u_state
    trk_sram_sp64x64 u_state (
      .clk     (clk),
      .scan_en (scan_en),
      .men     (state_men),
      .wen     (state_wen),
      .ren     (state_ren),
      .addr    (state_addr),
      .din     (state_din[64*m +: 64]),
      .dout    (state_dout[64*m +: 64])
    );
  end

  // Read data capture beside the macros. The macros hold their outputs until
  // the next read, so the word stays valid through the write. CHAN is always
  // rewritten and is not captured.
  logic [FW-1:0] stored_freq;
  logic [FW-1:0] stored_rate;
  logic [FW-1:0] stored_code_rate;
  logic [31:0]   stored_phase;
  logic [39:0]   stored_code_phase;
  logic [15:0]   stored_eph;
  logic [7:0]    stored_dumps;
  logic [15:0]   stored_etau;
  logic [3:0]    stored_reserved;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stored_freq       <= '0;
      stored_rate       <= '0;
      stored_code_rate  <= '0;
      stored_phase      <= '0;
      stored_code_phase <= '0;
      stored_eph        <= '0;
      stored_dumps      <= '0;
      stored_etau       <= '0;
      stored_reserved   <= '0;
    end else begin
      stored_freq       <= state_dout[LS_FREQ_LO +: FW];
      stored_rate       <= state_dout[LS_RATE_LO +: FW];
      stored_code_rate  <= state_dout[LS_CRATE_LO +: FW];
      stored_phase      <= state_dout[LS_PHASE_LO +: 32];
      stored_code_phase <= state_dout[LS_CPHASE_LO +: 40];
      stored_eph        <= state_dout[LS_EPH_LO +: 16];
      stored_dumps      <= state_dout[LS_DUMPS_LO +: 8];
      stored_etau       <= state_dout[LS_ETAU_LO +: 16];
      stored_reserved   <= state_dout[LS_RSVD_LO +: 4];
    end
  end

  // ==========================================================================
  // Prediction memory
  // ==========================================================================
  logic         pred_men;
  logic         pred_wen;
  logic         pred_ren;
  logic [5:0]   pred_addr;
  logic [127:0] pred_din;
  logic [127:0] pred_dout;
  logic [127:0] pred_word;
  logic         grant_commit;
  logic         grant_read;
  logic [1:0]   read_stage;

  // own read, then commit, then the capture unit's read
  assign grant_commit = !start_dump && commit_valid && !commit_done;
  assign grant_read   = !start_dump && !grant_commit && pred_rd_valid &&
                        !(|read_stage) && !pred_rd_done;

  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_men <= 1'b0;
      pred_wen <= 1'b0;
      pred_ren <= 1'b0;
    end else begin
      pred_men <= start_dump || grant_commit || grant_read;
      pred_wen <= grant_commit;
      pred_ren <= start_dump || grant_read;
    end
  end
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk) begin
    pred_din <= commit_data;
    if (start_dump) begin
      pred_addr <= start_sat;
    end else if (grant_commit) begin
      pred_addr <= commit_sat;
    end else begin
      pred_addr <= pred_rd_sat;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : u_pred
    trk_sram_sp64x64 u_pred (
      .clk     (clk),
      .scan_en (scan_en),
      .men     (pred_men),
      .wen     (pred_wen),
      .ren     (pred_ren),
      .addr    (pred_addr),
      .din     (pred_din[64*m +: 64]),
      .dout    (pred_dout[64*m +: 64])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_word <= '0;
    end else begin
      pred_word <= pred_dout;
    end
  end

  // handshakes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_done  <= 1'b0;
      read_stage   <= '0;
      pred_rd_done <= 1'b0;
    end else begin
      commit_done  <= grant_commit;
      read_stage   <= {read_stage[0], grant_read};
      pred_rd_done <= read_stage[1];
    end
  end

  assign pred_rd_data = pred_word;

  // ==========================================================================
  // Stored and fresh loop state
  // ==========================================================================
  // A satellite that was not valid at the read starts from zero fields, with
  // the nominal code rate and the predicted Doppler.
  logic [FW-1:0] used_rate;
  logic [FW-1:0] used_code_rate;
  logic [31:0]   used_phase;
  logic [39:0]   used_code_phase;
  logic [15:0]   used_eph;
  logic [7:0]    used_dumps;
  logic [15:0]   used_etau;
  logic [3:0]    used_reserved;
  logic [FW-1:0] used_freq;
  logic [FW-1:0] pred_rate;

  assign used_rate       = job_valid ? stored_rate : '0;
  assign used_code_rate  = job_valid ? stored_code_rate : CODE_RATE_NOMINAL;
  assign used_phase      = job_valid ? stored_phase : '0;
  assign used_code_phase = job_valid ? stored_code_phase : '0;
  assign used_eph        = job_valid ? stored_eph : '0;
  assign used_dumps      = job_valid ? stored_dumps : '0;
  assign used_etau       = job_valid ? stored_etau : '0;
  assign used_reserved   = job_valid ? stored_reserved : '0;

  // the prediction word may change after this step
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      used_freq <= '0;
      pred_rate <= '0;
    end else if (step == STEP_START) begin
      used_freq <= job_valid ? stored_freq : pred_word[PR_DOPPLER_LO +: FW];
      pred_rate <= pred_word[PR_RATE_LO +: FW];
    end
  end

  // ==========================================================================
  // Dump capture
  // ==========================================================================
  dump_t         selected;
  logic [AW-1:0] early_i;
  logic [AW-1:0] early_q;
  logic [AW-1:0] late_i;
  logic [AW-1:0] late_q;
  logic [AW-1:0] prompt_i;
  logic [AW-1:0] prompt_q;
  logic [15:0]   stamp_lo;
  logic [31:0]   stamp_hi;
  logic          stamp_borrow;

  always_comb begin
    selected = lane_dump[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (int'(job_chan) / SLOTS == lane) begin
        selected = lane_dump[lane];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_i  <= '0;
      prompt_q  <= '0;
      stamp_lo  <= '0;
      dump_last <= 1'b0;
    end else if (!job_acq && step == STEP_CAPTURE) begin
      prompt_i  <= selected.ip;
      prompt_q  <= selected.qp;
      stamp_lo  <= selected.stamp_lo;
      dump_last <= selected.last;
    end
  end

  // The dump stamp is the latest time not after now with these low bits.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_hi     <= '0;
      stamp_borrow <= 1'b0;
    end else if (step == STEP_START) begin
      stamp_hi     <= time_now[TW-1:16];
      stamp_borrow <= time_now[15:0] < stamp_lo;
    end else if (step == STEP_ROTATE) begin
      stamp_hi     <= stamp_hi - 32'(stamp_borrow);
    end
  end

  // ==========================================================================
  // Phase discriminator
  // ==========================================================================
  logic [15:0] phase_error;
  logic [15:0] magnitude;

  trk_loop_cordic u_cordic (
    .clk       (gclk),
    .rst_n     (rst_n),
    .load      (step == STEP_START),
    .rotate    (step >= STEP_ROTATE && step <= STEP_ROTATED),
    .in_i      (prompt_i),
    .in_q      (prompt_q),
    .angle     (phase_error),
    .magnitude (magnitude)
  );

  // ==========================================================================
  // Delay discriminator
  // ==========================================================================
  // Magnitudes are built in place: absolute values, then the larger and half
  // the smaller, then their sum. The absolute value of -32768 wraps to 0x8000,
  // which is right as an unsigned number.
  logic [FW-1:0] code_step;
  logic [FW-1:0] code_acc;
  logic [17:0]   delay_error;

  function automatic logic [AW-1:0] absolute(logic [AW-1:0] value);
    return value[AW-1] ? -value : value;
  endfunction

  assign delay_error = {2'b00, early_i} - {2'b00, late_i};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      early_i <= '0;
      early_q <= '0;
      late_i  <= '0;
      late_q  <= '0;
    end else if (!job_acq) begin
      case (step)
        STEP_CAPTURE: begin
          early_i <= selected.ie;
          early_q <= selected.qe;
          late_i  <= selected.il;
          late_q  <= selected.ql;
        end
        STEP_START: begin
          early_i <= absolute(early_i);
          early_q <= absolute(early_q);
          late_i  <= absolute(late_i);
          late_q  <= absolute(late_q);
        end
        STEP_ROTATE: begin
          early_i <= (early_i > early_q) ? early_i : early_q;
          early_q <= ((early_i > early_q) ? early_q : early_i) >> 1;
          late_i  <= (late_i > late_q) ? late_i : late_q;
          late_q  <= ((late_i > late_q) ? late_q : late_i) >> 1;
        end
        STEP_MAGNITUDE: begin
          early_i <= early_i + early_q;
          late_i  <= late_i + late_q;
        end
        default: begin
        end
      endcase
    end
  end

  // Code rate, one term a step: the stored error's proportional term, then
  // this error's integral and proportional terms.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      code_step <= '0;
      code_acc  <= '0;
    end else begin
      case (step)
        STEP_MAGNITUDE: begin
          code_step <= $signed({{4{used_etau[15]}}, used_etau, 4'h0}) >>> job_kd;
        end
        STEP_DLL: begin
          code_acc  <= used_code_rate - code_step;
          code_step <= $signed(FW'($signed(delay_error))) >>> job_kd;
        end
        STEP_CODE: begin
          code_acc  <= code_acc + code_step;
          code_step <= $signed({{2{delay_error[17]}}, delay_error, 4'h0}) >>> job_kd;
        end
        STEP_CODE_SUM: begin
          code_acc  <= code_acc + code_step;
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Loop filters and prediction merge
  // ==========================================================================
  // The rate register rate_new is loaded from a register alone, and the sum
  // with the predicted rate after it is split into two 12-bit halves. Both
  // sides of rate_new so keep setup slack for the Doppler-rate clamp.
  // The frequency takes one term a step, so that no step adds more than two
  // words. The proportional term is the 16-bit difference of the phase error
  // and the stored one, which wraps with the discriminator, and the rate
  // integrator takes the phase error only within 1/8 cycle (bits 15 to 13
  // equal), so that neither is driven by a slip through half a cycle.
  logic [FW-1:0] rate_in;
  logic [FW-1:0] rate_sum;
  logic [FW-1:0] rate_new;
  logic [FW-1:0] rate_acc;
  logic          rate_carry;
  logic [12:0]   rate_low;
  logic [FW-1:0] freq_acc;
  logic [15:0]   freq_step;
  logic [15:0]   phase_step;
  logic          phase_near;

  logic [FW-1:0] rate_scaled;

  assign phase_step  = phase_error - used_eph;
  assign phase_near  = (phase_error[15:13] == 3'b000) || (phase_error[15:13] == 3'b111);
  assign rate_scaled = $signed({{4{phase_error[15]}}, phase_error, 4'h0}) >>> job_ki;

  assign rate_low = {1'b0, rate_new[11:0]} + {1'b0, pred_rate[11:0]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rate_in    <= '0;
      rate_sum   <= '0;
      rate_new   <= '0;
      rate_acc   <= '0;
      rate_carry <= 1'b0;
      freq_acc   <= '0;
      freq_step  <= '0;
    end else begin
      case (step)
        STEP_DLL: begin
          freq_acc  <= used_freq;
        end
        STEP_SCALE: begin
          rate_in   <= phase_near ? rate_scaled : '0;
          freq_step <= $signed(phase_step) >>> job_kp;
        end
        STEP_RATE: begin
          rate_sum  <= used_rate + rate_in;
          freq_acc  <= freq_acc + FW'($signed(freq_step));
          freq_step <= $signed(phase_error) >>> (job_kp + 5'd2);
        end
        STEP_RATE_NEW: begin
          rate_new  <= rate_sum;
          freq_acc  <= freq_acc + FW'($signed(freq_step));
        end
        STEP_RATE_LOW: begin
          rate_acc[11:0] <= rate_low[11:0];
          rate_carry     <= rate_low[12];
        end
        STEP_RATE_HIGH: begin
          rate_acc[FW-1:12] <= rate_new[FW-1:12] + pred_rate[FW-1:12] + 12'(rate_carry);
        end
        STEP_FREQ: begin
          freq_acc <= freq_acc + FW'($signed(rate_acc) >>> 8);
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // NCO load
  // ==========================================================================
  logic          nco_valid;
  logic          nco_acq;
  logic [FW-1:0] nco_freq;
  logic [FW-1:0] nco_code_rate;
  logic [IW-1:0] nco_start;
  logic [7:0]    nco_dumps;
  logic [IW-1:0] acq_start;

  // the payload offset is added in the next cycle
  assign acq_start = acq.start_index + IW'(acq.tau);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_valid     <= 1'b0;
      nco_acq       <= 1'b0;
      nco_freq      <= '0;
      nco_code_rate <= '0;
      nco_start     <= '0;
      nco_dumps     <= '0;
    end else begin
      nco_valid <= 1'b0;

      if (start_acq) begin
        nco_acq   <= 1'b1;
        nco_freq  <= acq.freq;
        nco_start <= acq_start;
        nco_dumps <= acq.dumps;
      end else if (start_dump) begin
        nco_acq   <= 1'b0;
        nco_start <= '0;
        nco_dumps <= '0;
      end

      // 2560 has no bits below bit 9
      if (busy && job_acq && step == STEP_READ) begin
        nco_start[IW-1:9] <= nco_start[IW-1:9] + (IW - 9)'(PAYLOAD_GAP >> 9);
      end

      if (load_now && job_acq) begin
        nco_valid     <= 1'b1;
        nco_code_rate <= used_code_rate;
      end

      if (load_now && !job_acq) begin
        nco_valid     <= !dump_last;
        nco_freq      <= freq_acc;
        nco_code_rate <= state_din[LS_CRATE_LO +: FW];
      end
    end
  end

  always_comb begin
    nco_load.valid       = nco_valid;
    nco_load.chan        = job_chan;
    nco_load.acq         = nco_acq;
    nco_load.freq        = nco_freq;
    nco_load.code_rate   = nco_code_rate;
    nco_load.start_index = nco_start;
    nco_load.dumps       = nco_dumps;
  end

  // ==========================================================================
  // Loop-state write data
  // ==========================================================================
  // The code phase sum is split over two steps, 24 bits and then the carry
  // into the top byte.
  logic [FW:0] code_phase_low;
  logic        code_phase_carry;

  assign code_phase_low = {1'b0, used_code_phase[31:8]} + {1'b0, used_code_rate};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      code_phase_carry <= 1'b0;
    end else if (step == STEP_ROTATE) begin
      code_phase_carry <= code_phase_low[FW];
    end
  end

  always_ff @(posedge gclk) begin
    if (job_acq && step == STEP_START) begin
      state_din[LS_FREQ_LO +: FW]    <= nco_freq;
      state_din[LS_RATE_LO +: FW]    <= used_rate;
      state_din[LS_CRATE_LO +: FW]   <= used_code_rate;
      state_din[LS_PHASE_LO +: 32]   <= {nco_freq, 8'h00};
      state_din[LS_CPHASE_LO +: 40]  <= {8'h00, used_code_rate, 8'h00};
      state_din[LS_EPH_LO +: 16]     <= '0;
      state_din[LS_DUMPS_LO +: 8]    <= '0;
      state_din[LS_ETAU_LO +: 16]    <= '0;
      state_din[LS_CHAN_LO +: 4]     <= job_chan;
      state_din[LS_RSVD_LO +: 4]     <= used_reserved;
    end

    if (!job_acq && step == STEP_ROTATE) begin
      state_din[LS_PHASE_LO +: 32]   <= used_phase + {used_freq, 8'h00};
      state_din[LS_CPHASE_LO +: 32]  <= {code_phase_low[FW-1:0], used_code_phase[7:0]};
      state_din[LS_DUMPS_LO +: 8]    <= used_dumps + 8'd1;
      state_din[LS_CHAN_LO +: 4]     <= job_chan;
      state_din[LS_RSVD_LO +: 4]     <= used_reserved;
    end

    if (!job_acq && step == STEP_MAGNITUDE) begin
      state_din[LS_CPHASE_LO + 32 +: 8] <= used_code_phase[39:32] + 8'(code_phase_carry);
    end

    if (!job_acq && step == STEP_CODE_RATE) begin
      state_din[LS_CRATE_LO +: FW]   <= code_acc;
      state_din[LS_ETAU_LO +: 16]    <= delay_error[15:0];
    end

    if (!job_acq && step == STEP_LOAD) begin
      state_din[LS_FREQ_LO +: FW]    <= freq_acc;
      state_din[LS_RATE_LO +: FW]    <= rate_new;
      state_din[LS_EPH_LO +: 16]     <= phase_error;
    end
  end

  // ==========================================================================
  // Record and end of burst
  // ==========================================================================
  logic       record_now;
  logic [7:0] flags;

  assign record_now = write_now && !job_acq && needs_record;

  always_comb begin
    flags                = '0;
    flags[FLAG_QUEUED]   = job_queued;
    flags[FLAG_LAST]     = dump_last;
    flags[FLAG_FRESH]    = !job_valid;
    flags[FLAG_RESERVED] = used_reserved[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else if (record_now) begin
      record.valid       <= 1'b1;
      record.flags       <= flags;
      record.chan        <= job_chan;
      record.sat         <= job_sat;
      record.dump_index  <= used_dumps[5:0];
      record.dump_stamp  <= {stamp_hi, stamp_lo};
      record.write_stamp <= time_now;
      record.phase       <= used_phase;
      record.freq        <= freq_acc;
      record.code_phase  <= used_code_phase[39:8];
      record.magnitude   <= magnitude;
      record.phase_error <= phase_error;
    end else if (record_ready) begin
      record.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_end_valid <= 1'b0;
    end else begin
      burst_end_valid <= write_now && !job_acq && dump_last;
    end
  end

  assign burst_end_chan = job_chan;
  assign burst_end_sat  = job_sat;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && busy))
        else $error("loop: job taken while another runs");
      assert ((grant & (grant - 1'b1)) == '0)
        else $error("loop: more than one dump granted");
      assert (!(write_now && !job_acq && !dump_last && !nco_valid))
        else $error("loop: channel %0d NCO load not sent by its write", job_chan);
      assert (!(write_now && job_acq && !nco_valid))
        else $error("loop: acquisition load of channel %0d not sent by its write", job_chan);
      assert (!(busy && !job_acq && step == STEP_START && 16'(time_now[15:0] - stamp_lo) > 16'd604))
        else $error("loop: dump of channel %0d waited over 600 cycles", job_chan);
    end
  end

endmodule
