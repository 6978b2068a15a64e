// ----------------------------------------------------------------------------
// trk_ahb.sv : AHB-Lite slave, interrupt and FIFO read side
// ----------------------------------------------------------------------------

module trk_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        xrst_n,

  // AHB-Lite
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

endmodule
