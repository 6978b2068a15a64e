// ----------------------------------------------------------------------------
// crossing_tb.sv : one-domain resets against skewed crossing reset trees
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// LATE(GROUP, CLOCK, NET, REGISTER): while GROUP is late, REGISTER keeps its
// value for skew_ns after NET falls, then takes its reset value (zero) until
// NET rises. The force is applied before the flop's own clear is updated.
// An edge of CLOCK inside the hold is recorded in window_edge.
`define LATE(GROUP, CLOCK, NET, REGISTER) \
  if (1) begin \
    logic [63:0] held; \
    realtime     hold_start; \
    realtime     hold_end; \
    always @(negedge NET) begin \
      if (late_groups[GROUP]) begin \
        held       = REGISTER; \
        hold_start = $realtime; \
        hold_end   = $realtime + skew_ns; \
        holds[GROUP]++; \
        force REGISTER = held; \
        #(skew_ns); \
        held = '0; \
        if (NET !== 1'b1) @(posedge NET); \
        release REGISTER; \
      end \
    end \
    always @(posedge CLOCK) begin \
      if ($realtime > hold_start && $realtime < hold_end) window_edge = 1'b1; \
    end \
  end

module crossing_tb;

  typedef enum int {
    REQUEST_SYNC,
    REQUEST_SEEN,
    ACK_OUT,
    REQUEST_OUT,
    ACK_SYNC,
    CORE_READY,
    GROUPS
  } group_t;

  bit [GROUPS-1:0] late_groups;
  realtime         skew_ns;
  bit              window_edge;
  int              holds [GROUPS];

  // ==========================================================================
  // Crossing groups
  // ==========================================================================
  //     group         clock           reset net              register
  `LATE(REQUEST_SYNC, dut.u_regs.clk, dut.u_regs.xrst_in_n,  dut.u_regs.u_request_sync.stage1)
  `LATE(REQUEST_SYNC, dut.u_regs.clk, dut.u_regs.xrst_in_n,  dut.u_regs.u_request_sync.stage2)
  `LATE(REQUEST_SEEN, dut.u_regs.clk, dut.u_regs.xrst_in_n,  dut.u_regs.request_seen)
  `LATE(REQUEST_SEEN, dut.u_regs.clk, dut.u_regs.xrst_in_n,  dut.u_regs.request_live)
  `LATE(REQUEST_SEEN, dut.u_regs.clk, dut.u_regs.xrst_in_n,  dut.u_regs.crossing_open)
  `LATE(ACK_OUT,      dut.u_regs.clk, dut.u_regs.xrst_out_n, dut.u_regs.xack_toggle)
  `LATE(ACK_OUT,      dut.u_regs.clk, dut.u_regs.xrst_out_n, dut.u_regs.xack_err)
  `LATE(ACK_OUT,      dut.u_regs.clk, dut.u_regs.xrst_out_n, dut.u_regs.xack_rdata)
  `LATE(REQUEST_OUT,  dut.u_ahb.hclk, dut.u_ahb.xrst_out_n,  dut.u_ahb.xreq_toggle)
  `LATE(REQUEST_OUT,  dut.u_ahb.hclk, dut.u_ahb.xrst_out_n,  dut.u_ahb.xreq_write)
  `LATE(REQUEST_OUT,  dut.u_ahb.hclk, dut.u_ahb.xrst_out_n,  dut.u_ahb.xreq_addr)
  `LATE(REQUEST_OUT,  dut.u_ahb.hclk, dut.u_ahb.xrst_out_n,  dut.u_ahb.xreq_wdata)
  `LATE(ACK_SYNC,     dut.u_ahb.hclk, dut.u_ahb.xrst_in_n,   dut.u_ahb.u_ack_sync.stage1)
  `LATE(ACK_SYNC,     dut.u_ahb.hclk, dut.u_ahb.xrst_in_n,   dut.u_ahb.u_ack_sync.stage2)
  `LATE(CORE_READY,   dut.u_ahb.hclk, dut.u_ahb.xrst_in_n,   dut.u_ahb.core_ready)

  // core-side events of an access
  wire       core_access      = dut.u_regs.access;
  wire       core_write       = dut.u_regs.write_ok;
  wire       core_restart     = dut.u_regs.restart_valid;
  wire [5:0] core_restart_sat = dut.u_regs.restart_sat;

  const string GROUP_NAME [GROUPS] = '{
    "request_sync", "request_seen", "ack_out", "request_out", "ack_sync", "core_ready"
  };

  // ==========================================================================
  // Sweep
  // ==========================================================================
  localparam real CORE_PERIOD = 7.142;
  localparam real HCLK_PERIOD = 10.0;
  localparam real RESET_NS    = 80.0;
  localparam real STEP_NS     = 0.1;
  localparam int  SKEWS       = 3;
  localparam real SKEW_NS [SKEWS] = '{0.3, 0.6, 1.0};

  localparam logic [11:0] HSTATUS     = 12'h004;
  localparam logic [11:0] LOOP_CFG    = 12'h104;
  localparam logic [11:0] SEARCH_CFG  = 12'h108;
  localparam logic [11:0] SAT_RESTART = 12'h124;

  localparam logic [31:0] SEARCH_VALUE = 32'h1111_2222;
  localparam logic [31:0] SEARCH_RESET = 32'h0400_0800;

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
  logic [31:0] hwdata     = '0;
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
    .hwdata     (hwdata),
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

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #3.0;
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  always @(posedge clk_core) tk_time <= tk_time + 48'd1;

  // ==========================================================================
  // Core event counts
  // ==========================================================================
  bit counting;
  int accesses;
  int writes;
  int restarts;
  int restart_sat;

  always @(posedge clk_core) begin
    if (counting) begin
      accesses += int'(core_access === 1'b1);
      writes   += int'(core_write === 1'b1);
      restarts += int'(core_restart === 1'b1);
      if (core_restart === 1'b1) restart_sat = core_restart_sat;
    end
  end

  // ==========================================================================
  // AHB transfers
  // ==========================================================================
  // Bus signals change 1 ns after a rising hclk edge and are sampled at the
  // falling edge. A transfer starts and ends at such a drive point.
  bit bench_fault;

  task automatic transfer(input bit write, input logic [11:0] offset, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    int waits;

    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = {20'd0, offset};
    hwrite = write;
    hsize  = 3'b010;

    // address phase
    waits = 0;
    do begin
      @(negedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 200);
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : '0;

    // data phase
    waits = 0;
    do begin
      @(negedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 200);
    rdata = hrdata;
    error = hresp;
    @(posedge hclk);
    #1;
    hwdata = '0;
    if (waits >= 200) begin
      error = 1'bx;
    end
  endtask

  task automatic expect_transfer(input bit write, input logic [11:0] offset, input logic [31:0] value);
    logic [31:0] data;
    logic        error;

    transfer(write, offset, value, data, error);
    if (error !== 1'b0 || (!write && data !== value)) begin
      bench_fault = 1'b1;
      $display("%t: %s of 0x%03h gave %h (hresp %b), expected %h",
               $time, write ? "write" : "read", offset, data, error, value);
    end
  endtask

  // HSTATUS bit 0 set
  task automatic wait_core_ready();
    logic [31:0] data;
    logic        error;
    int          polls;

    polls = 0;
    do begin
      transfer(1'b0, HSTATUS, '0, data, error);
      polls++;
    end while (data[0] !== 1'b1 && polls < 20);
    if (data[0] !== 1'b1) begin
      bench_fault = 1'b1;
      $display("%t: HSTATUS gave %h after %0d reads", $time, data, polls);
    end
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================
  // The pattern stays armed until the crossing has left reset, however long
  // the reset chains are. Every late group must have been held.
  task automatic arm(input bit [GROUPS-1:0] pattern);
    holds       = '{default: 0};
    window_edge = 1'b0;
    late_groups = pattern;
  endtask

  task automatic disarm(input bit [GROUPS-1:0] pattern);
    late_groups = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (pattern[group] && holds[group] == 0) begin
        bench_fault = 1'b1;
        $display("%t: group %s was never held", $time, GROUP_NAME[group]);
      end
    end
  endtask

  // Both resets together, then the accesses that leave the crossing in the
  // state of the case, so every trial starts alike.
  task automatic start_trial(input int accesses_before);
    @(posedge hclk);
    #1;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
    bench_fault = 1'b0;
    wait_core_ready();

    expect_transfer(1'b1, SEARCH_CFG, SEARCH_VALUE);
    expect_transfer(1'b0, SEARCH_CFG, SEARCH_VALUE);
    if (accesses_before == 3) begin
      expect_transfer(1'b1, SAT_RESTART, 32'd5);
    end
  endtask

  // A clk_core edge between the clears of two groups must not start an access
  // after hresetn alone, with the toggle and its copy both 1.
  task automatic hresetn_trial(input bit [GROUPS-1:0] pattern, input real offset,
                               output bit failed, output string detail);
    int before_restarts;

    restarts = 0;
    counting = 1'b1;
    start_trial(3);
    before_restarts = restarts;
    counting = 1'b0;
    repeat (3) @(posedge hclk);

    accesses = 0;
    writes   = 0;
    restarts = 0;
    @(posedge clk_core);
    #(offset);
    counting = 1'b1;
    arm(pattern);
    hresetn = 1'b0;
    #(RESET_NS);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    wait_core_ready();
    repeat (4) @(posedge clk_core);
    counting = 1'b0;
    disarm(pattern);

    expect_transfer(1'b0, SEARCH_CFG, SEARCH_VALUE);
    if (before_restarts != 1) begin
      bench_fault = 1'b1;
      $display("%t: SAT_RESTART gave %0d restart pulses before the reset", $time, before_restarts);
    end

    failed = accesses != 0 || writes != 0 || restarts != 0;
    $sformat(detail, "core accesses %0d, writes %0d, restarts %0d", accesses, writes, restarts);
    if (restarts != 0) begin
      detail = {detail, $sformatf(" (satellite %0d)", restart_sat)};
    end
  endtask

  // An hclk edge between the clears of two groups must not end a read waiting
  // for the core with OKAY after rst_core_n alone.
  task automatic core_trial(input bit [GROUPS-1:0] pattern, input real offset, input int accesses_before,
                            output bit failed, output string detail);
    logic [31:0] data;
    logic        error;
    bit          waiting;

    start_trial(accesses_before);

    fork
      transfer(1'b0, LOOP_CFG, '0, data, error);
      begin
        @(posedge hclk);
        #(2.0 + offset);
        waiting = hreadyout === 1'b0;
        arm(pattern);
        rst_core_n = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
      end
    join
    @(posedge hclk);
    #1;
    wait_core_ready();
    disarm(pattern);
    expect_transfer(1'b0, SEARCH_CFG, SEARCH_RESET);
    if (!waiting) begin
      bench_fault = 1'b1;
      $display("%t: the read was not waiting for the core when rst_core_n fell", $time);
    end

    failed = error !== 1'b1;
    $sformat(detail, "hresp %b hrdata %h", error, data);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Each late pattern makes one group late or every group but one. The fall
  // of the reset pin steps across a period of the clock that the hazard needs.
  bit [GROUPS-1:0] patterns [$];
  string           pattern_names [$];

  int failed_cases;

  task automatic sweep(input string reset_name);
    int    trials;
    int    failures;
    int    window_trials;
    int    faulty_trials;
    int    steps;
    bit    failed;
    string detail;

    trials        = 0;
    failures      = 0;
    window_trials = 0;
    faulty_trials = 0;
    steps = (reset_name == "hresetn") ? int'($ceil(CORE_PERIOD / STEP_NS)) : int'($ceil(HCLK_PERIOD / STEP_NS));

    foreach (patterns[pattern]) begin
      foreach (SKEW_NS[skew]) begin
        int    pattern_failures;
        string first_detail;

        pattern_failures = 0;
        for (int parity = 0; parity < ((reset_name == "hresetn") ? 1 : 2); parity++) begin
          for (int step = 0; step < steps; step++) begin
            skew_ns = SKEW_NS[skew];
            if (reset_name == "hresetn") begin
              hresetn_trial(patterns[pattern], step * STEP_NS, failed, detail);
            end else begin
              core_trial(patterns[pattern], step * STEP_NS, 2 + parity, failed, detail);
            end

            trials++;
            window_trials += int'(window_edge);
            faulty_trials += int'(bench_fault);
            if (failed) begin
              failures++;
              pattern_failures++;
              if (pattern_failures == 1) begin
                if (reset_name == "hresetn") begin
                  $sformat(first_detail, "first %3.1f ns after a clk_core edge, %s", step * STEP_NS, detail);
                end else begin
                  $sformat(first_detail, "first %3.1f ns after the address edge of access %0d, %s",
                           2.0 + step * STEP_NS, 3 + parity, detail);
                end
              end
            end
          end
        end

        if (pattern_failures != 0) begin
          $display("%s alone, %s, skew %3.1f ns: %0d falls failed, %s",
                   reset_name, pattern_names[pattern], SKEW_NS[skew], pattern_failures, first_detail);
        end
      end
    end

    if (failures == 0 && faulty_trials == 0) begin
      $display("CROSSING PASS %s alone: %0d falls, %0d late patterns, %0d with a clock edge in a skew window",
               reset_name, trials, patterns.size(), window_trials);
    end else begin
      failed_cases++;
      $display("CROSSING FAIL %s alone: %0d of %0d falls failed, %0d with a bench fault, %0d with a clock edge in a skew window",
               reset_name, failures, trials, faulty_trials, window_trials);
    end
  endtask

  initial begin
    $assertoff(0, dut);
    $timeformat(-9, 1, " ns", 0);

    for (int group = 0; group < GROUPS; group++) begin
      patterns.push_back(GROUPS'(1) << group);
      pattern_names.push_back({GROUP_NAME[group], " late"});
      patterns.push_back(~(GROUPS'(1) << group));
      pattern_names.push_back({GROUP_NAME[group], " early"});
    end

    repeat (3) @(posedge hclk);
    #1;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
    $asserton(0, dut);

    sweep("hresetn");
    sweep("rst_core_n");

    if (failed_cases == 0) begin
      $display("CROSSING PASS 2 of 2 cases");
    end else begin
      $display("CROSSING FAIL %0d of 2 cases", failed_cases);
      $error("crossing reset check failed");
    end
    $finish;
  end

endmodule
