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
  input  logic [3:0]  dump_sel_chan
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
  // Ring relation
  // ==========================================================================
  // Ring position j holds the slot that the turn serves j cycles after the
  // current step, and the banked lane keeps that slot in bank and slot_dump
  // under its own number. The relation is written out for each step value,
  // which the solver handles far better than an index that depends on step.
  localparam int RING_TERMS = SLOTS * SLOTS;

  logic [RING_TERMS-1:0] ring_match;

  for (genvar k = 0; k < SLOTS; k++) begin : u_step
    for (genvar j = 0; j < SLOTS; j++) begin : u_position
      assign ring_match[k * SLOTS + j] = (u_bank.step != 2'(k))
          | (u_ring.ring[j] == {u_bank.bank[(k + j) % SLOTS], u_bank.slot_dump[(k + j) % SLOTS]});
    end
  end

  // ==========================================================================
  // Register relation
  // ==========================================================================
  // The head register holds the bank of the current step, at rest too, where
  // step is 0. Every other register is the same in both lanes.
  localparam int REGISTER_TERMS = SLOTS + 16;

  logic [REGISTER_TERMS-1:0] register_match;

  for (genvar k = 0; k < SLOTS; k++) begin : u_head
    assign register_match[k] = (u_bank.step != 2'(k)) | (u_bank.head == u_bank.bank[k]);
  end

  assign register_match[SLOTS + 0]  = u_bank.sample_i == u_ring.sample_i;
  assign register_match[SLOTS + 1]  = u_bank.sample_q == u_ring.sample_q;
  assign register_match[SLOTS + 2]  = u_bank.sample_index == u_ring.sample_index;
  assign register_match[SLOTS + 3]  = u_bank.gate_en == u_ring.gate_en;
  assign register_match[SLOTS + 4]  = u_bank.step == u_ring.step;
  assign register_match[SLOTS + 5]  = u_bank.load_valid == u_ring.load_valid;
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

  // ==========================================================================
  // Datapath relation
  // ==========================================================================
  // Both lanes compute the next slot state with the same logic from equal
  // heads, and the dump with it. A slot that is neither in use nor waiting
  // for a load keeps its state, which is why its bank may skip the turn.
  localparam int DATAPATH_TERMS = 5;

  logic [DATAPATH_TERMS-1:0] datapath_match;
  logic                      slot_idle;

  assign slot_idle = ~(u_bank.head.active | u_bank.head.armed
      | (u_bank.load_valid & (u_bank.load_slot == u_bank.step)));

  assign datapath_match[0] = (u_bank.wiped_i == u_ring.wiped_i) & (u_bank.wiped_q == u_ring.wiped_q);
  assign datapath_match[1] = u_bank.sum_next == u_ring.sum_next;
  assign datapath_match[2] = u_bank.tail == (u_ring.tail >> $bits(dump_t));
  assign datapath_match[3] = (u_bank.boundary == u_ring.boundary)
      & (u_ring.tail.dump == (u_bank.boundary ? u_bank.dump_next : u_ring.head.dump));
  assign datapath_match[4] = ~slot_idle | (u_bank.tail == u_bank.head);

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
