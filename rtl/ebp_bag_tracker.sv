// ============================================================================
// ebp_bag_tracker.sv : slot table, final-row test and bias sums
// ============================================================================

module ebp_bag_tracker
  import ebp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   bag_issue_valid,
  input  logic [SLOT_BITS-1:0]   bag_issue_slot,
  input  logic                   bag_issue_new,
  input  logic                   bag_issue_end,
  input  logic [SAMPLE_BITS-1:0] bag_issue_sample,
  input  logic [TABLE_BITS-1:0]  bag_issue_table,
  output logic [SLOTS-1:0]       slot_busy,

  input  logic                   beat_valid,
  input  logic                   beat_header,
  input  logic [15:0]            header_bias,
  input  logic [SLOT_BITS-1:0]   header_slot,

  output logic [SLOT_BITS-1:0]   row_slot,
  output logic                   row_first,
  output logic                   row_final,
  output logic                   row_context,
  output logic                   credit_release,

  output logic                   context_identity_write,
  output logic                   context_identity_index,
  output logic [SAMPLE_BITS-1:0] context_sample,
  output logic [TABLE_BITS-1:0]  context_table,
  output logic                   context_bias_write,
  output logic                   context_bias_index,
  output logic [31:0]            context_bias
);

  // ==========================================================================
  // Header stages
  // ==========================================================================

  // Stage 1 is the arbiter register, stage 3 has the slot from the tag table.
  logic header1_valid;
  logic header2_valid;
  logic header3_valid;

  assign header1_valid = beat_valid & beat_header;

  always_ff @(posedge clk) begin
    if (reset) begin
      header2_valid <= 1'b0;
      header3_valid <= 1'b0;
    end else begin
      header2_valid <= header1_valid;
      header3_valid <= header2_valid;
    end
  end

  // ==========================================================================
  // Slot table
  // ==========================================================================

  logic [SLOTS-1:0]       slot_closed;
  logic [SLOTS-1:0]       slot_first;
  logic [6:0]             slot_count [SLOTS];
  logic [SAMPLE_BITS-1:0] slot_sample [SLOTS];
  logic [TABLE_BITS-1:0]  slot_table [SLOTS];
  logic [31:0]            slot_bias_sum [SLOTS];

  // Final-row test
  // The header and an issue to the same slot meet at one update point, and
  // the test reads the merged count, so such an issue keeps the row from
  // being final.
  logic                 issue_same_slot;
  logic [6:0]           merged_count;
  logic                 merged_closed;
  logic                 header_first;
  logic                 header_final;

  assign issue_same_slot = bag_issue_valid & (bag_issue_slot == header_slot);
  assign merged_count    = slot_count[header_slot] + {6'd0, issue_same_slot} - 7'd1;
  assign merged_closed   = slot_closed[header_slot] | (issue_same_slot & bag_issue_end);
  assign header_first    = slot_first[header_slot];
  assign header_final    = merged_closed & (merged_count == 7'd0);

  // Bias write-back, from the bias pipeline below
  logic                 bias_write;
  logic [SLOT_BITS-1:0] bias_write_slot;
  logic [31:0]          bias_result;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic issue_here;
    logic new_here;
    logic header_here;
    logic bias_here;

    assign issue_here  = bag_issue_valid & (bag_issue_slot == s);
    assign new_here    = issue_here & bag_issue_new;
    assign header_here = header3_valid & (header_slot == s);
    assign bias_here   = bias_write & (bias_write_slot == s);

    // Counts and flags
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_busy[s]   <= 1'b0;
        slot_closed[s] <= 1'b0;
        slot_first[s]  <= 1'b0;
        slot_count[s]  <= 7'd0;
      end else begin
        slot_count[s] <= slot_count[s] + {6'd0, issue_here} - {6'd0, header_here};
        if (new_here) begin
          slot_busy[s]   <= 1'b1;
          slot_closed[s] <= bag_issue_end;
          slot_first[s]  <= 1'b1;
        end else begin
          slot_closed[s] <= slot_closed[s] | (issue_here & bag_issue_end);
          if (header_here) begin
            slot_first[s] <= 1'b0;
            slot_busy[s]  <= ~header_final;
          end
        end
      end
    end

    // Bag identity
    logic identity_clk;

    ebp_clock_gate u_identity_gate (
      .clk         (clk),
      .enable      (reset | new_here),
      .test_enable (scan_en),
      .gated_clk   (identity_clk)
    );

    logic [SAMPLE_BITS-1:0] sample;
    logic [TABLE_BITS-1:0]  table_id;

    always_ff @(posedge identity_clk) begin
      sample   <= bag_issue_sample;
      table_id <= bag_issue_table;
    end

    assign slot_sample[s] = sample;
    assign slot_table[s]  = table_id;

    // Bias sum
    logic bias_clk;

    ebp_clock_gate u_bias_gate (
      .clk         (clk),
      .enable      (reset | bias_here),
      .test_enable (scan_en),
      .gated_clk   (bias_clk)
    );

    logic [31:0] bias_sum;

    always_ff @(posedge bias_clk) begin
      bias_sum <= bias_result;
    end

    assign slot_bias_sum[s] = bias_sum;
  end

  // ==========================================================================
  // Row result
  // ==========================================================================

  // Final rows alternate between the two drain contexts.
  logic context_next;

  always_ff @(posedge clk) begin
    if (reset)
      context_next <= 1'b0;
    else if (header3_valid & header_final)
      context_next <= ~context_next;
  end

  always_ff @(posedge clk) begin
    if (header3_valid) begin
      row_slot    <= header_slot;
      row_first   <= header_first;
      row_final   <= header_final;
      row_context <= context_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      credit_release <= 1'b0;
    else
      credit_release <= header3_valid & ~header_final;
  end

  // Drain identity of a final row
  assign context_identity_write = header3_valid & header_final;
  assign context_identity_index = context_next;
  assign context_sample         = slot_sample[header_slot];
  assign context_table          = slot_table[header_slot];

  // ==========================================================================
  // Bias pipeline
  // ==========================================================================

  // The FP16 bias becomes FP32 through a multiply by one in stages 2 and 3,
  // and is added in stages 4 to 6 to the slot's sum, or to +0.0 for the first
  // row of a bag. A final row sends the sum to the drain and writes nothing
  // back, so its slot can take a new bag at once.
  logic                 bias4_valid;
  logic                 bias5_valid;
  logic                 bias6_valid;
  logic                 bias7_valid;
  logic [SLOT_BITS-1:0] bias4_slot;
  logic [SLOT_BITS-1:0] bias5_slot;
  logic [SLOT_BITS-1:0] bias6_slot;
  logic [SLOT_BITS-1:0] bias7_slot;
  logic                 bias4_final;
  logic                 bias5_final;
  logic                 bias6_final;
  logic                 bias7_final;
  logic                 bias4_context;
  logic                 bias5_context;
  logic                 bias6_context;
  logic                 bias7_context;

  always_ff @(posedge clk) begin
    if (reset) begin
      bias4_valid <= 1'b0;
      bias5_valid <= 1'b0;
      bias6_valid <= 1'b0;
      bias7_valid <= 1'b0;
    end else begin
      bias4_valid <= header3_valid;
      bias5_valid <= bias4_valid;
      bias6_valid <= bias5_valid;
      bias7_valid <= bias6_valid;
    end
  end

  always_ff @(posedge clk) begin
    bias4_slot    <= header_slot;
    bias5_slot    <= bias4_slot;
    bias6_slot    <= bias5_slot;
    bias7_slot    <= bias6_slot;
    bias4_final   <= header_final;
    bias5_final   <= bias4_final;
    bias6_final   <= bias5_final;
    bias7_final   <= bias6_final;
    bias4_context <= context_next;
    bias5_context <= bias4_context;
    bias6_context <= bias5_context;
    bias7_context <= bias6_context;
  end

  // Gated datapath
  logic pipeline_enable;
  logic pipeline_clk;

  assign pipeline_enable = reset | header1_valid | header2_valid | header3_valid
                         | bias4_valid | bias5_valid | bias6_valid;

  ebp_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  logic [15:0] bias_half;
  logic [31:0] bias_single;
  logic [31:0] bias_operand;

  always_ff @(posedge pipeline_clk) begin
    bias_half    <= header_bias;
    bias_operand <= header_first ? 32'd0 : slot_bias_sum[header_slot];
  end

  ebp_dequant_lane u_bias_convert (
    .clk     (pipeline_clk),
    .element (8'sd1),
    .scale   (bias_half),
    .product (bias_single)
  );

  ebp_fp32_add u_bias_add (
    .clk (pipeline_clk),
    .a   (bias_single),
    .b   (bias_operand),
    .sum (bias_result)
  );

  // Result
  assign bias_write      = bias7_valid & ~bias7_final;
  assign bias_write_slot = bias7_slot;

  assign context_bias_write = bias7_valid & bias7_final;
  assign context_bias_index = bias7_context;
  assign context_bias       = bias_result;

endmodule
