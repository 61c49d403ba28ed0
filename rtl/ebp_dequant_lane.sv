// ============================================================================
// ebp_dequant_lane.sv : int8 element times binary16 scale, exact
// ============================================================================

module ebp_dequant_lane (
  input  logic        clk,
  input  logic [7:0]  element,
  input  logic [15:0] scale,
  output logic [31:0] product
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // ==========================================================================
  // Stage 1: unpack and multiply
  // ==========================================================================

  // Element magnitude
  // The element -128 negates to 8'h80, which is read as unsigned 128.
  logic       element_sign;
  logic [7:0] magnitude;

  assign element_sign = element[7];
  assign magnitude    = element_sign ? 8'(-element) : element;

  // Scale
  // A subnormal scale uses exponent 1 without the hidden bit.
  logic        scale_sign;
  logic [4:0]  scale_exponent;
  logic [9:0]  scale_fraction;
  logic [10:0] scale_mantissa;
  logic [4:0]  effective_exponent;

  assign scale_sign         = scale[15];
  assign scale_exponent     = scale[14:10];
  assign scale_fraction     = scale[9:0];
  assign scale_mantissa     = {scale_exponent != 5'd0, scale_fraction};
  assign effective_exponent = (scale_exponent == 5'd0) ? 5'd1 : scale_exponent;

  // Special operands
  logic special, special_nan;

  assign special     = (scale_exponent == 5'h1F);
  assign special_nan = (scale_fraction != 10'd0) || (element == 8'd0);

  // Stage 1 registers
  // The binary32 exponent of a product whose leading one sits at bit 17 is
  // the scale exponent plus 119, prepared here for the normalize stage.
  logic        stage1_special, stage1_nan, stage1_sign;
  logic [7:0]  stage1_exponent;
  logic [17:0] stage1_product;

  always_ff @(posedge clk) begin
    stage1_special  <= special;
    stage1_nan      <= special_nan;
    stage1_sign     <= scale_sign ^ element_sign;
    stage1_exponent <= {3'd0, effective_exponent} + 8'd119;
    stage1_product  <= 18'(scale_mantissa * magnitude);
  end

  // ==========================================================================
  // Stage 2: normalize and pack
  // ==========================================================================

  logic [4:0]  leading_zeros;
  logic [16:0] normalized;
  logic [31:0] result;

  always_comb begin
    leading_zeros = 5'd18;
    for (int i = 0; i <= 17; i++)
      if (stage1_product[i]) leading_zeros = 5'(17 - i);
  end

  assign normalized = 17'(stage1_product << leading_zeros);

  // Result select
  // A zero product takes the XOR of the signs, which leaves the sign of the
  // scale for a zero element.
  always_comb begin
    if (stage1_special)
      result = stage1_nan ? QUIET_NAN : {stage1_sign, 8'hFF, 23'd0};
    else if (stage1_product == 18'd0)
      result = {stage1_sign, 31'd0};
    else
      result = {stage1_sign, stage1_exponent - {3'd0, leading_zeros}, normalized, 6'd0};
  end

  // Output register
  always_ff @(posedge clk)
    product <= result;

endmodule
