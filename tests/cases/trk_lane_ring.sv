// ----------------------------------------------------------------------------
// trk_lane_ring.sv : release 1.1 correlator lane, reference of the lane proof
// ----------------------------------------------------------------------------
// The lane of release 1.1 as it was, with its module renamed trk_lane_ring.

module trk_lane_ring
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
    dump_t                dump;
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
  // Rotation control and clock gate
  // ==========================================================================
  // The ring turns one step in each of the four cycles after the sample
  // register loads, which brings slot s to the head in cycle s of the turn.
  // The gate opens for a whole turn or not at all, and the ring therefore
  // always comes to rest with slot s in ring[s].
  slot_t       ring [SLOTS];
  logic        gate_en;
  logic [1:0]  step;
  logic        ring_busy;
  logic        load_valid;
  logic        ring_clk;

  always_comb begin
    ring_busy = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      ring_busy = ring_busy | ring[s].active | ring[s].armed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en <= 1'b0;
      step    <= '0;
    end else begin
      if (smp_bus.valid) begin
        gate_en <= ring_busy | load_valid;
      end else if (step == 2'd3) begin
        gate_en <= 1'b0;
      end

      if (gate_en) begin
        step <= step + 2'd1;
      end
    end
  end

  trk_clock_gate u_cg (
    .clk     (clk),
    .en      (gate_en),
    .scan_en (scan_en),
    .gclk    (ring_clk)
  );

  // ==========================================================================
  // NCO load register
  // ==========================================================================
  // A load waits here until its slot comes round to the head of the ring.
  logic          load_match;
  logic          load_apply;
  logic          load_acq;
  logic [1:0]    load_slot;
  logic [FW-1:0] load_freq;
  logic [FW-1:0] load_code_rate;
  logic [IW-1:0] load_start;
  logic [7:0]    load_dumps;

  assign load_match = nco_load.valid & (nco_load.chan[3:2] == LANE_ID);
  assign load_apply = load_valid & gate_en & (step == load_slot);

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
      load_acq       <= 1'b0;
      load_slot      <= '0;
      load_freq      <= '0;
      load_code_rate <= '0;
      load_start     <= '0;
      load_dumps     <= '0;
    end else if (load_match) begin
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

  assign head = ring[0];

  // start of an armed slot
  assign start = head.armed & (sample_index == head.pending_freq);
  assign run   = head.active | start;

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
      tail.dump.ie       = sum_next[0];
      tail.dump.qe       = sum_next[1];
      tail.dump.ip       = sum_next[2];
      tail.dump.qp       = sum_next[3];
      tail.dump.il       = sum_next[4];
      tail.dump.ql       = sum_next[5];
      tail.dump.stamp_lo = time_lo;
      tail.dump.last     = last;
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
  // Slot ring
  // ==========================================================================
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        ring[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS - 1; s++) begin
        ring[s] <= ring[s + 1];
      end
      ring[SLOTS - 1] <= tail;
    end
  end

  // ==========================================================================
  // Dump registers and requests
  // ==========================================================================
  logic       select;
  logic [1:0] select_position;
  logic [3:0] dump_full;

  assign select          = dump_sel_valid & (dump_sel_chan[3:2] == LANE_ID);
  assign select_position = dump_sel_chan[1:0] - step;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump <= '0;
    end else if (select) begin
      dump <= ring[select_position].dump;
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
        else $error("lane %0d: acquisition for slot %0d, which is in use", LANE, step);
      assert (!(load_apply & load_acq & (load_dumps == 8'd0)))
        else $error("lane %0d: acquisition with no dump interval", LANE);
      assert (!(load_apply & load_acq & ((start_lead == '0) | start_lead[IW-1])))
        else $error("lane %0d: acquisition of slot %0d after its start sample", LANE, step);
      assert (!(load_apply & ~load_acq & ~head.active))
        else $error("lane %0d: tracking load for idle slot %0d", LANE, step);
      assert (!(load_apply & ~load_acq & head.pending))
        else $error("lane %0d: tracking load for slot %0d while one is pending", LANE, step);
      assert (!(load_apply & ~load_acq & boundary))
        else $error("lane %0d: tracking load for slot %0d at its dump boundary", LANE, step);
      assert (!(gate_en & boundary & dump_full[step] & ~(select & (dump_sel_chan[1:0] == step))))
        else $error("lane %0d: dump of slot %0d found its register full", LANE, step);
    end
  end

endmodule
