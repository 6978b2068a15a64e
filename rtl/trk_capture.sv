// ----------------------------------------------------------------------------
// trk_capture.sv : burst queue, sample input and preamble buffer
// ----------------------------------------------------------------------------

module trk_capture
  import trk_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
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
  input  logic [127:0]  pred_rd_data,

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

endmodule
