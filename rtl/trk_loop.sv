// ----------------------------------------------------------------------------
// trk_loop.sv : loop update, CORDIC, PLL and DLL filters
// ----------------------------------------------------------------------------

module trk_loop
  import trk_pkg::*;
#(
  parameter int LANES = 4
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

endmodule
