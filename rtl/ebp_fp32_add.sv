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
  // subnormal values, so no denormal path is built. The compares use the
  // raw fields, because any subnormal still orders below every normal.
  logic        sign_a, sign_b;
  logic [7:0]  exponent_a, exponent_b;
  logic        zero_a, zero_b;
  logic [23:0] mantissa_a, mantissa_b;

  assign sign_a     = a[31];
  assign sign_b     = b[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign zero_a     = (exponent_a == 8'd0);
  assign zero_b     = (exponent_b == 8'd0);
  assign mantissa_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign mantissa_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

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

  // Exact zero sum
  // Equal magnitudes cancel and two zeros add to zero. Both are found here
  // to keep a wide zero detect off the adder output.
  logic zero_sum;

  assign zero_sum = (zero_a && zero_b) || ((a[30:0] == b[30:0]) && (sign_a != sign_b));

  // Align
  // Both operands are shifted by their own exponent difference, so the
  // shifters run beside the magnitude compare. The operand with the larger
  // exponent sees a wrapped difference of 32 or more and is dropped to its
  // sticky bit. The aligned value carries guard and round bits and then the
  // sticky bit. For a subtraction the shifted bits are inverted on the way
  // in and the shift fills with ones, which keeps the inversion off the
  // adder path. The sticky bit is never inverted.
  function automatic logic [26:0] align(input logic [23:0] mantissa, input logic [7:0] distance,
                                        input logic invert);
    logic [26:0] value;
    logic [25:0] shifted;
    logic [23:0] mask;
    logic        far;
    value   = {invert, mantissa ^ {24{invert}}, invert, invert};
    shifted = 26'($signed(value) >>> distance[4:0]);
    for (int i = 0; i < 24; i++)
      mask[i] = (5'(i + 2) < distance[4:0]);
    far = (distance[7:5] != 3'd0);
    if (far)
      return {{26{invert}}, mantissa != 24'd0};
    else
      return {shifted, (mantissa & mask) != 24'd0};
  endfunction

  logic        subtract;
  logic [26:0] aligned_a, aligned_b;

  assign subtract  = sign_a ^ sign_b;
  assign aligned_a = align(mantissa_a, exponent_b - exponent_a, subtract);
  assign aligned_b = align(mantissa_b, exponent_a - exponent_b, subtract);

  // Order by magnitude
  // The larger operand keeps its sign, so the difference is never negative.
  logic        a_larger;
  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [23:0] big_mantissa;
  logic [26:0] small_aligned;

  assign a_larger = (a[30:0] >= b[30:0]);

  assign big_sign      = a_larger ? sign_a : sign_b;
  assign big_exponent  = a_larger ? exponent_a : exponent_b;
  assign big_mantissa  = a_larger ? mantissa_a : mantissa_b;
  // The small operand is picked with AND-OR rather than a mux, because
  // synthesis would otherwise share one shifter behind a mux on its inputs
  // and put the compare in front of the shift.
  assign small_aligned = (aligned_b & {27{a_larger}}) | (aligned_a & {27{!a_larger}});

  // Stage 1 registers
  logic        stage1_special, stage1_nan, stage1_special_sign;
  logic        stage1_sign, stage1_subtract, stage1_zero_sum, stage1_zero_sign;
  logic [7:0]  stage1_exponent;
  logic [23:0] stage1_big;
  logic [26:0] stage1_small;

  always_ff @(posedge clk) begin
    stage1_special      <= special;
    stage1_nan          <= special_nan;
    stage1_special_sign <= special_sign;
    stage1_sign         <= big_sign;
    stage1_subtract     <= subtract;
    stage1_zero_sum     <= zero_sum;
    stage1_zero_sign    <= sign_a & sign_b;
    stage1_exponent     <= big_exponent;
    stage1_big          <= big_mantissa;
    stage1_small        <= small_aligned;
  end

  // ==========================================================================
  // Stage 2: add
  // ==========================================================================

  // The sticky bit passes straight to bit 0. For a subtraction the two's
  // complement of the sticky bit carries into bit 1 exactly when it is 0,
  // which completes the inverted subtrahend. The carry enters as the low
  // bit of a wider add.
  logic        carry_in;
  logic [26:0] upper_sum;
  logic [27:0] raw_sum;

  assign carry_in  = stage1_subtract & !stage1_small[0];
  assign upper_sum = 27'(({1'b0, stage1_big, 2'b00, 1'b1} + {stage1_subtract, stage1_small[26:1], carry_in}) >> 1);
  assign raw_sum   = {upper_sum, stage1_small[0]};

  // Stage 2 registers
  // A cancellation result has the exponent e - 2 - zeros, so it underflows
  // when the zero count reaches e - 2, and never from e = 28 up.
  logic        stage2_special, stage2_nan, stage2_special_sign;
  logic        stage2_sign, stage2_zero_sum, stage2_zero_sign;
  logic        stage2_cancel_safe;
  logic [4:0]  stage2_cancel_limit;
  logic [7:0]  stage2_exponent, stage2_exponent_minus1, stage2_exponent_plus1, stage2_exponent_plus2;
  logic [27:0] stage2_sum;

  always_ff @(posedge clk) begin
    stage2_special         <= stage1_special;
    stage2_nan             <= stage1_nan;
    stage2_special_sign    <= stage1_special_sign;
    stage2_sign            <= stage1_sign;
    stage2_zero_sum        <= stage1_zero_sum;
    stage2_zero_sign       <= stage1_zero_sign;
    stage2_exponent        <= stage1_exponent;
    stage2_exponent_minus1 <= stage1_exponent - 8'd1;
    stage2_exponent_plus1  <= stage1_exponent + 8'd1;
    stage2_exponent_plus2  <= stage1_exponent + 8'd2;
    stage2_sum             <= raw_sum;
    stage2_cancel_safe     <= (stage1_exponent >= 8'd28);
    stage2_cancel_limit    <= (stage1_exponent <= 8'd2) ? 5'd0 : 5'(stage1_exponent - 8'd2);
  end

  // ==========================================================================
  // Stage 3: round, normalize and pack
  // ==========================================================================

  // Rounding path
  // A carry out, a normalized sum or a one-bit cancellation is rounded. A
  // fraction of all ones rounds up to the next binade, where the fraction
  // becomes zero and the exponent steps up by one, to infinity at the top.
  logic        carry_out, normalized, cancel_one;
  logic [7:0]  round_exponent, round_exponent_next;
  logic [22:0] round_fraction;
  logic        round_lsb, round_bit, round_sticky, round_up;
  logic [23:0] rounded_fraction;
  logic [30:0] rounded;

  assign carry_out  = stage2_sum[27];
  assign normalized = stage2_sum[26];
  assign cancel_one = stage2_sum[25];

  always_comb begin
    if (carry_out) begin
      round_exponent      = stage2_exponent_plus1;
      round_exponent_next = stage2_exponent_plus2;
      round_fraction      = stage2_sum[26:4];
      round_lsb           = stage2_sum[4];
      round_bit           = stage2_sum[3];
      round_sticky        = |stage2_sum[2:0];
    end else if (normalized) begin
      round_exponent      = stage2_exponent;
      round_exponent_next = stage2_exponent_plus1;
      round_fraction      = stage2_sum[25:3];
      round_lsb           = stage2_sum[3];
      round_bit           = stage2_sum[2];
      round_sticky        = |stage2_sum[1:0];
    end else begin
      round_exponent      = stage2_exponent_minus1;
      round_exponent_next = stage2_exponent;
      round_fraction      = stage2_sum[24:2];
      round_lsb           = stage2_sum[2];
      round_bit           = stage2_sum[1];
      round_sticky        = stage2_sum[0];
    end
  end

  assign round_up         = round_bit & (round_sticky | round_lsb);
  assign rounded_fraction = {1'b0, round_fraction} + {23'd0, round_up};
  assign rounded          = rounded_fraction[23] ? {round_exponent_next, 23'd0}
                                                 : {round_exponent, rounded_fraction[22:0]};

  // Cancellation path
  // Deeper cancellation only arises from exponents at most one apart, and
  // such a result is exact. The two top bits are clear here, so zeros are
  // counted from bit 24 and the exponent drops by two more, written as a
  // one's complement add to fold in the extra one. Underflow compares the
  // zero count with a limit from stage 2 instead of waiting for the add.
  logic [4:0]  leading_zeros;
  logic [22:0] cancel_fraction;
  logic [7:0]  cancel_exponent;
  logic        cancel_underflow;

  always_comb begin
    leading_zeros = 5'd25;
    for (int i = 0; i <= 24; i++)
      if (stage2_sum[i]) leading_zeros = 5'(24 - i);
  end

  assign cancel_fraction  = 23'(stage2_sum[24:1] << leading_zeros);
  assign cancel_exponent  = stage2_exponent_minus1 + {3'b111, ~leading_zeros};
  assign cancel_underflow = !stage2_cancel_safe && (leading_zeros >= stage2_cancel_limit);

  // Result select
  // Results below the normal range are flushed to zero with their sign.
  logic [31:0] result;

  always_comb begin
    if (stage2_special)
      result = stage2_nan ? QUIET_NAN : {stage2_special_sign, 8'hFF, 23'd0};
    else if (stage2_zero_sum)
      result = {stage2_zero_sign, 31'd0};
    else if (carry_out && stage2_exponent == 8'd254)
      result = {stage2_sign, 8'hFF, 23'd0};
    else if (carry_out || normalized)
      result = {stage2_sign, rounded};
    else if (cancel_one)
      result = (stage2_exponent == 8'd1) ? {stage2_sign, 31'd0} : {stage2_sign, rounded};
    else if (cancel_underflow)
      result = {stage2_sign, 31'd0};
    else
      result = {stage2_sign, cancel_exponent, cancel_fraction};
  end

  // Output register
  always_ff @(posedge clk)
    sum <= result;

endmodule
