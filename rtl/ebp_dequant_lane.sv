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
  // Stage 1: partial products, carry-save sum and normalize shift
  // ==========================================================================

  // Element magnitude
  // The magnitude is the inverted low bits plus the sign, and the sign is
  // summed as one more partial product, so no carry chain precedes the
  // multiplier. The element -128 gives 127 plus 1.
  logic       element_sign;
  logic [6:0] element_inverted;

  assign element_sign     = element[7];
  assign element_inverted = element[6:0] ^ {7{element_sign}};

  // Scale
  // A subnormal scale uses exponent 1 without the hidden bit.
  logic        scale_sign;
  logic [4:0]  scale_exponent;
  logic [9:0]  scale_fraction;
  logic [10:0] mantissa;
  logic [4:0]  effective_exponent;

  assign scale_sign         = scale[15];
  assign scale_exponent     = scale[14:10];
  assign scale_fraction     = scale[9:0];
  assign mantissa           = {scale_exponent != 5'd0, scale_fraction};
  assign effective_exponent = (scale_exponent == 5'd0) ? 5'd1 : scale_exponent;

  // Special operands
  logic special, special_nan, zero;

  assign special     = (scale_exponent == 5'h1F);
  assign special_nan = (scale_fraction != 10'd0) || (element == 8'd0);
  assign zero        = (element == 8'd0) || (mantissa == 11'd0);

  // Partial products
  // Seven rows come from the inverted element bits and one from the sign.
  logic [17:0] rows [8];

  always_comb begin
    for (int i = 0; i < 7; i++)
      rows[i] = element_inverted[i] ? 18'(mantissa) << i : 18'd0;
    rows[7] = element_sign ? 18'(mantissa) : 18'd0;
  end

  // Carry-save tree
  // Eight rows reduce to two in four levels of 3:2 compressors. Bits above
  // 17 are dropped because the product stays below 2^18.
  function automatic logic [35:0] compress(input logic [17:0] x, input logic [17:0] y,
                                           input logic [17:0] z);
    logic [17:0] total, carry;
    total = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {total, 18'(carry << 1)};
  endfunction

  logic [17:0] level1 [6];
  logic [17:0] level2 [4];
  logic [17:0] level3 [3];
  logic [17:0] level4 [2];

  assign {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
  assign level1[4]              = rows[6];
  assign level1[5]              = rows[7];

  assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);

  assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2]              = level2[3];

  assign {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);

  // Normalize shift
  // The shift is taken from the operands, before the product exists. The
  // product of two leads can carry one more bit, so after the shift the
  // product leads at bit 17 or bit 18.
  logic [7:0] magnitude;
  logic [3:0] mantissa_zeros;
  logic [2:0] magnitude_zeros;

  assign magnitude = element_sign ? 8'(-element) : element;

  always_comb begin
    mantissa_zeros = 4'd10;
    for (int i = 0; i <= 10; i++)
      if (mantissa[i]) mantissa_zeros = 4'(10 - i);
    magnitude_zeros = 3'd7;
    for (int i = 0; i <= 7; i++)
      if (magnitude[i]) magnitude_zeros = 3'(7 - i);
  end

  // Stage 1 registers
  // A product leading at bit 17 or 18 after the shift has the binary32
  // exponent scale exponent + 119 or 120, less the shift. The carry-save
  // pair is held as generate and propagate, which moves the first level of
  // the final add into this stage.
  logic        stage1_special, stage1_nan, stage1_zero, stage1_sign;
  logic [4:0]  stage1_shift;
  logic [7:0]  stage1_exponent_17, stage1_exponent_18;
  logic [17:0] stage1_generate, stage1_propagate;

  always_ff @(posedge clk) begin
    stage1_special     <= special;
    stage1_nan         <= special_nan;
    stage1_zero        <= zero;
    stage1_sign        <= scale_sign ^ element_sign;
    stage1_exponent_17 <= {3'd0, effective_exponent} + 8'd119;
    stage1_exponent_18 <= {3'd0, effective_exponent} + 8'd120;
    stage1_shift       <= {1'b0, mantissa_zeros} + {2'd0, magnitude_zeros};
    stage1_generate    <= level4[0] & level4[1];
    stage1_propagate   <= level4[0] ^ level4[1];
  end

  // ==========================================================================
  // Stage 2: carry-propagate add, normalize and pack
  // ==========================================================================

  // Both candidate exponents are formed beside the carry-propagate add.
  logic [17:0] full_product;
  logic [18:0] shifted;
  logic [7:0]  exponent_17, exponent_18;
  logic [31:0] result;

  assign full_product = stage1_propagate + 18'(stage1_generate << 1);
  assign shifted      = 19'(full_product) << stage1_shift;
  assign exponent_17  = stage1_exponent_17 - {3'd0, stage1_shift};
  assign exponent_18  = stage1_exponent_18 - {3'd0, stage1_shift};

  // Result select
  // A zero product takes the XOR of the signs, which leaves the sign of the
  // scale for a zero element.
  always_comb begin
    if (stage1_special)
      result = stage1_nan ? QUIET_NAN : {stage1_sign, 8'hFF, 23'd0};
    else if (stage1_zero)
      result = {stage1_sign, 31'd0};
    else if (shifted[18])
      result = {stage1_sign, exponent_18, shifted[17:1], 6'd0};
    else
      result = {stage1_sign, exponent_17, shifted[16:0], 6'd0};
  end

  // Output register
  always_ff @(posedge clk)
    product <= result;

endmodule
