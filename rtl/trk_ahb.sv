// ----------------------------------------------------------------------------
// trk_ahb.sv : AHB-Lite slave, interrupt and FIFO read side
// ----------------------------------------------------------------------------

module trk_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        xrst_in_n,
  input  logic        xrst_out_n,

  // AHB-Lite
  input  logic        hsel,
  // The SoC decodes haddr[31:12] into hsel, and SEQ is served like NONSEQ.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // crossing to the core-domain registers
  output logic        xreq_toggle,
  output logic        xreq_write,
  output logic [7:0]  xreq_addr,
  output logic [31:0] xreq_wdata,
  input  logic        xack_toggle,
  input  logic        xack_err,
  input  logic [31:0] xack_rdata,

  // measurement FIFO read side
  input  logic [6:0]  fifo_wr_rec_gray,
  output logic [8:0]  fifo_rd_ptr_gray,
  output logic        fifo_rd_en,
  output logic [7:0]  fifo_rd_addr,
  input  logic [63:0] fifo_rd_data
);

  localparam logic [31:0] ID_VALUE = 32'h4A54524B;

  // ==========================================================================
  // Crossing state, hclk side
  // ==========================================================================
  logic       core_ready;
  logic       ack_toggle;
  logic [6:0] record_gray;
  logic [6:0] record_count;
  logic [8:0] read_ptr;
  logic [8:0] read_ptr_next;
  logic [8:0] read_gray_next;
  logic [8:0] available;
  logic [8:0] available_next;
  logic       pop;

  trk_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (xrst_in_n),
    .d     (xack_toggle),
    .q     (ack_toggle)
  );

  trk_sync #(
    .WIDTH (7)
  ) u_record_sync (
    .clk   (hclk),
    .rst_n (xrst_in_n),
    .d     (fifo_wr_rec_gray),
    .q     (record_gray)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      record_count[bit_index] = ^(record_gray >> bit_index);
    end
  end

  assign read_ptr_next  = pop ? read_ptr + 9'd1 : read_ptr;
  assign read_gray_next = read_ptr ^ (read_ptr >> 1);
  assign available_next = {record_count, 2'b00} - read_ptr;

  // Receiving side. core_ready rises at the edge that releases the sending
  // side, so the first request finds xreq_toggle out of reset.
  always_ff @(posedge hclk or negedge xrst_in_n) begin
    if (!xrst_in_n) begin
      core_ready <= 1'b0;
      available  <= '0;
    end else begin
      core_ready <= 1'b1;
      available  <= available_next;
    end
  end

  // sending side
  always_ff @(posedge hclk or negedge xrst_out_n) begin
    if (!xrst_out_n) begin
      read_ptr         <= '0;
      fifo_rd_ptr_gray <= '0;
    end else begin
      read_ptr         <= read_ptr_next;
      fifo_rd_ptr_gray <= read_gray_next;
    end
  end

  // ==========================================================================
  // Address phase decode
  // ==========================================================================
  logic [11:0] offset;
  logic        accept;
  logic        word_ok;
  logic        hit_id;
  logic        hit_hstatus;
  logic        hit_irq_ctrl;
  logic        hit_fifo_lo;
  logic        hit_fifo_hi;
  logic        hit_core;

  assign offset  = haddr[11:0];
  assign accept  = hsel && hready && htrans[1];
  assign word_ok = (hsize == 3'b010) && (haddr[1:0] == 2'b00);

  assign hit_id       = offset == 12'h000;
  assign hit_hstatus  = offset == 12'h004;
  assign hit_irq_ctrl = offset == 12'h008;
  assign hit_fifo_lo  = offset == 12'h010;
  assign hit_fifo_hi  = offset == 12'h014;
  assign hit_core     = offset[11:8] == 4'h1;

  // ==========================================================================
  // Interrupt control
  // ==========================================================================
  logic       irq_write;
  logic       irq_enable;
  logic [6:0] irq_threshold;
  logic       irq_enable_now;
  logic [6:0] irq_threshold_now;
  logic [6:0] irq_records_needed;

  // A read right behind a write sees the new value.
  assign irq_enable_now    = irq_write ? hwdata[0] : irq_enable;
  assign irq_threshold_now = irq_write ? hwdata[14:8] : irq_threshold;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable    <= 1'b0;
      irq_threshold <= 7'd1;
    end else begin
      irq_enable    <= irq_enable_now;
      irq_threshold <= irq_threshold_now;
    end
  end

  // threshold 0 acts as 1
  assign irq_records_needed = (irq_threshold == 7'd0) ? 7'd1 : irq_threshold;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable && (available[8:2] >= irq_records_needed);
    end
  end

  // ==========================================================================
  // Transfer sequencer
  // ==========================================================================
  typedef enum logic [2:0] {
    READY,
    ERROR_FIRST,
    CORE_DATA,
    CORE_WAIT,
    FIFO_READ,
    FIFO_WAIT,
    FIFO_TAKE
  } state_t;

  state_t      state;
  logic        fifo_high;
  logic        fifo_read;
  logic        load_request;
  logic        load_wdata;
  logic        request_pending;
  logic [31:0] hclk_register_data;

  assign request_pending = xreq_toggle != ack_toggle;

  assign fifo_read = (state == READY) && accept && word_ok && !hwrite
                  && (hit_fifo_lo || hit_fifo_hi) && (available != 9'd0);

  // hclk register read data
  always_comb begin
    hclk_register_data = '0;
    if (hit_id) begin
      hclk_register_data = ID_VALUE;
    end
    if (hit_hstatus) begin
      hclk_register_data = {7'd0, available, 15'd0, core_ready};
    end
    if (hit_irq_ctrl) begin
      hclk_register_data = {17'd0, irq_threshold_now, 7'd0, irq_enable_now};
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state     <= READY;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
      irq_write <= 1'b0;
      fifo_high <= 1'b0;
    end else begin
      irq_write <= 1'b0;

      case (state)
        READY: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          if (accept) begin
            if (!word_ok) begin
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
              state     <= ERROR_FIRST;
            end else if (hit_core) begin
              if (!core_ready) begin
                hreadyout <= 1'b0;
                hresp     <= 1'b1;
                state     <= ERROR_FIRST;
              end else begin
                hreadyout <= 1'b0;
                state     <= hwrite ? CORE_DATA : CORE_WAIT;
              end
            end else if (hit_irq_ctrl) begin
              irq_write <= hwrite;
              hrdata    <= hclk_register_data;
            end else if ((hit_id || hit_hstatus) && !hwrite) begin
              hrdata <= hclk_register_data;
            end else if (fifo_read) begin
              hreadyout <= 1'b0;
              fifo_high <= hit_fifo_hi;
              state     <= FIFO_READ;
            end else begin
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
              state     <= ERROR_FIRST;
            end
          end
        end

        ERROR_FIRST: begin
          hreadyout <= 1'b1;
          state     <= READY;
        end

        CORE_DATA: begin
          if (!core_ready) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else begin
            state <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (!core_ready) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (!request_pending) begin
            if (xack_err) begin
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              hreadyout <= 1'b1;
              hrdata    <= xack_rdata;
              state     <= READY;
            end
          end
        end

        FIFO_READ: begin
          state <= FIFO_WAIT;
        end

        FIFO_WAIT: begin
          state <= FIFO_TAKE;
        end

        FIFO_TAKE: begin
          if (!core_ready) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else begin
            hreadyout <= 1'b1;
            hrdata    <= fifo_high ? fifo_rd_data[63:32] : fifo_rd_data[31:0];
            state     <= READY;
          end
        end

        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // FIFO_HI pops as the read is issued. The slot can only be rewritten after
  // the new pointer has crossed to the core side, well after the macro read.
  assign pop = fifo_read && hit_fifo_hi;

  // ==========================================================================
  // Core register request
  // ==========================================================================
  // The sending flops are cleared some cycles after hresetn falls, so
  // hresetn gates their loads as data, to refuse a transfer during the reset.
  assign load_request = hresetn && (state == READY) && accept && word_ok && hit_core && core_ready;
  assign load_wdata   = hresetn && (state == CORE_DATA) && core_ready;

  // A read toggles with its address, a write one cycle later with its data.
  always_ff @(posedge hclk or negedge xrst_out_n) begin
    if (!xrst_out_n) begin
      xreq_toggle <= 1'b0;
      xreq_write  <= 1'b0;
      xreq_addr   <= '0;
      xreq_wdata  <= '0;
    end else begin
      if (load_request) begin
        xreq_write <= hwrite;
        xreq_addr  <= haddr[7:0];
        if (!hwrite) begin
          xreq_toggle <= !xreq_toggle;
        end
      end
      if (load_wdata) begin
        xreq_wdata  <= hwdata;
        xreq_toggle <= !xreq_toggle;
      end
    end
  end

  // ==========================================================================
  // FIFO read port
  // ==========================================================================
  // enable with the reset as data, address without reset
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fifo_rd_en <= 1'b0;
    end else begin
      fifo_rd_en <= fifo_read;
    end
  end
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge hclk) begin
    if (fifo_read) begin
      fifo_rd_addr <= read_ptr[7:0];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The crossing reset chains have no clear, so they read unknown for two
  // edges after power-up; hresetn covers that time.
  always_ff @(posedge hclk) begin
    if (hresetn && core_ready) begin
      assert ($countones(read_gray_next ^ fifo_rd_ptr_gray) <= 1)
        else $error("read pointer Gray code changed in more than one bit");
      assert (available_next <= 9'd256)
        else $error("read pointer passed the synchronized write pointer");
      assert (!(load_request && request_pending))
        else $error("request address changed while waiting");
      assert (!(load_wdata && request_pending))
        else $error("request data changed while waiting");
    end
  end

endmodule
