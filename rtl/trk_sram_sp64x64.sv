// ----------------------------------------------------------------------------
// trk_sram_sp64x64.sv : single-port 64x64 SRAM wrapper
// ----------------------------------------------------------------------------

module trk_sram_sp64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  // enables held off while scan shifts random values through their drivers
  logic men_gated;
  logic wen_gated;
  logic ren_gated;

  assign men_gated = men & ~scan_en;
  assign wen_gated = wen & ~scan_en;
  assign ren_gated = ren & ~scan_en;

  // A_DLY high as the macro datasheet asks, BIST port idle, full-word writes
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (men_gated),
    .A_WEN      (wen_gated),
    .A_REN      (ren_gated),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0)
  );

endmodule
