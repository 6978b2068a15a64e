// ----------------------------------------------------------------------------
// reset_tb.sv : four-state reset check of the control outputs
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam real HCLK_PERIOD = 10.0;
  localparam real RESET_NS    = 80.0;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] HSTATUS    = 12'h004;
  localparam logic [11:0] IRQ_CTRL   = 12'h008;
  localparam logic [11:0] CTRL       = 12'h100;
  localparam logic [11:0] LOOP_CFG   = 12'h104;
  localparam logic [11:0] SEARCH_CFG = 12'h108;
  localparam logic [11:0] STATUS     = 12'h128;
  localparam logic [11:0] SAT_VALID  = 12'h140;

  // ==========================================================================
  // Design and its ports
  // ==========================================================================
  logic        clk_core   = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        hclk       = 1'b0;
  logic        hresetn    = 1'b1;
  logic        hsel       = 1'b0;
  logic [31:0] haddr      = '0;
  logic [1:0]  htrans     = 2'b00;
  logic        hwrite     = 1'b0;
  logic [2:0]  hsize      = 3'b010;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [47:0] tk_time    = '0;
  logic [7:0]  scan_out;

  trk_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_i      (4'd0),
    .smp_q      (4'd0),
    .smp_valid  (1'b0),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (32'd0),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .tk_time    (tk_time),
    .tk_epoch   (1'b0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // hclk starts 3 ns late, so the two clocks never share an edge
  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #3.0;
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  always @(posedge clk_core) tk_time <= tk_time + 48'd1;

  // ==========================================================================
  // Output watch
  // ==========================================================================
  // Armed once both resets have been applied, from then on every hclk cycle,
  // later resets included.
  bit armed;
  int cycles_checked;
  int unknown_cycles;
  int reads_checked;
  int faults;

  always @(negedge hclk) begin
    if (armed) begin
      cycles_checked++;
      if ($isunknown({hreadyout, hresp, irq})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("%t: hreadyout %b hresp %b irq %b", $time, hreadyout, hresp, irq);
        end
      end
    end
  end

  // ==========================================================================
  // AHB reads
  // ==========================================================================
  // Bus signals change 1 ns after a rising hclk edge, the drive point, and are
  // sampled at the falling edge, where they hold what the next rising edge
  // takes. A read starts and ends at a drive point. One that hresetn cuts is
  // abandoned, as the bus would.
  task automatic ahb_read(input logic [11:0] offset, output logic [31:0] data,
                          output logic error, output bit abandoned);
    int waits;

    abandoned = 1'b0;
    data      = 'x;
    error     = 1'b1;
    hsel      = 1'b1;
    htrans    = 2'b10;
    haddr     = {20'd0, offset};
    hwrite    = 1'b0;
    hsize     = 3'b010;

    // address phase
    waits = 0;
    do begin
      @(negedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && hresetn && waits < 100);
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;

    // data phase
    waits = 0;
    do begin
      @(negedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && hresetn && waits < 100);
    abandoned = !hresetn;
    data      = hrdata;
    error     = hresp;
    @(posedge hclk);
    #1;

    if (abandoned) return;
    reads_checked++;
    if (waits >= 100 || $isunknown({data, error})) begin
      faults++;
      $display("%t: read of 0x%03h ended with hresp %b hrdata %h after %0d cycles",
               $time, offset, error, data, waits);
    end
  endtask

  // Read that must answer OKAY with a known value
  task automatic expect_read(input logic [11:0] offset, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    bit          abandoned;

    ahb_read(offset, data, error, abandoned);
    if (abandoned || error !== 1'b0 || data !== value) begin
      faults++;
      $display("%t: read of 0x%03h gave %h (hresp %b), expected %h", $time, offset, data, error, value);
    end
  endtask

  // LOOP_CFG after a reset; the ECO revision gives +loop_cfg=7642.
  logic [31:0] loop_cfg_reset = 32'h0000_0642;

  // Reads in the first cycle after a reset, then the registers once the
  // crossing is ready. A core register may answer ERROR until HSTATUS bit 0 is set.
  task automatic check_registers();
    logic [31:0] data;
    logic        error;
    bit          abandoned;
    int          polls;

    ahb_read(LOOP_CFG, data, error, abandoned);
    if (error === 1'b0 && data !== loop_cfg_reset) begin
      faults++;
      $display("%t: first LOOP_CFG read gave %h", $time, data);
    end

    polls = 0;
    do begin
      ahb_read(HSTATUS, data, error, abandoned);
      polls++;
    end while (data[0] !== 1'b1 && polls < 20);
    if (data !== 32'h0000_0001 || error !== 1'b0) begin
      faults++;
      $display("%t: HSTATUS gave %h (hresp %b) after %0d reads", $time, data, error, polls);
    end

    expect_read(ID,         32'h4A54_524B);
    expect_read(IRQ_CTRL,   32'h0000_0100);
    expect_read(CTRL,       32'h0000_0000);
    expect_read(LOOP_CFG,   loop_cfg_reset);
    expect_read(SEARCH_CFG, 32'h0400_0800);
    expect_read(STATUS,     32'h0000_0000);
    expect_read(SAT_VALID,  32'h0000_0000);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // hresetn is asserted and released at a drive point, as the bus releases it
  // synchronously. rst_core_n comes at any time, and the task then waits for
  // the next drive point.
  task automatic pulse_hresetn();
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    #(RESET_NS);
    hresetn = 1'b1;
  endtask

  task automatic pulse_core();
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    @(posedge hclk);
    #1;
  endtask

  task automatic pulse_both();
    @(posedge hclk);
    #1;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
  endtask

  // A core-register read cut by one reset in its wait states
  task automatic reset_in_read(input bit core);
    logic [31:0] data;
    logic        error;
    bit          abandoned;

    fork
      ahb_read(SEARCH_CFG, data, error, abandoned);
      begin
        repeat (3) @(posedge hclk);
        #2.3;
        if (core) pulse_core();
        else pulse_hresetn();
      end
    join
    if (core && !abandoned && error !== 1'b1) begin
      faults++;
      $display("%t: read cut by the core reset answered %b", $time, error);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // +order=together, core_first or hclk_first sets how the first resets are
  // applied to the unknown start state; each reset then comes alone in a read.
  initial begin
    string order;

    // The design's own assertions fail on the unknown start state, so they
    // are held off until both resets have been applied.
    $assertoff(0, dut);
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("order=%s", order)) order = "together";
    void'($value$plusargs("loop_cfg=%h", loop_cfg_reset));
    repeat (5) @(posedge hclk);
    #1;

    case (order)
      "core_first": begin
        pulse_core();
        #57.1;
        pulse_hresetn();
      end
      "hclk_first": begin
        pulse_hresetn();
        #57.1;
        pulse_core();
      end
      default: begin
        pulse_both();
      end
    endcase
    armed = 1'b1;
    $asserton(0, dut);
    check_registers();

    reset_in_read(1'b0);
    check_registers();

    reset_in_read(1'b1);
    check_registers();

    repeat (10) @(posedge hclk);
    #1;
    if (faults == 0 && unknown_cycles == 0) begin
      $display("RESET PASS order %s, %0d hclk cycles of hreadyout, hresp and irq known, %0d reads known",
               order, cycles_checked, reads_checked);
    end else begin
      $display("RESET FAIL order %s, %0d of %0d hclk cycles with an unknown output, %0d faulty reads of %0d",
               order, unknown_cycles, cycles_checked, faults, reads_checked);
      $error("reset check failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #50000;
    $display("RESET FAIL watchdog at %t, %0d of %0d hclk cycles with an unknown output, %0d faulty reads of %0d",
             $time, unknown_cycles, cycles_checked, faults, reads_checked);
    $error("reset check hung");
    $finish;
  end

endmodule
