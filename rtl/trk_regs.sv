// ----------------------------------------------------------------------------
// trk_regs.sv : core-domain registers behind the AHB crossing
// ----------------------------------------------------------------------------

module trk_regs
  import trk_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          xrst_n,

  // crossing from the AHB slave
  input  logic          xreq_toggle,
  input  logic          xreq_write,
  input  logic [7:0]    xreq_addr,
  input  logic [31:0]   xreq_wdata,
  output logic          xack_toggle,
  output logic          xack_err,
  output logic [31:0]   xack_rdata,

  // configuration
  output logic          cfg_enable,
  output logic [15:0]   cfg_window,
  output logic [15:0]   cfg_bin_step,
  output logic [3:0]    cfg_kp,
  output logic [3:0]    cfg_ki,
  output logic [3:0]    cfg_kd,
  output logic          cfg_every_dump,

  // burst queue
  output logic          push_valid,
  output logic [3:0]    push_chan,
  output logic [5:0]    push_sat,
  output logic [7:0]    push_dumps,
  input  logic          push_done,
  input  logic          push_err,
  input  logic [63:0]   sat_busy,
  input  logic [3:0]    queue_level,
  input  logic          missed_pulse,

  // prediction commit and restart
  output logic          commit_valid,
  output logic [5:0]    commit_sat,
  output logic [127:0]  commit_data,
  input  logic          commit_done,
  output logic          restart_valid,
  output logic [5:0]    restart_sat,
  input  logic [63:0]   sat_valid,

  // status
  input  logic          drop_pulse,
  input  logic [TW-1:0] epoch_time,
  input  logic [15:0]   epoch_count
);

endmodule
