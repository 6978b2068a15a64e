// ----------------------------------------------------------------------------
// trk_loop_cordic.sv : vectoring CORDIC, one micro-rotation a cycle
// ----------------------------------------------------------------------------

module trk_loop_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic               rotate,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic [15:0]        angle,
  output logic [15:0]        magnitude
);

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [15:0]        z;
  logic [3:0]         iteration;

  // ==========================================================================
  // Arctangent table
  // ==========================================================================
  logic [15:0] step_angle;

  always_comb begin
    case (iteration)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      4'd13:   step_angle = 16'd1;
      4'd14:   step_angle = 16'd1;
      default: step_angle = 16'd0;
    endcase
  end

  // ==========================================================================
  // Pre-rotation into the right half-plane
  // ==========================================================================
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic               flip;

  assign flip    = in_i[15];
  assign start_x = flip ? -20'(in_i) : 20'(in_i);
  assign start_y = flip ? -20'(in_q) : 20'(in_q);

  // ==========================================================================
  // Micro-rotation
  // ==========================================================================
  logic signed [19:0] shifted_x;
  logic signed [19:0] shifted_y;
  logic               down;

  assign shifted_x = x >>> iteration;
  assign shifted_y = y >>> iteration;
  assign down      = !y[19];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x         <= '0;
      y         <= '0;
      z         <= '0;
      iteration <= '0;
    end else if (load) begin
      x         <= start_x;
      y         <= start_y;
      z         <= flip ? 16'h8000 : 16'h0000;
      iteration <= '0;
    end else if (rotate) begin
      iteration <= iteration + 4'd1;
      if (down) begin
        x <= x + shifted_y;
        y <= y - shifted_x;
        z <= z + step_angle;
      end else begin
        x <= x - shifted_y;
        y <= y + shifted_x;
        z <= z - step_angle;
      end
    end
  end

  assign angle     = z;
  assign magnitude = x[16:1];

endmodule
