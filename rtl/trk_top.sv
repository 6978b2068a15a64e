// ----------------------------------------------------------------------------
// trk_top.sv : LEO burst ranging tracker, top level
// ----------------------------------------------------------------------------

// Correlator lanes: 3 in the twelve-channel block, 4 in the sixteen-channel
// derivative, whose design description defines TRK_LANES.
`ifndef TRK_LANES
`define TRK_LANES 3
`endif

module trk_top
  import trk_pkg::*;
#(
  parameter int LANES = `TRK_LANES
) (
  // core clock and reset
  input  logic        clk_core,
  input  logic        rst_core_n,

  // sample bus, west edge
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  input  logic        smp_valid,

  // AHB-Lite slave, north edge
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // receiver time, east edge
  input  logic [47:0] tk_time,
  input  logic        tk_epoch,

  // scan access, south edge
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CHANNELS = SLOTS * LANES;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n;
  logic both_rst_n;
  logic xcore_in_rst_n;
  logic xcore_out_rst_n;
  logic xhclk_in_rst_n;
  logic xhclk_out_rst_n;

  assign both_rst_n = rst_core_n & hresetn;

  trk_reset_sync u_rst_core (
    .clk       (clk_core),
    .async_n   (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // Crossing resets, held while either domain is in reset. Each side clears
  // its receiving flops first and its sending flops later, so that the other
  // side is in reset before anything it samples changes. The clk_core chain
  // is longer because hclk is the slower clock.
  trk_crossing_reset #(
    .LATE (7)
  ) u_rst_xcore (
    .clk       (clk_core),
    .async_n   (both_rst_n),
    .test_mode (test_mode),
    .in_rst_n  (xcore_in_rst_n),
    .out_rst_n (xcore_out_rst_n)
  );

  trk_crossing_reset #(
    .LATE (4)
  ) u_rst_xhclk (
    .clk       (hclk),
    .async_n   (both_rst_n),
    .test_mode (test_mode),
    .in_rst_n  (xhclk_in_rst_n),
    .out_rst_n (xhclk_out_rst_n)
  );

  // ==========================================================================
  // Internal buses
  // ==========================================================================
  logic [TW-1:0] time_now;

  smp_t          smp_bus;
  search_job_t   search_job;
  logic          search_busy;
  logic          search_bank;
  bank_rd_t      bank_rd;
  logic [31:0]   bank_rd_data;
  acq_t          acq;
  logic          acq_ready;

  logic          pred_rd_valid;
  logic [5:0]    pred_rd_sat;
  logic          pred_rd_done;
  logic [127:0]  pred_rd_data;

  logic          burst_end_valid;
  logic [3:0]    burst_end_chan;
  logic [5:0]    burst_end_sat;

  miss_t         miss;
  logic          miss_ready;
  record_t       record;
  logic          record_ready;

  logic [CHANNELS-1:0] dump_req;
  logic                dump_sel_valid;
  logic [3:0]          dump_sel_chan;
  dump_t               lane_dump [LANES];
  nco_load_t           nco_load;

  // register file to units
  logic          cfg_enable;
  logic [15:0]   cfg_window;
  logic [15:0]   cfg_bin_step;
  logic [3:0]    cfg_kp;
  logic [3:0]    cfg_ki;
  logic [3:0]    cfg_kd;
  logic          cfg_every_dump;

  logic          push_valid;
  logic [3:0]    push_chan;
  logic [5:0]    push_sat;
  logic [7:0]    push_dumps;
  logic          push_done;
  logic          push_err;
  logic [63:0]   sat_busy;
  logic [3:0]    queue_level;
  logic          missed_pulse;

  logic          commit_valid;
  logic [5:0]    commit_sat;
  logic [127:0]  commit_data;
  logic          commit_done;
  logic          restart_valid;
  logic [5:0]    restart_sat;
  logic [63:0]   sat_valid;

  logic          drop_pulse;
  logic [TW-1:0] epoch_time;
  logic [15:0]   epoch_count;

  // AHB crossing
  logic          xreq_toggle;
  logic          xreq_write;
  logic [7:0]    xreq_addr;
  logic [31:0]   xreq_wdata;
  logic          xack_toggle;
  logic          xack_err;
  logic [31:0]   xack_rdata;

  // measurement FIFO read side, hclk
  logic [6:0]    fifo_wr_rec_gray;
  logic [8:0]    fifo_rd_ptr_gray;
  logic          fifo_rd_en;
  logic [7:0]    fifo_rd_addr;
  logic [63:0]   fifo_rd_data;

  // ==========================================================================
  // Capture unit
  // ==========================================================================
  trk_capture #(
    .CHANNELS (CHANNELS)
  ) u_capture (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_valid       (smp_valid),
    .time_now        (time_now),
    .smp_bus         (smp_bus),
    .cfg_enable      (cfg_enable),
    .cfg_window      (cfg_window),
    .push_valid      (push_valid),
    .push_chan       (push_chan),
    .push_sat        (push_sat),
    .push_dumps      (push_dumps),
    .push_done       (push_done),
    .push_err        (push_err),
    .sat_busy        (sat_busy),
    .queue_level     (queue_level),
    .missed_pulse    (missed_pulse),
    .pred_rd_valid   (pred_rd_valid),
    .pred_rd_sat     (pred_rd_sat),
    .pred_rd_done    (pred_rd_done),
    .pred_rd_data    (pred_rd_data),
    .burst_end_valid (burst_end_valid),
    .burst_end_chan  (burst_end_chan),
    .burst_end_sat   (burst_end_sat),
    .search_job      (search_job),
    .search_busy     (search_busy),
    .search_bank     (search_bank),
    .bank_rd         (bank_rd),
    .bank_rd_data    (bank_rd_data),
    .miss            (miss),
    .miss_ready      (miss_ready)
  );

  // ==========================================================================
  // Window search unit
  // ==========================================================================
  trk_search u_search (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_bin_step (cfg_bin_step),
    .search_job   (search_job),
    .search_busy  (search_busy),
    .search_bank  (search_bank),
    .bank_rd      (bank_rd),
    .bank_rd_data (bank_rd_data),
    .acq          (acq),
    .acq_ready    (acq_ready)
  );

  // ==========================================================================
  // Correlator lanes
  // ==========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    trk_lane #(
      .LANE (lane)
    ) u_lane (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .smp_bus        (smp_bus),
      .time_lo        (time_now[15:0]),
      .nco_load       (nco_load),
      .dump_req       (dump_req[lane*SLOTS +: SLOTS]),
      .dump_sel_valid (dump_sel_valid),
      .dump_sel_chan  (dump_sel_chan),
      .dump           (lane_dump[lane])
    );
  end

  // ==========================================================================
  // Loop update unit
  // ==========================================================================
  trk_loop #(
    .LANES (LANES)
  ) u_loop (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .time_now        (time_now),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_kd          (cfg_kd),
    .cfg_every_dump  (cfg_every_dump),
    .commit_valid    (commit_valid),
    .commit_sat      (commit_sat),
    .commit_data     (commit_data),
    .commit_done     (commit_done),
    .restart_valid   (restart_valid),
    .restart_sat     (restart_sat),
    .sat_valid       (sat_valid),
    .pred_rd_valid   (pred_rd_valid),
    .pred_rd_sat     (pred_rd_sat),
    .pred_rd_done    (pred_rd_done),
    .pred_rd_data    (pred_rd_data),
    .acq             (acq),
    .acq_ready       (acq_ready),
    .dump_req        (dump_req),
    .dump_sel_valid  (dump_sel_valid),
    .dump_sel_chan   (dump_sel_chan),
    .lane_dump       (lane_dump),
    .nco_load        (nco_load),
    .burst_end_valid (burst_end_valid),
    .burst_end_chan  (burst_end_chan),
    .burst_end_sat   (burst_end_sat),
    .record          (record),
    .record_ready    (record_ready)
  );

  // ==========================================================================
  // Measurement unit
  // ==========================================================================
  trk_meas u_meas (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .xrst_in_n        (xcore_in_rst_n),
    .xrst_out_n       (xcore_out_rst_n),
    .hclk             (hclk),
    .scan_en          (scan_en),
    .tk_time          (tk_time),
    .tk_epoch         (tk_epoch),
    .time_now         (time_now),
    .epoch_time       (epoch_time),
    .epoch_count      (epoch_count),
    .record           (record),
    .record_ready     (record_ready),
    .miss             (miss),
    .miss_ready       (miss_ready),
    .drop_pulse       (drop_pulse),
    .fifo_wr_rec_gray (fifo_wr_rec_gray),
    .fifo_rd_ptr_gray (fifo_rd_ptr_gray),
    .fifo_rd_en       (fifo_rd_en),
    .fifo_rd_addr     (fifo_rd_addr),
    .fifo_rd_data     (fifo_rd_data)
  );

  // ==========================================================================
  // Core-domain register file
  // ==========================================================================
  trk_regs #(
    .CHANNELS (CHANNELS)
  ) u_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .xrst_in_n      (xcore_in_rst_n),
    .xrst_out_n     (xcore_out_rst_n),
    .xreq_toggle    (xreq_toggle),
    .xreq_write     (xreq_write),
    .xreq_addr      (xreq_addr),
    .xreq_wdata     (xreq_wdata),
    .xack_toggle    (xack_toggle),
    .xack_err       (xack_err),
    .xack_rdata     (xack_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_window     (cfg_window),
    .cfg_bin_step   (cfg_bin_step),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_kd         (cfg_kd),
    .cfg_every_dump (cfg_every_dump),
    .push_valid     (push_valid),
    .push_chan      (push_chan),
    .push_sat       (push_sat),
    .push_dumps     (push_dumps),
    .push_done      (push_done),
    .push_err       (push_err),
    .sat_busy       (sat_busy),
    .queue_level    (queue_level),
    .missed_pulse   (missed_pulse),
    .commit_valid   (commit_valid),
    .commit_sat     (commit_sat),
    .commit_data    (commit_data),
    .commit_done    (commit_done),
    .restart_valid  (restart_valid),
    .restart_sat    (restart_sat),
    .sat_valid      (sat_valid),
    .drop_pulse     (drop_pulse),
    .epoch_time     (epoch_time),
    .epoch_count    (epoch_count)
  );

  // ==========================================================================
  // AHB-Lite slave, hclk domain
  // ==========================================================================
  trk_ahb u_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .xrst_in_n        (xhclk_in_rst_n),
    .xrst_out_n       (xhclk_out_rst_n),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq              (irq),
    .xreq_toggle      (xreq_toggle),
    .xreq_write       (xreq_write),
    .xreq_addr        (xreq_addr),
    .xreq_wdata       (xreq_wdata),
    .xack_toggle      (xack_toggle),
    .xack_err         (xack_err),
    .xack_rdata       (xack_rdata),
    .fifo_wr_rec_gray (fifo_wr_rec_gray),
    .fifo_rd_ptr_gray (fifo_rd_ptr_gray),
    .fifo_rd_en       (fifo_rd_en),
    .fifo_rd_addr     (fifo_rd_addr),
    .fifo_rd_data     (fifo_rd_data)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
