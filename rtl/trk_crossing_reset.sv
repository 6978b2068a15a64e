// ----------------------------------------------------------------------------
// trk_crossing_reset.sv : crossing reset, synchronous assert and release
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

  logic            stage1;
  logic            stage2;
  logic [LATE-1:3] delay;
  logic            late;

  // No stage has a clear, so both outputs change only after a clock edge.
  // The sending side's reset falls LATE edges after the pin, behind the
  // receiving side's, and rises one edge after it.
  always_ff @(posedge clk) begin
    stage1   <= async_n;
    stage2   <= stage1;
    delay[3] <= stage2;
    for (int index = 4; index < LATE; index++) begin
      delay[index] <= delay[index - 1];
    end
    late     <= delay[LATE-1] | stage2;
  end

  // the tester drives the reset pin directly in scan modes
  assign in_rst_n  = test_mode ? async_n : stage2;
  assign out_rst_n = test_mode ? async_n : late;

endmodule
