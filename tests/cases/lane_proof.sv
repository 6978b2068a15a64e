// ----------------------------------------------------------------------------
// lane_proof.sv : banked lane against the release 1.1 ring lane
// ----------------------------------------------------------------------------

module lane_proof
  import trk_pkg::*;
#(
  parameter string PART = "ring"
) (
  input  logic        clk,
  input  logic        rst_n,
  input  smp_t        smp_bus,
  input  logic [15:0] time_lo,
  input  nco_load_t   nco_load,
  input  logic        dump_sel_valid,
  input  logic [3:0]  dump_sel_chan,
  input  smp_t        alone_smp_bus,
  input  nco_load_t   alone_nco_load
);

  // ==========================================================================
  // Reset
  // ==========================================================================
  // Reset is held over the first two rising clock edges, so every gate latch
  // has been open in a low clock phase, and holds no power-up value, when the
  // lanes leave reset.
  logic [1:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges < 2'd2) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // Scan enable is tied low, so the proof covers functional mode only.
  logic [3:0] ring_dump_req;
  logic [3:0] bank_dump_req;
  dump_t      ring_dump;
  dump_t      bank_dump;

  trk_lane_ring #(
    .LANE (0)
  ) u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .smp_bus        (smp_bus),
    .time_lo        (time_lo),
    .nco_load       (nco_load),
    .dump_req       (ring_dump_req),
    .dump_sel_valid (dump_sel_valid),
    .dump_sel_chan  (dump_sel_chan),
    .dump           (ring_dump)
  );

  trk_lane #(
    .LANE (0)
  ) u_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .smp_bus        (smp_bus),
    .time_lo        (time_lo),
    .nco_load       (nco_load),
    .dump_req       (bank_dump_req),
    .dump_sel_valid (dump_sel_valid),
    .dump_sel_chan  (dump_sel_chan),
    .dump           (bank_dump)
  );

  // ==========================================================================
  // Input rules
  // ==========================================================================
  // Samples come at most one in four cycles while a turn runs, and loads
  // keep to the rules that the lanes check. The reference drops a load that
  // arrives while another waits, so such loads are left to the lone lane
  // below. Each rule is checked where the reference lane would apply the
  // load, and those for the slot state also where the banked lane moves it.
  logic [IW-1:0] ring_lead;

  assign ring_lead = u_ring.load_start - u_ring.sample_index;

  always_comb begin
    assume (!(smp_bus.valid & u_ring.gate_en & (u_ring.step != 2'd3)));
    assume (!(u_ring.load_match & u_ring.load_valid & ~u_ring.load_apply));
    assume (!(u_ring.load_apply & u_ring.load_acq & (u_ring.head.active | u_ring.head.armed)));
    assume (!(u_ring.load_apply & u_ring.load_acq & ((ring_lead == '0) | ring_lead[IW-1])));
    assume (!(u_ring.load_apply & ~u_ring.load_acq & (~u_ring.head.active | u_ring.head.armed)));
    assume (!(u_ring.load_apply & ~u_ring.load_acq & u_ring.boundary));
    assume (!(u_bank.load_apply & u_bank.load_acq & (u_bank.head.active | u_bank.head.armed)));
    assume (!(u_bank.load_apply & ~u_bank.load_acq & (~u_bank.head.active | u_bank.head.armed)));
  end

  // ==========================================================================
  // Moved load
  // ==========================================================================
  // Between turns the banked lane moves a waiting load into its slot, where
  // the reference still holds it until the turn reaches that slot. The
  // slot's bank then holds the reference slot with the load applied.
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

  function automatic slot_t with_load(input slot_t slot);
    slot_t loaded;
    loaded = slot;
    if (u_bank.load_acq) begin
      loaded.armed        = 1'b1;
      loaded.phase        = '0;
      loaded.freq         = u_bank.load_freq;
      loaded.code_rate    = u_bank.load_code_rate;
      loaded.pending_freq = u_bank.load_start;
      loaded.code_phase   = '0;
      loaded.code         = LFSR_SEED;
      loaded.chip_prev    = 1'b0;
      loaded.dumps_left   = u_bank.load_dumps;
    end else begin
      loaded.pending           = 1'b1;
      loaded.pending_freq      = u_bank.load_freq;
      loaded.pending_code_rate = u_bank.load_code_rate;
    end
    return loaded;
  endfunction

  logic moved;

  assign moved = u_ring.load_valid & ~u_bank.load_valid;

  // ==========================================================================
  // Ring relation
  // ==========================================================================
  // Ring position j holds the slot that the turn serves j cycles after the
  // current step, and the banked lane keeps that slot in bank and slot_dump
  // under its own number, with a moved load applied. The relation is written
  // out for each step value, which the solver handles far better than an
  // index that depends on step.
  localparam int RING_TERMS = SLOTS * SLOTS;

  logic [RING_TERMS-1:0] ring_match;

  for (genvar k = 0; k < SLOTS; k++) begin : u_step
    for (genvar j = 0; j < SLOTS; j++) begin : u_position
      localparam int SLOT = (k + j) % SLOTS;

      slot_t ring_slot;
      slot_t expected;

      assign ring_slot = slot_t'(u_ring.ring[j] >> $bits(dump_t));
      assign expected  = (moved & (u_bank.load_slot == 2'(SLOT))) ? with_load(ring_slot) : ring_slot;

      assign ring_match[k * SLOTS + j] = (u_bank.step != 2'(k))
          | ((expected == u_bank.bank[SLOT]) & (u_ring.ring[j].dump == u_bank.slot_dump[SLOT]));
    end
  end

  // ==========================================================================
  // Register relation
  // ==========================================================================
  // In a turn the head register holds the bank of the current step, and at
  // rest that of slot 0, or of the slot whose load is being moved. Only the
  // banked lane moves a load at rest, so it never waits longer there. Every
  // other register is the same in both lanes.
  localparam int REGISTER_TERMS = SLOTS + 22;

  logic [REGISTER_TERMS-1:0] register_match;

  for (genvar k = 0; k < SLOTS; k++) begin : u_head
    assign register_match[k] = ~u_bank.gate_en | (u_bank.step != 2'(k)) | (u_bank.head == u_bank.bank[k]);
  end

  assign register_match[SLOTS + 0]  = u_bank.sample_i == u_ring.sample_i;
  assign register_match[SLOTS + 1]  = u_bank.sample_q == u_ring.sample_q;
  assign register_match[SLOTS + 2]  = u_bank.sample_index == u_ring.sample_index;
  assign register_match[SLOTS + 3]  = u_bank.gate_en == u_ring.gate_en;
  assign register_match[SLOTS + 4]  = u_bank.step == u_ring.step;
  assign register_match[SLOTS + 5]  = ~u_bank.load_valid | u_ring.load_valid;
  assign register_match[SLOTS + 6]  = u_bank.load_acq == u_ring.load_acq;
  assign register_match[SLOTS + 7]  = u_bank.load_slot == u_ring.load_slot;
  assign register_match[SLOTS + 8]  = u_bank.load_freq == u_ring.load_freq;
  assign register_match[SLOTS + 9]  = u_bank.load_code_rate == u_ring.load_code_rate;
  assign register_match[SLOTS + 10] = u_bank.load_start == u_ring.load_start;
  assign register_match[SLOTS + 11] = u_bank.load_dumps == u_ring.load_dumps;
  assign register_match[SLOTS + 12] = u_bank.dump_full == u_ring.dump_full;
  assign register_match[SLOTS + 13] = u_bank.dump == u_ring.dump;
  assign register_match[SLOTS + 14] = bank_dump_req == ring_dump_req;
  assign register_match[SLOTS + 15] = bank_dump == ring_dump;
  assign register_match[SLOTS + 16] = u_bank.gate_en | (u_bank.step == '0);
  assign register_match[SLOTS + 17] = u_bank.gate_en | u_bank.load_fetched | u_bank.head_restore
      | (u_bank.head == u_bank.bank[0]);
  assign register_match[SLOTS + 18] = ~u_bank.load_fetched
      | (~u_bank.gate_en & u_bank.load_valid & (u_bank.load_slot != '0)
         & (u_bank.head == u_bank.bank[u_bank.load_slot]));
  assign register_match[SLOTS + 19] = ~u_bank.head_restore | (~u_bank.gate_en & ~u_bank.load_fetched);
  assign register_match[SLOTS + 20] = ~moved | ~u_bank.load_fetched;
  assign register_match[SLOTS + 21] = ~moved | (u_bank.load_acq
      ? (u_bank.bank[u_bank.load_slot].armed & ~u_bank.bank[u_bank.load_slot].active)
      : (u_bank.bank[u_bank.load_slot].active & ~u_bank.bank[u_bank.load_slot].armed));

  // ==========================================================================
  // Datapath relation
  // ==========================================================================
  // In a turn both lanes compute the next slot state with the same logic,
  // and the dump with it, from equal heads or from a head that holds a moved
  // load, which the reference applies in the same cycle. A slot that is
  // neither in use nor waiting for a load keeps its state, which is why its
  // bank may skip the turn. At rest the banked lane runs no NCO, and a moved
  // load leaves the rest of the slot as it was.
  localparam int DATAPATH_TERMS = 6;

  logic [DATAPATH_TERMS-1:0] datapath_match;
  logic                      slot_idle;
  logic                      head_plain;

  assign slot_idle = ~(u_bank.head.active | u_bank.head.armed
      | (u_bank.load_valid & (u_bank.load_slot == u_bank.step)));

  assign head_plain = ~u_bank.load_fetched & ~u_bank.head_restore
      & ~(moved & (u_bank.load_slot == u_bank.step));

  assign datapath_match[0] = ~head_plain
      | ((u_bank.wiped_i == u_ring.wiped_i) & (u_bank.wiped_q == u_ring.wiped_q));
  assign datapath_match[1] = ~u_bank.gate_en | (u_bank.sum_next == u_ring.sum_next);
  assign datapath_match[2] = ~u_bank.gate_en | (u_bank.tail == (u_ring.tail >> $bits(dump_t)));
  assign datapath_match[3] = ~u_bank.gate_en | ((u_bank.boundary == u_ring.boundary)
      & (u_ring.tail.dump == (u_bank.boundary ? u_bank.dump_next : u_ring.head.dump)));
  assign datapath_match[4] = ~u_bank.gate_en | ~slot_idle | (u_bank.tail == u_bank.head);
  assign datapath_match[5] = ~u_bank.rest_apply | (u_bank.tail == with_load(u_bank.head));

  // ==========================================================================
  // Lone lane
  // ==========================================================================
  // A third lane, with inputs of its own, proves that no load is lost for
  // any sample spacing of four cycles or more, pauses included, when loads
  // come at least five cycles apart. Whether a slot is in use is left free.
  // The wait bound gives the most cycles that a load can still wait from
  // each state: to its step in this turn, to its step in the next one where
  // it has passed (which covers a turn that follows after one cycle of rest),
  // one cycle at rest, or two after a move into slot 0.
  if (PART == "registers") begin : u_alone_part
    logic [3:0] alone_dump_req;
    dump_t      alone_dump;
    logic [2:0] since_load = 3'd7;
    logic [2:0] wait_bound;

    trk_lane #(
      .LANE (0)
    ) u_alone (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .smp_bus        (alone_smp_bus),
      .time_lo        (time_lo),
      .nco_load       (alone_nco_load),
      .dump_req       (alone_dump_req),
      .dump_sel_valid (dump_sel_valid),
      .dump_sel_chan  (dump_sel_chan),
      .dump           (alone_dump)
    );

    always_ff @(posedge clk) begin
      if (u_alone.load_match) begin
        since_load <= 3'd1;
      end else if (since_load != 3'd7) begin
        since_load <= since_load + 3'd1;
      end
    end

    always_comb begin
      if (u_alone.gate_en & (u_alone.step <= u_alone.load_slot)) begin
        wait_bound = 3'(u_alone.load_slot - u_alone.step);
      end else if (u_alone.gate_en) begin
        wait_bound = 3'd5 - 3'(u_alone.step) + 3'(u_alone.load_slot);
      end else if (u_alone.load_fetched) begin
        wait_bound = 3'd0;
      end else if (u_alone.head_restore & (u_alone.load_slot == 2'd0)) begin
        wait_bound = 3'd2;
      end else begin
        wait_bound = 3'd1 + 3'(u_alone.load_slot);
      end
    end

    always_comb begin
      assume (!(alone_smp_bus.valid & u_alone.gate_en & (u_alone.step != 2'd3)));
      assume (!(u_alone.load_match & (since_load < 3'd5)));
    end

    always_comb begin
      assert (!(u_alone.load_match & u_alone.load_valid & ~u_alone.load_apply));
      assert (u_alone.gate_en | (u_alone.step == 2'd0));
      assert (~u_alone.load_fetched | (~u_alone.gate_en & u_alone.load_valid & (u_alone.load_slot != 2'd0)));
      assert (~u_alone.head_restore | (~u_alone.gate_en & ~u_alone.load_fetched));
      assert (~u_alone.load_valid | ((since_load != 3'd0) & ({1'b0, since_load} + {1'b0, wait_bound} <= 4'd5)));
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The proof runs in three parts, which the solver finishes one by one but
  // not together. The ring and register parts each prove their relation by
  // induction, given that all three relations held before the last clock
  // edge. The datapath part proves its relation in any cycle whose ring and
  // register relations hold. If a relation failed first in some cycle, the
  // part that owns it would have had all that it assumes, so none can fail.
  logic all_held = 1'b1;

  always_ff @(posedge clk) begin
    all_held <= &ring_match & &register_match & &datapath_match;
  end

  if (PART == "datapath") begin : u_datapath_part
    always_comb begin
      assume (&ring_match & &register_match);
    end

    for (genvar n = 0; n < DATAPATH_TERMS; n++) begin : u_term
      always_comb begin
        assert (datapath_match[n]);
      end
    end
  end else begin : u_state_part
    always_comb begin
      assume (all_held);
    end

    if (PART == "ring") begin : u_ring_part
      for (genvar n = 0; n < RING_TERMS; n++) begin : u_term
        always_comb begin
          assert (ring_match[n]);
        end
      end
    end else begin : u_register_part
      for (genvar n = 0; n < REGISTER_TERMS; n++) begin : u_term
        always_comb begin
          assert (register_match[n]);
        end
      end
    end
  end

endmodule
