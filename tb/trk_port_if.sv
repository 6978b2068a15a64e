// ----------------------------------------------------------------------------
// trk_port_if.sv : block ports and AHB-Lite protocol monitor
// ----------------------------------------------------------------------------

interface trk_port_if (
  input logic clk_core,
  input logic hclk
);

  logic        rst_core_n;
  logic        hresetn;
  logic [3:0]  smp_i;
  logic [3:0]  smp_q;
  logic        smp_valid;
  logic [47:0] tk_time;
  logic        tk_epoch;
  logic        irq;

  logic        hsel;
  logic [31:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // A transfer to another slave takes its ready from that slave, so the
  // block sees hready low while its own hreadyout is high. The testbench top
  // forms hready from these.
  logic        other_phase;
  logic        other_ready;
  int          errors;

  // ========================================================================
  // Protocol monitor
  // ========================================================================

  // ERROR takes two cycles: hresp high with hreadyout low, then both high.
  // Outside a data phase of this slave the answer is a zero-wait OKAY.
  logic previous_resp;
  logic previous_ready;
  logic data_phase;

  // outputs are judged only once hresetn has acted, since a simulation may
  // start from random flop values
  logic reset_seen;

  initial begin
    other_phase    = 1'b0;
    other_ready    = 1'b1;
    errors         = 0;
    previous_resp  = 1'b0;
    previous_ready = 1'b1;
    data_phase     = 1'b0;
    reset_seen     = 1'b0;
  end

  always @(negedge hclk) begin
    if (!hresetn) begin
      previous_resp  <= 1'b0;
      previous_ready <= 1'b1;
      reset_seen     <= 1'b1;
    end else if (reset_seen) begin
      if (hresp && hreadyout && !(previous_resp && !previous_ready)) begin
        errors++;
        $error("ahb: ERROR response without its first cycle (hreadyout low)");
      end
      if (previous_resp && !previous_ready && !(hresp && hreadyout)) begin
        errors++;
        $error("ahb: first ERROR cycle not followed by the second (hresp %0b hreadyout %0b)",
               hresp, hreadyout);
      end
      if (!data_phase && (!hreadyout || hresp)) begin
        errors++;
        $error("ahb: no transfer in its data phase, yet hreadyout %0b hresp %0b",
               hreadyout, hresp);
      end
      previous_resp  <= hresp;
      previous_ready <= hreadyout;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) data_phase <= 1'b0;
    else if (other_phase ? other_ready : hreadyout) data_phase <= hsel && htrans[1];
  end

endinterface
