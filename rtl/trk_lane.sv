// ----------------------------------------------------------------------------
// trk_lane.sv : correlator lane, four channel slots
// ----------------------------------------------------------------------------

module trk_lane
  import trk_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  smp_t        smp_bus,
  input  logic [15:0] time_lo,
  input  nco_load_t   nco_load,
  output logic [3:0]  dump_req,
  input  logic        dump_sel_valid,
  input  logic [3:0]  dump_sel_chan,
  output dump_t       dump
);

  // ==========================================================================
  // Slot state
  // ==========================================================================
  // An armed slot keeps the start index of its acquisition in pending_freq
  // and waits with both NCOs at zero.
  typedef struct packed {
    logic                 active;
    logic                 armed;
    logic [FW-1:0]        phase;
    logic [FW-1:0]        freq;
    logic [FW-1:0]        code_phase;
    logic [FW-1:0]        code_rate;
    logic [9:0]           code;
    logic                 chip_prev;
    logic [5:0][AW-1:0]   sum;
    logic [7:0]           count;
    logic [7:0]           dumps_left;
    logic                 pending;
    logic [FW-1:0]        pending_freq;
    logic [FW-1:0]        pending_code_rate;
  } slot_t;

  localparam logic [1:0] LANE_ID = 2'(LANE);

  // ==========================================================================
  // Sample input register
  // ==========================================================================
  logic signed [3:0] sample_i;
  logic signed [3:0] sample_q;
  logic [IW-1:0]     sample_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i     <= '0;
      sample_q     <= '0;
      sample_index <= '0;
    end else if (smp_bus.valid) begin
      sample_i     <= smp_bus.i;
      sample_q     <= smp_bus.q;
      sample_index <= smp_bus.index;
    end
  end

  // ==========================================================================
  // Turn control
  // ==========================================================================
  // A turn serves slot s in cycle s of the four cycles after the sample
  // register loads. The gate opens for a whole turn or not at all, so with
  // samples at least four cycles apart step is 0 whenever the lane is at rest.
  slot_t       bank [SLOTS];
  logic        gate_en;
  logic [1:0]  step;
  logic        lane_busy;
  logic        load_valid;

  always_comb begin
    lane_busy = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      lane_busy = lane_busy | bank[s].active | bank[s].armed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en <= 1'b0;
      step    <= '0;
    end else begin
      if (smp_bus.valid) begin
        gate_en <= lane_busy | load_valid;
      end else if (step == 2'd3) begin
        gate_en <= 1'b0;
      end

      if (gate_en) begin
        step <= step + 2'd1;
      end
    end
  end

  // ==========================================================================
  // NCO load register
  // ==========================================================================
  // A load waits here until its slot takes it, in the slot's cycle of a turn
  // or at rest, where it waits for no sample. At rest the head register
  // fetches the slot (slot 0 it holds already), the bank takes the load with
  // the NCOs stopped, and the head then reloads slot 0.
  logic          load_match;
  logic          load_apply;
  logic          load_fetch;
  logic          load_fetched;
  logic          rest_apply;
  logic          head_restore;
  logic          load_acq;
  logic [1:0]    load_slot;
  logic [FW-1:0] load_freq;
  logic [FW-1:0] load_code_rate;
  logic [IW-1:0] load_start;
  logic [7:0]    load_dumps;

  assign load_match = nco_load.valid & (nco_load.chan[3:2] == LANE_ID);

  // A fetch or a move into slot 0 in a cycle with a sample would leave the
  // head wrong for the turn that follows, so that turn takes the load. Slot 0
  // also waits while the head still holds its state from before a move.
  assign load_fetch = load_valid & ~gate_en & ~smp_bus.valid & ~load_fetched & (load_slot != 2'd0);
  assign rest_apply = load_valid & ~gate_en & (load_fetched
      | (~smp_bus.valid & ~head_restore & (load_slot == 2'd0)));
  assign load_apply = (load_valid & gate_en & (step == load_slot)) | rest_apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else if (load_match) begin
      load_valid <= 1'b1;
    end else if (load_apply) begin
      load_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_fetched <= 1'b0;
      head_restore <= 1'b0;
    end else begin
      load_fetched <= load_fetch & ~load_match;
      head_restore <= rest_apply & (load_slot == 2'd0);
    end
  end

  // The load fields are written a few times in each dump interval, so they
  // sit behind a gate of their own.
  logic load_clk;

  trk_clock_gate u_load_cg (
    .clk     (clk),
    .en      (load_match),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_acq       <= 1'b0;
      load_slot      <= '0;
      load_freq      <= '0;
      load_code_rate <= '0;
      load_start     <= '0;
      load_dumps     <= '0;
    end else begin
      load_acq       <= nco_load.acq;
      load_slot      <= nco_load.chan[1:0];
      load_freq      <= nco_load.freq;
      load_code_rate <= nco_load.code_rate;
      load_start     <= nco_load.start_index;
      load_dumps     <= nco_load.dumps;
    end
  end

  // ==========================================================================
  // Slot datapath
  // ==========================================================================
  slot_t             head;
  slot_t             tail;
  logic              start;
  logic              run;
  logic              boundary;
  logic              last;
  logic [3:0]        carrier;
  logic signed [7:0] wiped_i;
  logic signed [7:0] wiped_q;
  logic [2:0]        chips;
  logic [FW-1:0]     phase_next;
  logic              code_carry;
  logic [FW-1:0]     code_phase_next;
  logic [5:0][AW-1:0] sum_next;

  // start of an armed slot, NCOs stopped outside a turn
  assign start = gate_en & head.armed & (sample_index == head.pending_freq);
  assign run   = (gate_en & head.active) | start;

  // wipe-off
  assign carrier = head.phase[FW-1:FW-4];

  trk_lane_wipe u_wipe (
    .sample_i (sample_i),
    .sample_q (sample_q),
    .carrier  (carrier),
    .wiped_i  (wiped_i),
    .wiped_q  (wiped_q)
  );

  // early, prompt and late chips
  assign chips[0] = head.code_phase[FW-1] ? head.code[1] : head.code[0];
  assign chips[1] = head.code[0];
  assign chips[2] = head.code_phase[FW-1] ? head.code[0] : head.chip_prev;

  // accumulate
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic [AW-1:0] term;
      logic          negate;
      term     = (k % 2 == 0) ? AW'(wiped_i) : AW'(wiped_q);
      term     = run ? term : '0;
      negate   = run & chips[k / 2];
      sum_next[k] = head.sum[k] + (term ^ {AW{negate}}) + AW'(negate);
    end
  end

  // carrier and code NCOs
  assign phase_next = head.phase + head.freq;

  assign {code_carry, code_phase_next} = {1'b0, head.code_phase} + {1'b0, head.code_rate};

  // dump boundary
  assign boundary = run & (head.count == 8'd255);
  assign last     = head.dumps_left == 8'd1;

  always_comb begin
    tail = head;

    tail.sum   = sum_next;
    tail.count = head.count + 8'(run);

    if (run) begin
      tail.phase      = phase_next;
      tail.code_phase = code_phase_next;
    end

    if (run & code_carry) begin
      tail.chip_prev = head.code[0];
      tail.code      = {head.code[0] ^ head.code[3], head.code[9:1]};
    end

    if (start) begin
      tail.armed  = 1'b0;
      tail.active = 1'b1;
    end

    // dump and pending load
    if (boundary) begin
      tail.sum           = '0;
      tail.dumps_left    = head.dumps_left - 8'd1;
      tail.active        = ~last;
      tail.pending       = 1'b0;
      if (head.pending) begin
        tail.freq      = head.pending_freq;
        tail.code_rate = head.pending_code_rate;
      end
    end

    // NCO loads
    if (load_apply & load_acq) begin
      tail.armed        = 1'b1;
      tail.phase        = '0;
      tail.freq         = load_freq;
      tail.code_rate    = load_code_rate;
      tail.pending_freq = load_start;
      tail.code_phase   = '0;
      tail.code         = LFSR_SEED;
      tail.chip_prev    = 1'b0;
      tail.dumps_left   = load_dumps;
    end

    if (load_apply & ~load_acq) begin
      tail.pending           = 1'b1;
      tail.pending_freq      = load_freq;
      tail.pending_code_rate = load_code_rate;
    end
  end

  // ==========================================================================
  // Slot banks and head register
  // ==========================================================================
  // Each slot's state stays in its own bank, which loads in its own cycle of
  // a turn, or at rest to take a load. The head register is loaded one cycle
  // ahead with the slot served next, so the datapath starts from a register
  // as before. In a turn it holds the slot of the current step, and at rest
  // slot 0, except while a load is moved.
  logic [SLOTS-1:0] slot_en;
  logic [SLOTS-1:0] slot_clk;
  logic [SLOTS-1:0] dump_en;
  logic [SLOTS-1:0] dump_clk;
  dump_t            slot_dump [SLOTS];
  dump_t            dump_next;
  logic             head_en;
  logic [1:0]       head_slot;
  logic             head_clk;

  assign dump_next.ie       = sum_next[0];
  assign dump_next.qe       = sum_next[1];
  assign dump_next.ip       = sum_next[2];
  assign dump_next.qp       = sum_next[3];
  assign dump_next.il       = sum_next[4];
  assign dump_next.ql       = sum_next[5];
  assign dump_next.stamp_lo = time_lo;
  assign dump_next.last     = last;

  assign head_en   = gate_en | load_fetch | load_fetched | head_restore;
  assign head_slot = load_fetch ? load_slot : 2'd0;

  trk_clock_gate u_cg (
    .clk     (clk),
    .en      (head_en),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (gate_en) begin
      head <= bank[step + 2'd1];
    end else begin
      head <= bank[head_slot];
    end
  end

  // An idle slot with no load waiting for it would only load its own state.
  for (genvar s = 0; s < SLOTS; s++) begin : u_slot
    assign slot_en[s] = (gate_en & (step == 2'(s)) & (head.active | head.armed | (load_valid & (load_slot == 2'(s)))))
        | (rest_apply & (load_slot == 2'(s)));
    assign dump_en[s] = gate_en & (step == 2'(s)) & boundary;

    trk_clock_gate u_cg (
      .clk     (clk),
      .en      (slot_en[s]),
      .scan_en (scan_en),
      .gclk    (slot_clk[s])
    );

    trk_clock_gate u_dump_cg (
      .clk     (clk),
      .en      (dump_en[s]),
      .scan_en (scan_en),
      .gclk    (dump_clk[s])
    );

    always_ff @(posedge slot_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        bank[s] <= '0;
      end else begin
        bank[s] <= tail;
      end
    end

    always_ff @(posedge dump_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        slot_dump[s] <= '0;
      end else begin
        slot_dump[s] <= dump_next;
      end
    end
  end

  // ==========================================================================
  // Dump registers and requests
  // ==========================================================================
  logic       select;
  logic [3:0] dump_full;

  assign select = dump_sel_valid & (dump_sel_chan[3:2] == LANE_ID);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_full <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (gate_en & boundary & (step == 2'(s))) begin
          dump_full[s] <= 1'b1;
        end else if (select & (dump_sel_chan[1:0] == 2'(s))) begin
          dump_full[s] <= 1'b0;
        end
      end
    end
  end

  logic dump_out_clk;

  trk_clock_gate u_dump_out_cg (
    .clk     (clk),
    .en      (select),
    .scan_en (scan_en),
    .gclk    (dump_out_clk)
  );

  always_ff @(posedge dump_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump <= '0;
    end else begin
      dump <= slot_dump[dump_sel_chan[1:0]];
    end
  end

  assign dump_req = dump_full;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  logic [IW-1:0] start_lead;

  assign start_lead = load_start - sample_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(smp_bus.valid & gate_en & (step != 2'd3)))
        else $error("lane %0d: samples less than four cycles apart", LANE);
      assert (!(load_match & load_valid & ~load_apply))
        else $error("lane %0d: NCO load arrived while another was waiting", LANE);
      assert (!(load_apply & load_acq & (head.active | head.armed)))
        else $error("lane %0d: acquisition for slot %0d, which is in use", LANE, load_slot);
      assert (!(load_apply & load_acq & (load_dumps == 8'd0)))
        else $error("lane %0d: acquisition with no dump interval", LANE);
      assert (!(load_apply & load_acq & ((start_lead == '0) | start_lead[IW-1])))
        else $error("lane %0d: acquisition of slot %0d after its start sample", LANE, load_slot);
      assert (!(load_apply & ~load_acq & ~head.active))
        else $error("lane %0d: tracking load for idle slot %0d", LANE, load_slot);
      assert (!(load_apply & ~load_acq & head.pending))
        else $error("lane %0d: tracking load for slot %0d while one is pending", LANE, load_slot);
      assert (!(load_apply & ~load_acq & boundary))
        else $error("lane %0d: tracking load for slot %0d at its dump boundary", LANE, load_slot);
      assert (!(gate_en & boundary & dump_full[step] & ~(select & (dump_sel_chan[1:0] == step))))
        else $error("lane %0d: dump of slot %0d found its register full", LANE, step);
      assert (head_restore | (head == bank[load_fetched ? load_slot : step]))
        else $error("lane %0d: head register differs from its slot", LANE);
      assert (!(gate_en & ~slot_en[step] & (tail != head)))
        else $error("lane %0d: slot %0d changed while its gate stayed closed", LANE, step);
      assert (((slot_en & (slot_en - 4'd1)) == '0) & ((dump_en & (dump_en - 4'd1)) == '0))
        else $error("lane %0d: two slot or dump gates open at once", LANE);
    end
  end

endmodule
