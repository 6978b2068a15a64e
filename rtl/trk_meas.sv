// ----------------------------------------------------------------------------
// trk_meas.sv : time input, record formatting, measurement FIFO
// ----------------------------------------------------------------------------

module trk_meas
  import trk_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          xrst_n,
  input  logic          hclk,
  input  logic          scan_en,

  // receiver time
  input  logic [47:0]   tk_time,
  input  logic          tk_epoch,
  output logic [TW-1:0] time_now,
  output logic [TW-1:0] epoch_time,
  output logic [15:0]   epoch_count,

  // records
  input  record_t       record,
  output logic          record_ready,
  input  miss_t         miss,
  output logic          miss_ready,
  output logic          drop_pulse,

  // FIFO pointers and read port
  output logic [6:0]    fifo_wr_rec_gray,
  input  logic [8:0]    fifo_rd_ptr_gray,
  input  logic          fifo_rd_en,
  input  logic [7:0]    fifo_rd_addr,
  output logic [63:0]   fifo_rd_data
);

endmodule
