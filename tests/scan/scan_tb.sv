// ----------------------------------------------------------------------------
// scan_tb.sv : scan shift flush of every chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 40.0;

  // ==========================================================================
  // Ports of the netlist
  // ==========================================================================
  logic        clk_core = 1'b0;
  logic        hclk     = 1'b0;
  logic [7:0]  scan_in  = '0;
  logic [7:0]  scan_out;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  trk_top dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .smp_i      (4'd0),
    .smp_q      (4'd0),
    .smp_valid  (1'b0),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (32'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .tk_time    (48'd0),
    .tk_epoch   (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // both clocks in phase at 25 MHz
  always #(PERIOD / 2) clk_core = !clk_core;
  always #(PERIOD / 2) hclk     = !hclk;

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // Each chain gets its own 31-bit PRBS, so a chain that reads another's
  // scan_in cannot pass. scan_in changes and scan_out is sampled at the
  // falling edge: after rising edge k, a chain of length L shows bit k - L.
  bit pattern    [CHAINS][];
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    logic [30:0] lfsr;
    int          longest;
    int          pattern_bits;
    int          bit_index;
    int          failed;
    logic        expected;
    string       lengths;

    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    end
    pattern_bits = 2 * longest;

    foreach (pattern[chain]) begin
      pattern[chain] = new[pattern_bits];
      lfsr = 31'h2A55_0F0F ^ (31'h0101_0011 * (chain + 1));
      for (int index = 0; index < pattern_bits; index++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        pattern[chain][index] = lfsr[0];
      end
      compared[chain]   = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
      scan_in[chain]    = pattern[chain][0];
    end

    for (int edges = 1; edges <= pattern_bits + longest; edges++) begin
      @(negedge clk_core);

      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = edges - CHAIN_LENGTH[chain];
        if (bit_index >= 0 && bit_index < pattern_bits) begin
          expected = pattern[chain][bit_index] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = bit_index;
              $display("chain %0d: bit %0d is %b after %0d edges, expected %b",
                       chain, bit_index, scan_out[chain], edges, expected);
            end
          end
        end
        scan_in[chain] = (edges < pattern_bits) ? pattern[chain][edges] : 1'b0;
      end
    end

    // Result line
    lengths = "";
    failed  = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      lengths = {lengths, $sformatf("%s%0d", chain ? "," : "", CHAIN_LENGTH[chain])};
      if (mismatches[chain] != 0 || compared[chain] != pattern_bits) begin
        failed++;
        $display("chain %0d: %0d of %0d bits wrong, first at bit %0d",
                 chain, mismatches[chain], compared[chain], first_bad[chain]);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains flushed, lengths %s, %0d bits each", CHAINS, lengths, pattern_bits);
    end else begin
      $display("SCAN FAIL %0d of %0d chains wrong, lengths %s, %0d bits each", failed, CHAINS, lengths, pattern_bits);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
