// ----------------------------------------------------------------------------
// trk_meas.sv : time input, record formatting, measurement FIFO
// ----------------------------------------------------------------------------

module trk_meas
  import trk_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          xrst_in_n,
  input  logic          xrst_out_n,
  input  logic          hclk,
  input  logic          scan_en,

  // receiver time
  input  logic [47:0]   tk_time,
  input  logic          tk_epoch,
  output logic [TW-1:0] time_now,
  output logic [TW-1:0] epoch_time,
  output logic [15:0]   epoch_count,

  // records
  input  record_t       record,
  output logic          record_ready,
  input  miss_t         miss,
  output logic          miss_ready,
  output logic          drop_pulse,

  // FIFO pointers and read port
  output logic [6:0]    fifo_wr_rec_gray,
  input  logic [8:0]    fifo_rd_ptr_gray,
  input  logic          fifo_rd_en,
  input  logic [7:0]    fifo_rd_addr,
  output logic [63:0]   fifo_rd_data
);

  // ==========================================================================
  // Receiver time
  // ==========================================================================
  logic [TW-1:0] time_port;
  logic          epoch_port;
  logic          epoch_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_port  <= '0;
      epoch_port <= 1'b0;
      time_now   <= '0;
      epoch_seen <= 1'b0;
    end else begin
      time_port  <= tk_time;
      epoch_port <= tk_epoch;
      time_now   <= time_port;
      epoch_seen <= epoch_port;
    end
  end

  // epoch capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_time  <= '0;
      epoch_count <= '0;
    end else if (epoch_seen) begin
      epoch_time  <= time_now;
      epoch_count <= epoch_count + 16'd1;
    end
  end

  // ==========================================================================
  // FIFO pointers
  // ==========================================================================
  logic [8:0] write_ptr;
  logic [8:0] read_gray;
  logic [8:0] read_binary;
  logic [8:0] read_ptr;
  logic [8:0] used;
  logic       crossing_open;
  logic       room;
  logic       write_now;
  logic [6:0] record_gray_next;

  trk_sync #(
    .WIDTH (9)
  ) u_read_sync (
    .clk   (clk),
    .rst_n (xrst_in_n),
    .d     (fifo_rd_ptr_gray),
    .q     (read_gray)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      read_binary[bit_index] = ^(read_gray >> bit_index);
    end
  end

  assign record_gray_next = write_ptr[8:2] ^ (write_ptr[8:2] >> 1);

  // Receiving side. No record starts from this side's clear until the
  // sending side has left reset, and records due meanwhile are dropped and
  // counted.
  always_ff @(posedge clk or negedge xrst_in_n) begin
    if (!xrst_in_n) begin
      crossing_open <= 1'b0;
      read_ptr      <= '0;
    end else begin
      crossing_open <= 1'b1;
      read_ptr      <= read_binary;
    end
  end

  // Sending side. The record count only moves once all four entries are in.
  // A record already under way when the receiving side is cleared goes on
  // writing, and is lost with the FIFO contents.
  always_ff @(posedge clk or negedge xrst_out_n) begin
    if (!xrst_out_n) begin
      write_ptr        <= '0;
      fifo_wr_rec_gray <= '0;
    end else begin
      fifo_wr_rec_gray <= record_gray_next;
      if (write_now) begin
        write_ptr <= write_ptr + 9'd1;
      end
    end
  end

  // room for a whole record
  assign used = write_ptr - read_ptr;
  assign room = crossing_open && (used <= 9'd252);

  // ==========================================================================
  // Record sequencer
  // ==========================================================================
  logic       writing;
  logic [1:0] entry;
  logic       from_miss;
  logic       take;
  logic       start;
  logic [7:0] seq;

  // The loop record wins when both are waiting. Each source holds its word
  // until ready, so the entries are formatted straight from it.
  assign start     = !writing && !take && (record.valid || miss.valid);
  assign write_now = writing || (start && room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing    <= 1'b0;
      entry      <= '0;
      from_miss  <= 1'b0;
      take       <= 1'b0;
      drop_pulse <= 1'b0;
      seq        <= '0;
    end else begin
      take       <= 1'b0;
      drop_pulse <= 1'b0;

      if (writing) begin
        entry <= entry + 2'd1;
        if (entry == 2'd3) begin
          writing <= 1'b0;
          take    <= 1'b1;
        end
      end else if (start) begin
        from_miss <= !record.valid;
        seq       <= seq + 8'd1;
        if (room) begin
          writing <= 1'b1;
          entry   <= 2'd1;
        end else begin
          take       <= 1'b1;
          drop_pulse <= 1'b1;
        end
      end
    end
  end

  assign record_ready = take && !from_miss;
  assign miss_ready   = take && from_miss;

  // ==========================================================================
  // Entry formatting
  // ==========================================================================
  logic        use_miss;
  logic [1:0]  entry_index;
  logic [63:0] record_entry [4];
  logic [63:0] miss_entry [4];
  logic [63:0] entry_data;
  logic [7:0]  miss_flags;

  assign use_miss    = writing ? from_miss : !record.valid;
  assign entry_index = writing ? entry : 2'd0;

  // tracked record
  assign record_entry[0] = {seq, record.flags, record.dump_stamp};
  assign record_entry[1] = {record.chan, record.sat, record.dump_index, record.write_stamp};
  assign record_entry[2] = {record.phase, {(32-FW){record.freq[FW-1]}}, record.freq};
  assign record_entry[3] = {record.code_phase, record.magnitude, record.phase_error};

  // missed burst
  assign miss_flags = {1'b0, miss.reason, 4'b0000, 1'b1};

  assign miss_entry[0] = {seq, miss_flags, miss.stamp};
  assign miss_entry[1] = {miss.chan, miss.sat, 6'd0, miss.stamp};
  assign miss_entry[2] = '0;
  assign miss_entry[3] = '0;

  assign entry_data = use_miss ? miss_entry[entry_index] : record_entry[entry_index];

  // ==========================================================================
  // FIFO macros, bits 31:0 in u_fifo[0] and 63:32 in u_fifo[1]
  // ==========================================================================
  logic        write_men;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  // enable with the reset as data, address and data without reset
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_men <= 1'b0;
    end else begin
      write_men <= write_now;
    end
  end
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk) begin
    write_addr <= write_ptr[7:0];
    write_data <= entry_data;
  end

  for (genvar half = 0; half < 2; half++) begin : u_fifo
    logic [31:0] read_dout;

    trk_sram_dp256x32 u_fifo (
      .scan_en (scan_en),
      .a_clk   (clk),
      .a_men   (write_men),
      .a_addr  (write_addr),
      .a_din   (write_data[32*half +: 32]),
      .b_clk   (hclk),
      .b_men   (fifo_rd_en),
      .b_addr  (fifo_rd_addr),
      .b_dout  (read_dout)
    );

    // read data capture beside the macro
    always_ff @(posedge hclk) begin
      fifo_rd_data[32*half +: 32] <= read_dout;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The crossing reset chains have no clear, so they read unknown for two
  // edges after power-up; the core reset covers that time.
  always_ff @(posedge clk) begin
    if (rst_n && crossing_open) begin
      assert ($countones(record_gray_next ^ fifo_wr_rec_gray) <= 1)
        else $error("record count Gray code changed in more than one bit");
      assert (used <= 9'd256)
        else $error("read pointer passed the write pointer");
    end
    if (writing) begin
      assert (from_miss ? miss.valid : record.valid)
        else $error("record source withdrew its word before ready");
    end
  end

endmodule
