// ----------------------------------------------------------------------------
// trk_sram_dp256x32.sv : two-port 256x32 SRAM wrapper, write A, read B
// ----------------------------------------------------------------------------

module trk_sram_dp256x32 (
  input  logic        scan_en,

  // write port
  input  logic        a_clk,
  input  logic        a_men,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,

  // read port
  input  logic        b_clk,
  input  logic        b_men,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_dout
);

  // enables held off while scan shifts random values through their drivers
  logic a_men_gated;
  logic b_men_gated;

  assign a_men_gated = a_men & ~scan_en;
  assign b_men_gated = b_men & ~scan_en;

  // A_DLY and B_DLY high as the macro datasheet asks, BIST ports idle
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men_gated),
    .A_WEN       (a_men_gated),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (b_clk),
    .B_MEN       (b_men_gated),
    .B_WEN       (1'b0),
    .B_REN       (b_men_gated),
    .B_ADDR      (b_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ('0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
