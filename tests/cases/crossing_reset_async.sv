// ----------------------------------------------------------------------------
// crossing_reset_async.sv : crossing reset with both sides asserted asynchronously
// ----------------------------------------------------------------------------

module trk_crossing_reset #(
  parameter int LATE = 4
) (
  input  logic clk,
  input  logic async_n,
  input  logic test_mode,
  output logic in_rst_n,
  output logic out_rst_n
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

  assign in_rst_n  = test_mode ? async_n : stage2;
  assign out_rst_n = in_rst_n;

endmodule
