// ----------------------------------------------------------------------------
// trk_lane_wipe.sv : carrier wipe-off of one sample
// ----------------------------------------------------------------------------

module trk_lane_wipe (
  input  logic signed [3:0] sample_i,
  input  logic signed [3:0] sample_q,
  input  logic        [3:0] carrier,
  output logic signed [7:0] wiped_i,
  output logic signed [7:0] wiped_q
);

  // ==========================================================================
  // Carrier table
  // ==========================================================================
  function automatic logic signed [3:0] cosine(input logic [3:0] index);
    case (index)
      4'd0:    return 4'sd7;
      4'd1:    return 4'sd6;
      4'd2:    return 4'sd5;
      4'd3:    return 4'sd3;
      4'd4:    return 4'sd0;
      4'd5:    return -4'sd3;
      4'd6:    return -4'sd5;
      4'd7:    return -4'sd6;
      4'd8:    return -4'sd7;
      4'd9:    return -4'sd6;
      4'd10:   return -4'sd5;
      4'd11:   return -4'sd3;
      4'd12:   return 4'sd0;
      4'd13:   return 4'sd3;
      4'd14:   return 4'sd5;
      default: return 4'sd6;
    endcase
  endfunction

  logic signed [3:0] cos_value;
  logic signed [3:0] sin_value;

  assign cos_value = cosine(carrier);
  assign sin_value = cosine(carrier - 4'd4);

  // ==========================================================================
  // Rotation
  // ==========================================================================
  // The sums stay within 112 in magnitude, which eight bits hold.
  logic signed [7:0] i_cos;
  logic signed [7:0] q_sin;
  logic signed [7:0] q_cos;
  logic signed [7:0] i_sin;

  assign i_cos = sample_i * cos_value;
  assign q_sin = sample_q * sin_value;
  assign q_cos = sample_q * cos_value;
  assign i_sin = sample_i * sin_value;

  assign wiped_i = i_cos + q_sin;
  assign wiped_q = q_cos - i_sin;

endmodule
