// ----------------------------------------------------------------------------
// trk_search.sv : Doppler and delay window search over the preamble
// ----------------------------------------------------------------------------

module trk_search
  import trk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] cfg_bin_step,
  input  search_job_t search_job,
  output logic        search_busy,
  output logic        search_bank,
  output bank_rd_t    bank_rd,
  input  logic [31:0] bank_rd_data,
  output acq_t        acq,
  input  logic        acq_ready
);

endmodule
