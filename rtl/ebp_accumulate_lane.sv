// ============================================================================
// ebp_accumulate_lane.sv : dequantize and FP32 accumulate, one lane
// ============================================================================

module ebp_accumulate_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [7:0]  element,
  input  logic [15:0] scale,
  input  logic        zero,
  input  logic [31:0] word,
  output logic [31:0] sum
);

  logic lane_clk;

  ebp_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Element delay, stages B to D
  // The element waits for its buffer read rather than the product, which
  // saves a 32-bit stage.
  logic [7:0] element_b;
  logic [7:0] element_c;
  logic [7:0] element_d;

  always_ff @(posedge lane_clk) begin
    element_b <= element;
    element_c <= element_b;
    element_d <= element_c;
  end

  // Dequantize, stages D to F
  logic [31:0] product;

  ebp_dequant_lane u_dequant (
    .clk     (lane_clk),
    .element (element_d),
    .scale   (scale),
    .product (product)
  );

  // Accumulate, stages F to I
  // The first row of a bag adds to +0.0 in place of the buffer word. The
  // flag arrives a stage early and is held here to keep its fanout local.
  logic zero_f;

  always_ff @(posedge lane_clk) begin
    zero_f <= zero;
  end

  ebp_fp32_add u_accumulate (
    .clk (lane_clk),
    .a   (product),
    .b   (zero_f ? 32'd0 : word),
    .sum (sum)
  );

endmodule
