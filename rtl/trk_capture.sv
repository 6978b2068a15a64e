// ----------------------------------------------------------------------------
// trk_capture.sv : burst queue, sample input and preamble buffer
// ----------------------------------------------------------------------------

module trk_capture
  import trk_pkg::*;
#(
  parameter int CHANNELS = 12
) (
  input  logic          clk,
  // verilator lint_off SYNCASYNCNET
  input  logic          rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic          scan_en,

  // sample bus
  input  logic [3:0]    smp_i,
  input  logic [3:0]    smp_q,
  input  logic          smp_valid,
  input  logic [TW-1:0] time_now,
  output smp_t          smp_bus,

  // configuration and burst queue
  input  logic          cfg_enable,
  input  logic [15:0]   cfg_window,
  input  logic          push_valid,
  input  logic [3:0]    push_chan,
  input  logic [5:0]    push_sat,
  input  logic [7:0]    push_dumps,
  output logic          push_done,
  output logic          push_err,
  output logic [63:0]   sat_busy,
  output logic [3:0]    queue_level,
  output logic          missed_pulse,

  // prediction read through the loop update unit
  output logic          pred_rd_valid,
  output logic [5:0]    pred_rd_sat,
  input  logic          pred_rd_done,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]  pred_rd_data,
  // verilator lint_on UNUSEDSIGNAL

  // end of a tracked burst
  input  logic          burst_end_valid,
  input  logic [3:0]    burst_end_chan,
  input  logic [5:0]    burst_end_sat,

  // search
  output search_job_t   search_job,
  input  logic          search_busy,
  input  logic          search_bank,
  input  bank_rd_t      bank_rd,
  output logic [31:0]   bank_rd_data,

  // missed bursts
  output miss_t         miss,
  input  logic          miss_ready
);

  typedef struct packed {
    logic [3:0] chan;
    logic [5:0] sat;
    logic [7:0] dumps;
  } burst_t;


  // ==========================================================================
  // Sample input
  // ==========================================================================
  logic       edge_valid;
  logic [3:0] edge_i;
  logic [3:0] edge_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_i     <= '0;
      edge_q     <= '0;
    end else begin
      edge_valid <= smp_valid;
      edge_i     <= smp_i;
      edge_q     <= smp_q;
    end
  end

  // The index resets to all ones, so the first sample after reset carries 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_bus.valid <= 1'b0;
      smp_bus.i     <= '0;
      smp_bus.q     <= '0;
      smp_bus.index <= '1;
    end else begin
      smp_bus.valid <= edge_valid;
      if (edge_valid) begin
        smp_bus.i     <= edge_i;
        smp_bus.q     <= edge_q;
        smp_bus.index <= smp_bus.index + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Burst queue
  // ==========================================================================
  burst_t        queue_entry [QUEUE_DEPTH];
  logic [2:0]    queue_head;
  logic [2:0]    queue_tail;
  logic          queue_full;
  logic          push_accept;
  logic          pop;

  logic          start_now;
  logic          miss_taken;

  assign queue_full  = (queue_level == 4'(QUEUE_DEPTH));
  assign push_accept = push_valid && !queue_full && !sat_busy[push_sat];
  assign miss_taken  = miss.valid && miss_ready;
  assign pop         = start_now || miss_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_entry[entry] <= '0;
      end
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_level <= '0;
    end else begin
      if (push_accept) begin
        queue_entry[queue_tail] <= '{chan: push_chan, sat: push_sat, dumps: push_dumps};
        queue_tail              <= queue_tail + 1'b1;
      end

      if (pop) begin
        queue_head <= queue_head + 1'b1;
      end

      if (push_accept && !pop) begin
        queue_level <= queue_level + 1'b1;
      end else if (pop && !push_accept) begin
        queue_level <= queue_level - 1'b1;
      end
    end
  end

  // push answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_done <= 1'b0;
      push_err  <= 1'b0;
    end else begin
      push_done <= push_valid;
      push_err  <= push_valid && !push_accept;
    end
  end

  // ==========================================================================
  // Queue head and its prediction
  // ==========================================================================
  logic          head_loaded;
  burst_t        head;
  logic [TW-1:0] head_epoch;
  logic [FW-1:0] head_doppler;
  logic [15:0]   head_delay;
  logic          read_start;

  assign read_start  = !head_loaded && !pred_rd_valid && (queue_level != '0);
  assign pred_rd_sat = head.sat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_rd_valid <= 1'b0;
      head_loaded   <= 1'b0;
      head          <= '0;
      head_epoch    <= '0;
      head_doppler  <= '0;
      head_delay    <= '0;
    end else begin
      if (read_start) begin
        pred_rd_valid <= 1'b1;
        head          <= queue_entry[queue_head];
      end

      if (pred_rd_valid && pred_rd_done) begin
        pred_rd_valid <= 1'b0;
        head_loaded   <= 1'b1;
        head_epoch    <= pred_rd_data[PR_EPOCH_LO +: TW];
        head_doppler  <= pred_rd_data[PR_DOPPLER_LO +: FW];
        head_delay    <= pred_rd_data[PR_DELAY_LO +: 16];
      end

      if (pop) begin
        head_loaded <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Start judgement
  // ==========================================================================
  // The 48-bit difference is split over two cycles and the outcome is taken
  // in the third. Samples are at least four cycles apart, so every judgement
  // ends before the next sample arrives.
  logic [TW-1:0] judge_time;
  logic          judge_armed;
  logic [2:0]    judge_stage;
  logic [23:0]   diff_low;
  logic          diff_borrow;
  logic [23:0]   diff_high;
  logic          diff_negative;
  logic          diff_high_zero;
  logic          diff_low_inside;

  logic          judge_now;
  logic          in_window;
  logic          window_passed;
  logic          capture_busy;
  logic          channel_busy;
  logic          busy_seen;
  logic          miss_now;
  logic [1:0]    miss_reason;

  logic [CHANNELS-1:0] chan_busy;
  logic                writing;
  logic                write_bank;
  logic                busy_at_sample;

  // The judgement comes three cycles after its sample, by which time the
  // preamble's last sample has already cleared the writing flag, so the busy
  // state is taken with the sample itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_at_sample <= 1'b0;
    end else if (smp_bus.valid) begin
      busy_at_sample <= writing || (search_busy && (search_bank == write_bank));
    end
  end

  assign diff_high = judge_time[TW-1:24] - head_epoch[TW-1:24] - 24'(diff_borrow);

  // the stamp of a missed burst stays in judge_time until the miss is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_time      <= '0;
      judge_armed     <= 1'b0;
      judge_stage     <= '0;
      diff_low        <= '0;
      diff_borrow     <= 1'b0;
      diff_negative   <= 1'b0;
      diff_high_zero  <= 1'b0;
      diff_low_inside <= 1'b0;
    end else begin
      judge_stage <= {judge_stage[1:0], smp_bus.valid};

      if (smp_bus.valid) begin
        judge_armed <= head_loaded && !miss.valid;
      end

      if (smp_bus.valid && !miss.valid) begin
        judge_time <= time_now;
      end

      if (judge_stage[0]) begin
        {diff_borrow, diff_low} <= {1'b0, judge_time[23:0]} - {1'b0, head_epoch[23:0]};
      end

      if (judge_stage[1]) begin
        diff_negative   <= diff_high[23];
        diff_high_zero  <= (diff_high == '0);
        diff_low_inside <= (diff_low[23:16] == '0) && (diff_low[15:0] < cfg_window);
      end
    end
  end

  assign judge_now     = judge_stage[2] && judge_armed && cfg_enable;
  assign in_window     = !diff_negative && diff_high_zero && diff_low_inside;
  assign window_passed = !diff_negative && !in_window;
  assign capture_busy  = busy_at_sample;
  assign channel_busy  = chan_busy[head.chan];

  assign start_now = judge_now && in_window && !capture_busy && !channel_busy;
  assign miss_now  = judge_now && (window_passed || (in_window && !capture_busy && channel_busy));

  always_comb begin
    if (in_window) begin
      miss_reason = MISS_CHANNEL;
    end else if (busy_seen) begin
      miss_reason = MISS_BUSY;
    end else begin
      miss_reason = MISS_LATE;
    end
  end

  // ==========================================================================
  // Missed bursts
  // ==========================================================================
  logic       miss_valid;
  logic [1:0] miss_reason_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_seen        <= 1'b0;
      miss_valid       <= 1'b0;
      miss_reason_held <= '0;
      missed_pulse     <= 1'b0;
    end else begin
      if (read_start) begin
        busy_seen <= 1'b0;
      end else if (judge_now && in_window && capture_busy) begin
        busy_seen <= 1'b1;
      end

      if (miss_now) begin
        miss_valid       <= 1'b1;
        miss_reason_held <= miss_reason;
      end else if (miss_taken) begin
        miss_valid <= 1'b0;
      end

      missed_pulse <= miss_taken;
    end
  end

  assign miss.valid  = miss_valid;
  assign miss.chan   = head.chan;
  assign miss.sat    = head.sat;
  assign miss.reason = miss_reason_held;
  assign miss.stamp  = judge_time;

  // ==========================================================================
  // Channel and satellite busy
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_busy <= '0;
      sat_busy  <= '0;
    end else begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        if (start_now && (head.chan == 4'(chan))) begin
          chan_busy[chan] <= 1'b1;
        end else if (burst_end_valid && (burst_end_chan == 4'(chan))) begin
          chan_busy[chan] <= 1'b0;
        end
      end

      for (int sat = 0; sat < SATS; sat++) begin
        if (push_accept && (push_sat == 6'(sat))) begin
          sat_busy[sat] <= 1'b1;
        end else if ((miss_taken && (head.sat == 6'(sat))) ||
                     (burst_end_valid && (burst_end_sat == 6'(sat)))) begin
          sat_busy[sat] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Preamble write
  // ==========================================================================
  logic [9:0]  fill;
  logic        word_done;
  logic        preamble_done;
  logic [1:0]  write_men;
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  assign word_done     = writing && smp_bus.valid && (fill[1:0] == 2'd3);
  assign preamble_done = word_done && (fill[9:2] == 8'hff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing    <= 1'b0;
      write_bank <= 1'b0;
      fill       <= '0;
    end else begin
      if (start_now) begin
        writing <= 1'b1;
        fill    <= 10'd1;
      end else if (writing && smp_bus.valid) begin
        fill <= fill + 1'b1;
      end

      if (preamble_done) begin
        writing    <= 1'b0;
        write_bank <= !write_bank;
      end
    end
  end

  // smp_bus still holds the judged sample when the start is decided
  always_ff @(posedge clk) begin
    if (start_now) begin
      write_data[7:0] <= {smp_bus.i, smp_bus.q};
    end else if (writing && smp_bus.valid) begin
      case (fill[1:0])
        2'd0:    write_data[7:0]   <= {smp_bus.i, smp_bus.q};
        2'd1:    write_data[15:8]  <= {smp_bus.i, smp_bus.q};
        2'd2:    write_data[23:16] <= {smp_bus.i, smp_bus.q};
        default: write_data[31:24] <= {smp_bus.i, smp_bus.q};
      endcase
    end

    if (word_done) begin
      write_addr <= fill[9:2];
    end
  end

  // memory enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_men <= '0;
    end else begin
      write_men[0] <= word_done && !write_bank;
      write_men[1] <= word_done && write_bank;
    end
  end

  // ==========================================================================
  // Search job
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_job <= '0;
    end else begin
      search_job.valid <= preamble_done;

      if (start_now) begin
        search_job.bank        <= write_bank;
        search_job.chan        <= head.chan;
        search_job.sat         <= head.sat;
        search_job.doppler     <= head_doppler;
        search_job.tau_c       <= head_delay;
        search_job.start_index <= smp_bus.index;
        search_job.dumps       <= head.dumps;
      end
    end
  end

  // ==========================================================================
  // Preamble buffer
  // ==========================================================================
  logic [1:0]  read_men;
  logic [31:0] read_dout    [2];
  logic [31:0] read_capture [2];
  logic [1:0]  read_bank_delay;

  assign read_men[0] = bank_rd.en && !bank_rd.bank;
  assign read_men[1] = bank_rd.en && bank_rd.bank;

  for (genvar bank = 0; bank < 2; bank++) begin : u_bank
    trk_sram_dp256x32 u_sram (
      .scan_en (scan_en),
      .a_clk   (clk),
      .a_men   (write_men[bank]),
      .a_addr  (write_addr),
      .a_din   (write_data),
      .b_clk   (clk),
      .b_men   (read_men[bank]),
      .b_addr  (bank_rd.addr),
      .b_dout  (read_dout[bank])
    );
  end

  // read data goes straight into flops beside each macro
  always_ff @(posedge clk) begin
    read_capture[0] <= read_dout[0];
    read_capture[1] <= read_dout[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_delay <= '0;
    end else begin
      read_bank_delay <= {read_bank_delay[0], bank_rd.bank};
    end
  end

  assign bank_rd_data = read_bank_delay[1] ? read_capture[1] : read_capture[0];

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(edge_valid && (smp_bus.valid || judge_stage[0] || judge_stage[1])))
        else $error("capture: samples closer than four cycles");
      assert (!(search_job.valid && search_busy))
        else $error("capture: preamble complete while the search is busy");
      assert (!(pred_rd_done && !pred_rd_valid))
        else $error("capture: prediction read done without a request");
      assert (!(burst_end_valid && !chan_busy[burst_end_chan]))
        else $error("capture: burst end on a free channel");
      assert (!(burst_end_valid && !sat_busy[burst_end_sat]))
        else $error("capture: burst end on a free satellite");
    end
  end

endmodule
