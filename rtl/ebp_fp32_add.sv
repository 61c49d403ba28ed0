// ============================================================================
// ebp_fp32_add.sv : pipelined binary32 adder, round to nearest even
// ============================================================================

module ebp_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // ==========================================================================
  // Stage 1: classify, swap and align
  // ==========================================================================

  // Unpack
  // An exponent of 0 is read as a signed zero. The block never produces
  // subnormal values, so no denormal path is built.
  logic        sign_a, sign_b;
  logic [7:0]  exponent_a, exponent_b;
  logic [22:0] fraction_a, fraction_b;
  logic [30:0] magnitude_a, magnitude_b;

  assign sign_a     = a[31];
  assign sign_b     = b[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign fraction_a = (exponent_a == 8'd0) ? 23'd0 : a[22:0];
  assign fraction_b = (exponent_b == 8'd0) ? 23'd0 : b[22:0];

  assign magnitude_a = {exponent_a, fraction_a};
  assign magnitude_b = {exponent_b, fraction_b};

  // Special operands
  logic a_is_nan, b_is_nan, a_is_inf, b_is_inf;
  logic special, special_nan, special_sign;

  assign a_is_nan = (exponent_a == 8'hFF) && (a[22:0] != 23'd0);
  assign b_is_nan = (exponent_b == 8'hFF) && (b[22:0] != 23'd0);
  assign a_is_inf = (exponent_a == 8'hFF) && (a[22:0] == 23'd0);
  assign b_is_inf = (exponent_b == 8'hFF) && (b[22:0] == 23'd0);

  assign special      = (exponent_a == 8'hFF) || (exponent_b == 8'hFF);
  assign special_nan  = a_is_nan || b_is_nan || (a_is_inf && b_is_inf && (sign_a != sign_b));
  assign special_sign = a_is_inf ? sign_a : sign_b;

  // Align
  // Both operands are shifted by their own exponent difference, so the
  // shifters run beside the magnitude compare. The operand with the larger
  // exponent sees a wrapped difference of 32 or more and is cleared.
  // The aligned value carries guard and round bits and one sticky bit.
  function automatic logic [26:0] align(input logic [23:0] mantissa, input logic [7:0] distance);
    logic [25:0] shifted;
    logic [23:0] mask;
    logic        far;
    shifted = {mantissa, 2'b00} >> distance[4:0];
    for (int i = 0; i < 24; i++)
      mask[i] = (5'(i + 2) < distance[4:0]);
    far = (distance[7:5] != 3'd0);
    return far ? {26'd0, mantissa != 24'd0} : {shifted, (mantissa & mask) != 24'd0};
  endfunction

  logic [23:0] mantissa_a, mantissa_b;
  logic [26:0] aligned_a, aligned_b;

  assign mantissa_a = {exponent_a != 8'd0, fraction_a};
  assign mantissa_b = {exponent_b != 8'd0, fraction_b};
  assign aligned_a  = align(mantissa_a, exponent_b - exponent_a);
  assign aligned_b  = align(mantissa_b, exponent_a - exponent_b);

  // Order by magnitude
  // The larger operand keeps its sign, so the difference is never negative.
  logic        a_larger;
  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [23:0] big_mantissa;
  logic [26:0] small_aligned;

  assign a_larger = (magnitude_a >= magnitude_b);

  assign big_sign      = a_larger ? sign_a : sign_b;
  assign big_exponent  = a_larger ? exponent_a : exponent_b;
  assign big_mantissa  = a_larger ? mantissa_a : mantissa_b;
  assign small_aligned = a_larger ? aligned_b : aligned_a;

  // Stage 1 registers
  logic        stage1_special, stage1_nan, stage1_special_sign;
  logic        stage1_sign, stage1_subtract, stage1_zero_sign;
  logic [7:0]  stage1_exponent;
  logic [23:0] stage1_big;
  logic [26:0] stage1_small;

  always_ff @(posedge clk) begin
    stage1_special      <= special;
    stage1_nan          <= special_nan;
    stage1_special_sign <= special_sign;
    stage1_sign         <= big_sign;
    stage1_subtract     <= sign_a ^ sign_b;
    stage1_zero_sign    <= sign_a & sign_b;
    stage1_exponent     <= big_exponent;
    stage1_big          <= big_mantissa;
    stage1_small        <= small_aligned;
  end

  // ==========================================================================
  // Stage 2: add, pick the rounding bits and count leading zeros
  // ==========================================================================

  logic [27:0] big_extended, small_extended, raw_sum;

  assign big_extended   = {1'b0, stage1_big, 3'b000};
  assign small_extended = {1'b0, stage1_small};
  assign raw_sum        = stage1_subtract ? big_extended - small_extended
                                          : big_extended + small_extended;

  // Rounding path
  // A carry out, a normalized sum or a one-bit cancellation is rounded.
  // Deeper cancellation only arises from exponents at most one apart, and
  // such a result is exact, so it skips rounding.
  logic        carry_out, normalized, cancel_one;
  logic [7:0]  exponent_up, exponent_down;
  logic [7:0]  round_exponent;
  logic [22:0] round_fraction;
  logic        round_lsb, round_bit, round_sticky, round_up;

  assign carry_out  = raw_sum[27];
  assign normalized = raw_sum[26];
  assign cancel_one = raw_sum[25];

  assign exponent_up   = stage1_exponent + 8'd1;
  assign exponent_down = stage1_exponent - 8'd1;

  always_comb begin
    if (carry_out) begin
      round_exponent = exponent_up;
      round_fraction = raw_sum[26:4];
      round_lsb      = raw_sum[4];
      round_bit      = raw_sum[3];
      round_sticky   = |raw_sum[2:0];
    end else if (normalized) begin
      round_exponent = stage1_exponent;
      round_fraction = raw_sum[25:3];
      round_lsb      = raw_sum[3];
      round_bit      = raw_sum[2];
      round_sticky   = |raw_sum[1:0];
    end else begin
      round_exponent = exponent_down;
      round_fraction = raw_sum[24:2];
      round_lsb      = raw_sum[2];
      round_bit      = raw_sum[1];
      round_sticky   = raw_sum[0];
    end
  end

  assign round_up = round_bit & (round_sticky | round_lsb);

  // Cancellation path
  // The two top bits are clear here, so zeros are counted from bit 24.
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd25;
    for (int i = 0; i <= 24; i++)
      if (raw_sum[i]) leading_zeros = 5'(24 - i);
  end

  // Fixed results
  // Special operands, a zero sum, overflow on the carry path and a one-bit
  // cancellation below the normal range are settled here. Results below the
  // normal range are flushed to zero with their sign.
  logic        fixed;
  logic [31:0] fixed_result;

  always_comb begin
    fixed        = 1'b1;
    fixed_result = {stage1_sign, 31'd0};
    if (stage1_special)
      fixed_result = stage1_nan ? QUIET_NAN : {stage1_special_sign, 8'hFF, 23'd0};
    else if (raw_sum == 28'd0)
      fixed_result = {stage1_zero_sign, 31'd0};
    else if (carry_out && stage1_exponent == 8'd254)
      fixed_result = {stage1_sign, 8'hFF, 23'd0};
    else if (!carry_out && !normalized && cancel_one && stage1_exponent == 8'd1)
      fixed_result = {stage1_sign, 31'd0};
    else
      fixed = 1'b0;
  end

  // Stage 2 registers
  logic        stage2_fixed, stage2_rounding, stage2_round_up, stage2_sign;
  logic [31:0] stage2_fixed_result;
  logic [30:0] stage2_round_value;
  logic [4:0]  stage2_leading_zeros;
  logic [23:0] stage2_cancel_bits;
  logic [7:0]  stage2_exponent_down;

  always_ff @(posedge clk) begin
    stage2_fixed         <= fixed;
    stage2_fixed_result  <= fixed_result;
    stage2_rounding      <= carry_out || normalized || cancel_one;
    stage2_round_up      <= round_up;
    stage2_round_value   <= {round_exponent, round_fraction};
    stage2_sign          <= stage1_sign;
    stage2_leading_zeros <= leading_zeros;
    stage2_cancel_bits   <= raw_sum[24:1];
    stage2_exponent_down <= exponent_down;
  end

  // ==========================================================================
  // Stage 3: round, normalize and pack
  // ==========================================================================

  // A fraction of all ones rounds up into the exponent field, which yields
  // the next binade or infinity without a separate adjust.
  logic [30:0] rounded;

  assign rounded = stage2_round_value + {30'd0, stage2_round_up};

  // Cancellation shift
  // The exponent drops by two plus the zero count, written as a one's
  // complement add to fold in the extra one.
  logic [22:0] cancel_fraction;
  logic [8:0]  cancel_exponent;
  logic        cancel_underflow;

  assign cancel_fraction  = 23'(stage2_cancel_bits << stage2_leading_zeros);
  assign cancel_exponent  = {1'b0, stage2_exponent_down} + {4'b1111, ~stage2_leading_zeros};
  assign cancel_underflow = cancel_exponent[8] || (cancel_exponent[7:0] == 8'd0);

  // Result select
  logic [31:0] result;

  always_comb begin
    if (stage2_fixed)
      result = stage2_fixed_result;
    else if (stage2_rounding)
      result = {stage2_sign, rounded};
    else if (cancel_underflow)
      result = {stage2_sign, 31'd0};
    else
      result = {stage2_sign, cancel_exponent[7:0], cancel_fraction};
  end

  // Output register
  always_ff @(posedge clk)
    sum <= result;

endmodule
