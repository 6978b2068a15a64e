// ----------------------------------------------------------------------------
// trk_tb.sv : self-checking top-level testbench of the tracker
// ----------------------------------------------------------------------------

module trk_tb;

  import trk_bench_pkg::*;

  localparam real HCLK_PERIOD = 10.0;

  logic        clk_core;
  logic        hclk;
  logic        rst_core_n;
  logic        hresetn;
  logic [3:0]  smp_i;
  logic [3:0]  smp_q;
  logic        smp_valid;
  logic [47:0] tk_time;
  logic        tk_epoch;
  logic        hsel;
  logic [31:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [7:0]  scan_out;
  real         core_period;
  real         hclk_phase;
  int          seed;

  trk_port_if port (
    .clk_core(clk_core),
    .hclk    (hclk)
  );

  // ========================================================================
  // Inputs of the block
  // ========================================================================

  // The bench writes the inputs through its virtual interface. They are copied
  // by nonblocking assignments, because Verilator 5.046 does not re-evaluate
  // continuous logic of the block after a blocking copy of such a write.
  always @(port.rst_core_n) rst_core_n <= port.rst_core_n;
  always @(port.hresetn)    hresetn    <= port.hresetn;
  always @(port.smp_i)      smp_i      <= port.smp_i;
  always @(port.smp_q)      smp_q      <= port.smp_q;
  always @(port.smp_valid)  smp_valid  <= port.smp_valid;
  always @(port.tk_time)    tk_time    <= port.tk_time;
  always @(port.tk_epoch)   tk_epoch   <= port.tk_epoch;
  always @(port.hsel)       hsel       <= port.hsel;
  always @(port.haddr)      haddr      <= port.haddr;
  always @(port.htrans)     htrans     <= port.htrans;
  always @(port.hwrite)     hwrite     <= port.hwrite;
  always @(port.hsize)      hsize      <= port.hsize;
  always @(port.hwdata)     hwdata     <= port.hwdata;

  always @(port.other_phase or port.other_ready or port.hreadyout)
    hready <= port.other_phase ? port.other_ready : port.hreadyout;

  trk_top dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_valid (smp_valid),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (port.hrdata),
    .hreadyout (port.hreadyout),
    .hresp     (port.hresp),
    .irq       (port.irq),
    .tk_time   (tk_time),
    .tk_epoch  (tk_epoch),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // ========================================================================
  // Clocks
  // ========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.142;
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // hclk starts at a phase that is no multiple of the core period
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    hclk_phase = 1.37 + 0.731 * (seed % 5);
    hclk       = 1'b0;
    #(hclk_phase);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ========================================================================
  // Runs
  // ========================================================================

  initial begin
    trk_bench bench;
    bench = new(port);
    bench.run();
  end

endmodule
