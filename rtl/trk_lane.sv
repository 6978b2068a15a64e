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

endmodule
