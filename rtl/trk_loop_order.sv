// ----------------------------------------------------------------------------
// trk_loop_order.sv : dump service order and queued flags
// ----------------------------------------------------------------------------

module trk_loop_order #(
  parameter int CHANNELS = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CHANNELS-1:0] dump_req,
  input  logic                busy,
  input  logic                acq_valid,
  input  logic                enable,
  output logic [CHANNELS-1:0] grant,
  output logic                grant_queued
);

  localparam int PAIRS = CHANNELS * (CHANNELS - 1) / 2;

  // bit of pair (i, j), i < j
  function automatic int pair(int i, int j);
    return i * CHANNELS - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  // ==========================================================================
  // Arrivals
  // ==========================================================================
  logic [CHANNELS-1:0] req_seen;
  logic [CHANNELS-1:0] rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= '0;
    end else begin
      req_seen <= dump_req;
    end
  end

  assign rise = dump_req & ~req_seen;

  // ==========================================================================
  // Age matrix
  // ==========================================================================
  // Bit (i, j) is set while channel i is ahead of channel j. A new arrival goes
  // behind every waiting dump, and arrivals of one cycle go in channel order.
  logic [PAIRS-1:0] ahead;
  logic [PAIRS-1:0] ahead_next;

  for (genvar i = 0; i < CHANNELS; i++) begin : g_row
    for (genvar j = i + 1; j < CHANNELS; j++) begin : g_col
      assign ahead_next[pair(i, j)] = rise[j] ? 1'b1 : (rise[i] ? 1'b0 : ahead[pair(i, j)]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
    end else begin
      ahead <= ahead_next;
    end
  end

  // ==========================================================================
  // Grant
  // ==========================================================================
  // The updated matrix is used so that a dump can be taken in its first cycle.
  logic [CHANNELS-1:0] first;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      first[c] = dump_req[c];
      for (int j = 0; j < CHANNELS; j++) begin
        if (j < c) begin
          first[c] = first[c] & (~dump_req[j] | ~ahead_next[pair(j, c)]);
        end else if (j > c) begin
          first[c] = first[c] & (~dump_req[j] | ahead_next[pair(c, j)]);
        end
      end
    end
  end

  assign grant = enable ? first : '0;

  // ==========================================================================
  // Queued flags
  // ==========================================================================
  // A dump is queued when a job runs or any other job waits in its first cycle.
  logic [CHANNELS-1:0] queued;
  logic [CHANNELS-1:0] queued_now;
  logic [CHANNELS-1:0] queued_next;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      queued_now[c] = busy | acq_valid | |(dump_req & ~(CHANNELS'(1) << c));
    end
  end

  assign queued_next = (rise & queued_now) | (~rise & queued);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= queued_next;
    end
  end

  assign grant_queued = |(grant & queued_next);

endmodule
