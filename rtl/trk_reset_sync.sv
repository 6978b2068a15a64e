// ----------------------------------------------------------------------------
// trk_reset_sync.sv : reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module trk_reset_sync (
  input  logic clk,
  input  logic async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_n) begin
    if (!async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // the tester drives the reset pin directly in scan modes
  assign rst_n = test_mode ? async_n : stage2;

endmodule
