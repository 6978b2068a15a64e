// ----------------------------------------------------------------------------
// trk_search.sv : Doppler and delay window search over the preamble
// ----------------------------------------------------------------------------

module trk_search
  import trk_pkg::*;
(
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_en,
  input  logic [15:0] cfg_bin_step,
  input  search_job_t search_job,
  output logic        search_busy,
  output logic        search_bank,
  output bank_rd_t    bank_rd,
  input  logic [31:0] bank_rd_data,
  output acq_t        acq,
  input  logic        acq_ready
);

  // A pass reads the preamble once for one bin. Its first eight steps fill
  // the code window and empty the accumulators of the bin before it. Word w
  // is read at step 4w + 2 and its data is held from step 4w + 5 to 4w + 8.
  localparam int PASS_STEPS  = PREAMBLE + DELAYS;
  localparam int LAST_STEP   = PASS_STEPS - 1;
  localparam int FIRST_TAKE  = 5;
  localparam int LAST_TAKE   = FIRST_TAKE + PREAMBLE - 1;
  localparam int RESULT_STEP = DELAYS + 3;
  localparam int DRAIN_PASS  = BINS;
  localparam int ACC_W       = 18;
  localparam int POWER_W     = 18;

  // ==========================================================================
  // Job and control
  // ==========================================================================
  logic          busy;
  logic          prep;
  logic          run;
  logic [1:0]    pass;
  logic [10:0]   step;
  logic          acq_valid;
  logic          acq_valid_next;

  logic          job_bank;
  logic [3:0]    job_chan;
  logic [5:0]    job_sat;
  logic [FW-1:0] job_doppler;
  logic [15:0]   job_delay;
  logic [IW-1:0] job_start;
  logic [7:0]    job_dumps;
  logic [15:0]   job_bin_step;

  logic          last_step;
  logic          scanning;
  logic          pass_start;
  logic [1:0]    start_bin;
  logic          result_now;
  logic          handoff;

  assign last_step  = (step == 11'(LAST_STEP));
  assign scanning   = run && (pass != 2'(DRAIN_PASS));
  assign pass_start = prep || (scanning && last_step && (pass != 2'(BINS - 1)));
  assign start_bin  = prep ? 2'd0 : pass + 1'b1;
  assign result_now = run && (pass == 2'(DRAIN_PASS)) && (step == 11'(RESULT_STEP));
  assign handoff    = acq_valid && acq_ready;

  always_comb begin
    acq_valid_next = acq_valid;
    if (result_now) begin
      acq_valid_next = 1'b1;
    end else if (handoff) begin
      acq_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      prep         <= 1'b0;
      run          <= 1'b0;
      pass         <= '0;
      step         <= '0;
      acq_valid    <= 1'b0;
      job_bank     <= 1'b0;
      job_chan     <= '0;
      job_sat      <= '0;
      job_doppler  <= '0;
      job_delay    <= '0;
      job_start    <= '0;
      job_dumps    <= '0;
      job_bin_step <= '0;
    end else begin
      if (search_job.valid) begin
        busy         <= 1'b1;
        prep         <= 1'b1;
        job_bank     <= search_job.bank;
        job_chan     <= search_job.chan;
        job_sat      <= search_job.sat;
        job_doppler  <= search_job.doppler;
        job_delay    <= search_job.tau_c;
        job_start    <= search_job.start_index;
        job_dumps    <= search_job.dumps;
        job_bin_step <= cfg_bin_step;
      end

      if (prep) begin
        prep <= 1'b0;
        run  <= 1'b1;
        pass <= '0;
        step <= '0;
      end else if (run) begin
        if (last_step) begin
          pass <= pass + 1'b1;
          step <= '0;
        end else begin
          step <= step + 1'b1;
        end
      end

      if (result_now) begin
        run <= 1'b0;
      end

      acq_valid <= acq_valid_next;
      if (handoff) begin
        busy <= 1'b0;
      end
    end
  end

  assign search_busy = busy;
  assign search_bank = job_bank;

  // ==========================================================================
  // Preamble read
  // ==========================================================================
  logic       read_issue;
  logic       read_en;
  logic       read_bank;
  logic [7:0] read_addr;

  assign read_issue = scanning && (step[1:0] == 2'd2) && (step < 11'(PREAMBLE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en   <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      read_en   <= read_issue;
      read_bank <= job_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_addr <= step[9:2];
    end
  end

  assign bank_rd.en   = read_en;
  assign bank_rd.bank = read_bank;
  assign bank_rd.addr = read_addr;

  // ==========================================================================
  // Datapath clock
  // ==========================================================================
  // busy rises one cycle after the job, so the job fields are taken on clk
  // and the prep cycle gives the datapath its first edge.
  logic gclk;

  trk_clock_gate u_cg (
    .clk     (clk),
    .en      (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Bin frequency and carrier phase
  // ==========================================================================
  logic [FW-1:0] freq;
  logic [FW-1:0] freq_next;
  logic [FW-1:0] bin_offset;
  logic [1:0]    freq_bin;
  logic [FW-1:0] phase;
  logic          sample_take;
  logic [1:0]    best_bin;
  logic [2:0]    best_delay;

  assign freq_bin    = result_now ? best_bin : start_bin;
  assign sample_take = scanning && (step >= 11'(FIRST_TAKE)) && (step <= 11'(LAST_TAKE));

  // bin 0 is D - B, taken as D + ~B + 1
  always_comb begin
    case (freq_bin)
      2'd0:    bin_offset = ~FW'(job_bin_step);
      2'd2:    bin_offset = FW'(job_bin_step);
      default: bin_offset = '0;
    endcase
  end

  assign freq_next = job_doppler + bin_offset + FW'(freq_bin == 2'd0);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      freq  <= '0;
      phase <= '0;
    end else begin
      if (pass_start || result_now) begin
        freq <= freq_next;
      end

      if (pass_start) begin
        phase <= '0;
      end else if (sample_take) begin
        phase <= phase + freq;
      end
    end
  end

  // ==========================================================================
  // Wipe-off
  // ==========================================================================
  function automatic logic signed [3:0] carrier_cos(input logic [3:0] k);
    case (k)
      4'd0:    carrier_cos = 4'sd7;
      4'd1:    carrier_cos = 4'sd6;
      4'd2:    carrier_cos = 4'sd5;
      4'd3:    carrier_cos = 4'sd3;
      4'd4:    carrier_cos = 4'sd0;
      4'd5:    carrier_cos = -4'sd3;
      4'd6:    carrier_cos = -4'sd5;
      4'd7:    carrier_cos = -4'sd6;
      4'd8:    carrier_cos = -4'sd7;
      4'd9:    carrier_cos = -4'sd6;
      4'd10:   carrier_cos = -4'sd5;
      4'd11:   carrier_cos = -4'sd3;
      4'd12:   carrier_cos = 4'sd0;
      4'd13:   carrier_cos = 4'sd3;
      4'd14:   carrier_cos = 4'sd5;
      default: carrier_cos = 4'sd6;
    endcase
  endfunction

  // products of a 4-bit sample and a table value stay within 7 bits
  function automatic logic signed [6:0] product(input logic signed [3:0] sample,
                                                input logic signed [3:0] carrier);
    product = 7'(sample) * 7'(carrier);
  endfunction

  logic              take_valid;
  logic signed [3:0] take_i;
  logic signed [3:0] take_q;
  logic [3:0]        take_k;
  logic [1:0]        take_byte;
  logic [7:0]        take_sample;

  logic              prod_valid;
  logic signed [6:0] prod_ic;
  logic signed [6:0] prod_qs;
  logic signed [6:0] prod_qc;
  logic signed [6:0] prod_is;

  logic              wipe_valid;
  logic signed [7:0] wipe_i;
  logic signed [7:0] wipe_q;
  logic signed [7:0] wipe_i_neg;
  logic signed [7:0] wipe_q_neg;

  // sample n is taken at step n + 5, so its byte is (step - 1) mod 4
  assign take_byte   = step[1:0] - 2'd1;
  assign take_sample = bank_rd_data[8*take_byte +: 8];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      take_i     <= '0;
      take_q     <= '0;
      take_k     <= '0;
      prod_valid <= 1'b0;
      prod_ic    <= '0;
      prod_qs    <= '0;
      prod_qc    <= '0;
      prod_is    <= '0;
      wipe_valid <= 1'b0;
      wipe_i     <= '0;
      wipe_q     <= '0;
      wipe_i_neg <= '0;
      wipe_q_neg <= '0;
    end else begin
      take_valid <= sample_take;
      if (sample_take) begin
        take_i <= take_sample[7:4];
        take_q <= take_sample[3:0];
        take_k <= phase[FW-1:FW-4];
      end

      // SIN[k] is COS[k - 4]
      prod_valid <= take_valid;
      prod_ic    <= product(take_i, carrier_cos(take_k));
      prod_qs    <= product(take_q, carrier_cos(take_k - 4'd4));
      prod_qc    <= product(take_q, carrier_cos(take_k));
      prod_is    <= product(take_i, carrier_cos(take_k - 4'd4));

      wipe_valid <= prod_valid;
      wipe_i     <= 8'(prod_ic) + 8'(prod_qs);
      wipe_q     <= 8'(prod_qc) - 8'(prod_is);
      wipe_i_neg <= -8'(prod_ic) - 8'(prod_qs);
      wipe_q_neg <= 8'(prod_is) - 8'(prod_qc);
    end
  end

  // ==========================================================================
  // Code window
  // ==========================================================================
  // Chip sign of m = n - t_j for the eight delays, newest (j = 0) in bit 0.
  // code_pos is the m that enters next and starts at -T - 3.
  logic               code_shift;
  logic signed [17:0] code_pos;
  logic [9:0]         code_state;
  logic               code_inside;
  logic [DELAYS-1:0]  window_on;
  logic [DELAYS-1:0]  window_neg;

  assign code_shift  = scanning;
  assign code_inside = !code_pos[17] && (code_pos[16:10] == '0);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      code_pos   <= '0;
      code_state <= LFSR_SEED;
      window_on  <= '0;
      window_neg <= '0;
    end else begin
      if (pass_start) begin
        code_pos   <= ~{2'b00, job_delay} - 18'sd2;
        code_state <= LFSR_SEED;
      end else if (code_shift) begin
        code_pos   <= code_pos + 18'sd1;
        window_on  <= {window_on[DELAYS-2:0], code_inside};
        window_neg <= {window_neg[DELAYS-2:0], code_inside && code_state[0]};
        if (code_inside && code_pos[0]) begin
          code_state <= {code_state[0] ^ code_state[3], code_state[9:1]};
        end
      end
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================
  // The first eight steps of every pass shift the bank out towards the
  // power stage, delay 0 first, and fill it with zeros.
  logic signed [ACC_W-1:0] acc_i [DELAYS];
  logic signed [ACC_W-1:0] acc_q [DELAYS];
  logic                    unload;
  logic signed [ACC_W-1:0] term_i [DELAYS];
  logic signed [ACC_W-1:0] term_q [DELAYS];

  assign unload = run && (step < 11'(DELAYS));

  always_comb begin
    for (int delay = 0; delay < DELAYS; delay++) begin
      term_i[delay] = ACC_W'(window_neg[delay] ? wipe_i_neg : wipe_i);
      term_q[delay] = ACC_W'(window_neg[delay] ? wipe_q_neg : wipe_q);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int delay = 0; delay < DELAYS; delay++) begin
        acc_i[delay] <= '0;
        acc_q[delay] <= '0;
      end
    end else begin
      for (int delay = 0; delay < DELAYS; delay++) begin
        if (unload) begin
          acc_i[delay] <= (delay == DELAYS - 1) ? '0 : acc_i[(delay + 1) % DELAYS];
          acc_q[delay] <= (delay == DELAYS - 1) ? '0 : acc_q[(delay + 1) % DELAYS];
        end else if (wipe_valid && window_on[delay]) begin
          acc_i[delay] <= acc_i[delay] + term_i[delay];
          acc_q[delay] <= acc_q[delay] + term_q[delay];
        end
      end
    end
  end

  // ==========================================================================
  // Power and peak
  // ==========================================================================
  logic                abs_valid;
  logic [4:0]          abs_tag;
  logic [ACC_W-2:0]    abs_i;
  logic [ACC_W-2:0]    abs_q;

  logic                order_valid;
  logic [4:0]          order_tag;
  logic [ACC_W-2:0]    order_big;
  logic [ACC_W-2:0]    order_small;

  logic                power_valid;
  logic [4:0]          power_tag;
  logic [POWER_W-1:0]  power;

  logic [POWER_W-1:0]  best_power;
  logic signed [17:0]  tau;

  // hypothesis tag: bin index in the upper two bits, delay below
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid   <= 1'b0;
      abs_tag     <= '0;
      abs_i       <= '0;
      abs_q       <= '0;
      order_valid <= 1'b0;
      order_tag   <= '0;
      order_big   <= '0;
      order_small <= '0;
      power_valid <= 1'b0;
      power_tag   <= '0;
      power       <= '0;
    end else begin
      abs_valid <= unload && (pass != 2'd0);
      abs_tag   <= {pass - 2'd1, step[2:0]};
      abs_i     <= (ACC_W-1)'(acc_i[0][ACC_W-1] ? -acc_i[0] : acc_i[0]);
      abs_q     <= (ACC_W-1)'(acc_q[0][ACC_W-1] ? -acc_q[0] : acc_q[0]);

      order_valid <= abs_valid;
      order_tag   <= abs_tag;
      if (abs_i >= abs_q) begin
        order_big   <= abs_i;
        order_small <= abs_q;
      end else begin
        order_big   <= abs_q;
        order_small <= abs_i;
      end

      power_valid <= order_valid;
      power_tag   <= order_tag;
      power       <= POWER_W'(order_big) + POWER_W'(order_small >> 1);
    end
  end

  // strict compare, so the first hypothesis of the greatest power stays
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      best_power <= '0;
      best_bin   <= '0;
      best_delay <= '0;
    end else begin
      if (prep) begin
        best_power <= '0;
        best_bin   <= '0;
        best_delay <= '0;
      end else if (power_valid && (power > best_power)) begin
        best_power <= power;
        best_bin   <= power_tag[4:3];
        best_delay <= power_tag[2:0];
      end
    end
  end

  // best_delay - 4 is best_delay with its top bit inverted, as 3-bit signed
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tau <= '0;
    end else if (result_now) begin
      tau <= $signed({2'b00, job_delay}) + 18'($signed({!best_delay[2], best_delay[1:0]}));
    end
  end

  // ==========================================================================
  // Acquisition
  // ==========================================================================
  assign acq.valid       = acq_valid;
  assign acq.chan        = job_chan;
  assign acq.sat         = job_sat;
  assign acq.freq        = freq;
  assign acq.tau         = tau;
  assign acq.start_index = job_start;
  assign acq.dumps       = job_dumps;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(search_job.valid && busy))
        else $error("search: job while busy");
      assert (!(acq_valid && !acq_ready && !acq_valid_next))
        else $error("search: acquisition dropped before ready");
    end
  end

endmodule
