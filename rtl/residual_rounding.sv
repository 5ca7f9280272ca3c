// One profile component rounded by its site's shift and saturated to a 16-bit residual.
module residual_rounding (
  input  logic signed [31:0] profile,
  input  logic [3:0]         shift,
  output logic signed [15:0] residual
);

  // Shifting twice the profile puts the rounding half in bit 0, so the round is one increment.
  logic [16:0] scaled;
  logic [16:0] low_sum;
  logic        low_carry;
  logic [15:0] upper_mask;
  logic        upper_zero;
  logic        upper_ones;
  logic        fits;

  assign scaled = 17'({profile[30:0], 1'b0} >> shift);

  // ROUNDING INCREMENT
  assign {low_carry, low_sum} = {1'b0, scaled} + 18'd1;

  // SATURATION
  // The range check reads profile[31:16+shift] directly so that it runs beside the increment.
  assign upper_mask = 16'hFFFF << shift;
  assign upper_zero = ~|(profile[31:16] & upper_mask);
  assign upper_ones = &(profile[31:16] | ~upper_mask);
  assign fits       = (low_carry | low_sum[16]) ? upper_ones : upper_zero;
  assign residual   = fits ? signed'(low_sum[16:1]) : {profile[31], {15{~profile[31]}}};

endmodule
