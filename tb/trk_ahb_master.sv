// ----------------------------------------------------------------------------
// trk_ahb_master.sv : AHB-Lite master with pipelined transfers
// ----------------------------------------------------------------------------

package trk_ahb_pkg;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int         HANG   = 200;

  typedef struct {
    logic [31:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          select;
    logic [31:0] rdata;
    bit          error;
    bit          abandoned;
    int          waits;
  } ahb_transfer_t;

  function automatic ahb_transfer_t transfer(logic [31:0] addr, bit write,
                                             logic [31:0] wdata = '0,
                                             logic [2:0] size = 3'd2, bit select = 1);
    ahb_transfer_t t;
    t.addr      = addr;
    t.write     = write;
    t.size      = size;
    t.wdata     = wdata;
    t.select    = select;
    t.rdata     = '0;
    t.error     = 0;
    t.abandoned = 0;
    t.waits     = 0;
    return t;
  endfunction

  class trk_ahb_master;
    virtual trk_port_if bus;
    ahb_transfer_t     jobs[$];
    bit                busy;
    int                other_waits;
    int                errors;

    function new(virtual trk_port_if bus);
      this.bus    = bus;
      busy        = 0;
      other_waits = 0;
      errors      = 0;
      bus.hsel    = 1'b0;
      bus.haddr   = '0;
      bus.htrans  = IDLE;
      bus.hwrite  = 1'b0;
      bus.hsize   = 3'd2;
      bus.hwdata  = '0;
    endfunction

    task lock();
      while (busy) @(posedge bus.hclk);
      busy = 1;
    endtask

    function void unlock();
      busy = 0;
    endfunction

    function void drive_address(ahb_transfer_t t);
      bus.hsel   <= t.select;
      bus.haddr  <= t.addr;
      bus.htrans <= NONSEQ;
      bus.hwrite <= t.write;
      bus.hsize  <= t.size;
    endfunction

    function void drive_idle();
      bus.hsel   <= 1'b0;
      bus.htrans <= IDLE;
      bus.hwrite <= 1'b0;
    endfunction

    // Runs the jobs back to back, each address phase in the previous data
    // phase. With at_edge set the first address phase goes out on the edge
    // that the caller has just waited for.
    task run(bit at_edge = 0);
      int count;
      count = jobs.size();
      if (count == 0) return;

      if (!at_edge) begin
        @(posedge bus.hclk);
        if (!bus.hresetn) begin
          foreach (jobs[i]) jobs[i].abandoned = 1;
          return;
        end
      end
      drive_address(jobs[0]);

      for (int i = 0; i < count; i++) begin
        @(posedge bus.hclk);
        bus.hwdata <= jobs[i].wdata;
        if (i + 1 < count) drive_address(jobs[i + 1]);
        else drive_idle();

        // another slave answers with its own wait states
        bus.other_phase = !jobs[i].select;
        bus.other_ready = other_waits == 0;

        forever begin
          @(negedge bus.hclk);
          if (!bus.hresetn) begin
            for (int k = i; k < count; k++) jobs[k].abandoned = 1;
            bus.other_phase = 1'b0;
            drive_idle();
            return;
          end
          if (bus.other_phase ? bus.other_ready : bus.hreadyout) break;
          jobs[i].waits++;
          if (bus.other_phase) bus.other_ready = jobs[i].waits >= other_waits;
          if (jobs[i].waits > HANG) begin
            errors++;
            $error("ahb: transfer to 0x%03h hangs after %0d wait states", jobs[i].addr[11:0],
                   jobs[i].waits);
            for (int k = i; k < count; k++) jobs[k].abandoned = 1;
            drive_idle();
            return;
          end
        end

        if (bus.other_phase) begin
          jobs[i].rdata = '0;
          jobs[i].error = 0;
        end else begin
          jobs[i].rdata = bus.hrdata;
          jobs[i].error = bus.hresp;
        end
      end

      @(posedge bus.hclk);
      bus.other_phase = 1'b0;
      bus.other_ready = 1'b1;
    endtask

    task access(ahb_transfer_t t, output ahb_transfer_t result);
      lock();
      jobs.delete();
      jobs.push_back(t);
      run();
      result = jobs[0];
      unlock();
    endtask
  endclass

endpackage
