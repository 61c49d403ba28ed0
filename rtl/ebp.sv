// ============================================================================
// ebp.sv : embedding-bag gather and pooling tile
// ============================================================================

module ebp
  import ebp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   idx_valid,
  output logic                   idx_ready,
  input  logic [63:0]            idx_data,

  output logic                   req0_valid,
  input  logic                   req0_ready,
  output logic [ADDR_BITS-1:0]   req0_addr,
  output logic [TAG_BITS-1:0]    req0_tag,

  output logic                   req1_valid,
  input  logic                   req1_ready,
  output logic [ADDR_BITS-1:0]   req1_addr,
  output logic [TAG_BITS-1:0]    req1_tag,

  input  logic                   ret0_valid,
  output logic                   ret0_ready,
  input  logic [63:0]            ret0_data,
  input  logic [TAG_BITS-1:0]    ret0_tag,

  input  logic                   ret1_valid,
  output logic                   ret1_ready,
  input  logic [63:0]            ret1_data,
  input  logic [TAG_BITS-1:0]    ret1_tag,

  output logic                   pool_valid,
  input  logic                   pool_ready,
  output logic [127:0]           pool_data,
  output logic [SAMPLE_BITS-1:0] pool_sample,
  output logic [TABLE_BITS-1:0]  pool_table,
  output logic                   pool_last,

  output logic                   err_tag,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]             scan_out
);

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // The chains are stitched by the flow.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Index front end and request steering
  // ==========================================================================

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_pop;

  ebp_index_frontend u_index_frontend (
    .clk        (clk),
    .reset      (reset),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .idx_valid  (idx_valid),
    .idx_ready  (idx_ready),
    .idx_data   (idx_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop)
  );

  logic                   tag_available;
  logic [TAG_BITS-1:0]    free_tag;
  logic                   issue_valid;
  logic [TAG_BITS-1:0]    issue_tag;
  logic [SLOT_BITS-1:0]   issue_slot;
  logic                   load0_valid;
  logic [TAG_BITS-1:0]    load0_tag;
  logic                   load1_valid;
  logic [TAG_BITS-1:0]    load1_tag;
  logic [SLOTS-1:0]       slot_busy;
  logic                   bag_issue_valid;
  logic [SLOT_BITS-1:0]   bag_issue_slot;
  logic                   bag_issue_new;
  logic                   bag_issue_end;
  logic [SAMPLE_BITS-1:0] bag_issue_sample;
  logic [TABLE_BITS-1:0]  bag_issue_table;

  ebp_request_steer u_request_steer (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_pop         (head_pop),
    .tag_available    (tag_available),
    .free_tag         (free_tag),
    .issue_valid      (issue_valid),
    .issue_tag        (issue_tag),
    .issue_slot       (issue_slot),
    .load0_valid      (load0_valid),
    .load0_tag        (load0_tag),
    .load1_valid      (load1_valid),
    .load1_tag        (load1_tag),
    .slot_busy        (slot_busy),
    .bag_issue_valid  (bag_issue_valid),
    .bag_issue_slot   (bag_issue_slot),
    .bag_issue_new    (bag_issue_new),
    .bag_issue_end    (bag_issue_end),
    .bag_issue_sample (bag_issue_sample),
    .bag_issue_table  (bag_issue_table),
    .req0_valid       (req0_valid),
    .req0_ready       (req0_ready),
    .req0_addr        (req0_addr),
    .req0_tag         (req0_tag),
    .req1_valid       (req1_valid),
    .req1_ready       (req1_ready),
    .req1_addr        (req1_addr),
    .req1_tag         (req1_tag)
  );

  // ==========================================================================
  // Tag tracker and return arbiter
  // ==========================================================================

  logic                 header_take;
  logic [TAG_BITS-1:0]  header_tag;
  logic                 header_live;
  logic [SLOT_BITS-1:0] header_slot;
  logic                 row_end;

  ebp_tag_tracker u_tag_tracker (
    .clk           (clk),
    .reset         (reset),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_tag     (issue_tag),
    .issue_slot    (issue_slot),
    .tag_available (tag_available),
    .free_tag      (free_tag),
    .load0_valid   (load0_valid),
    .load0_tag     (load0_tag),
    .load1_valid   (load1_valid),
    .load1_tag     (load1_tag),
    .header_take   (header_take),
    .header_tag    (header_tag),
    .header_live   (header_live),
    .header_slot   (header_slot),
    .row_end       (row_end)
  );

  logic                output_credit;
  logic                row_start;
  logic                beat_valid;
  logic                beat_header;
  logic [2:0]          beat_index;
  logic                beat_phase;
  logic [8*LANES-1:0]  beat_elements;

  ebp_return_arbiter u_return_arbiter (
    .clk           (clk),
    .reset         (reset),
    .rst_n         (rst_n),
    .ret0_valid    (ret0_valid),
    .ret0_ready    (ret0_ready),
    .ret0_data     (ret0_data),
    .ret0_tag      (ret0_tag),
    .ret1_valid    (ret1_valid),
    .ret1_ready    (ret1_ready),
    .ret1_data     (ret1_data),
    .ret1_tag      (ret1_tag),
    .output_credit (output_credit),
    .row_start     (row_start),
    .header_take   (header_take),
    .header_tag    (header_tag),
    .header_live   (header_live),
    .row_end       (row_end),
    .beat_valid    (beat_valid),
    .beat_header   (beat_header),
    .beat_index    (beat_index),
    .beat_phase    (beat_phase),
    .beat_elements (beat_elements),
    .err_tag       (err_tag)
  );

  // ==========================================================================
  // Bag tracker
  // ==========================================================================

  logic [SLOT_BITS-1:0]   row_slot;
  logic                   row_first;
  logic                   row_final;
  logic                   row_context;
  logic                   credit_release;
  logic                   context_identity_write;
  logic                   context_identity_index;
  logic [SAMPLE_BITS-1:0] context_sample;
  logic [TABLE_BITS-1:0]  context_table;
  logic                   context_bias_write;
  logic                   context_bias_index;
  logic [31:0]            context_bias;

  ebp_bag_tracker u_bag_tracker (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .bag_issue_valid        (bag_issue_valid),
    .bag_issue_slot         (bag_issue_slot),
    .bag_issue_new          (bag_issue_new),
    .bag_issue_end          (bag_issue_end),
    .bag_issue_sample       (bag_issue_sample),
    .bag_issue_table        (bag_issue_table),
    .slot_busy              (slot_busy),
    .beat_valid             (beat_valid),
    .beat_header            (beat_header),
    .header_bias            (beat_elements[31:16]),
    .header_slot            (header_slot),
    .row_slot               (row_slot),
    .row_first              (row_first),
    .row_final              (row_final),
    .row_context            (row_context),
    .credit_release         (credit_release),
    .context_identity_write (context_identity_write),
    .context_identity_index (context_identity_index),
    .context_sample         (context_sample),
    .context_table          (context_table),
    .context_bias_write     (context_bias_write),
    .context_bias_index     (context_bias_index),
    .context_bias           (context_bias)
  );

  // ==========================================================================
  // Pooling buffer and lanes
  // ==========================================================================

  logic                lane_enable;
  logic [15:0]         lane_scale;
  logic                lane_zero;
  logic [32*LANES-1:0] lane_word;
  logic [32*LANES-1:0] lane_sum;
  logic                drain_bias_context;
  logic                drain_valid;
  logic                drain_context;
  logic [2:0]          drain_beat;
  logic                drain_phase;

  ebp_pool_buffer u_pool_buffer (
    .clk                (clk),
    .reset              (reset),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_header        (beat_header),
    .beat_index         (beat_index),
    .beat_phase         (beat_phase),
    .header_scale       (beat_elements[15:0]),
    .row_slot           (row_slot),
    .row_first          (row_first),
    .row_final          (row_final),
    .row_context        (row_context),
    .lane_enable        (lane_enable),
    .lane_scale         (lane_scale),
    .lane_zero          (lane_zero),
    .lane_word          (lane_word),
    .lane_sum           (lane_sum),
    .drain_bias_context (drain_bias_context),
    .drain_valid        (drain_valid),
    .drain_context      (drain_context),
    .drain_beat         (drain_beat),
    .drain_phase        (drain_phase)
  );

  logic [31:0] lane_result [LANE_COUNT];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    ebp_accumulate_lane u_accumulate_lane (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (lane_enable),
      .element (beat_elements[8*i +: 8]),
      .scale   (lane_scale),
      .zero    (lane_zero),
      .word    (lane_word[32*i +: 32]),
      .sum     (lane_result[i])
    );

    assign lane_sum[32*i +: 32] = lane_result[i];
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  ebp_drain u_drain (
    .clk                    (clk),
    .reset                  (reset),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .context_identity_write (context_identity_write),
    .context_identity_index (context_identity_index),
    .context_sample         (context_sample),
    .context_table          (context_table),
    .context_bias_write     (context_bias_write),
    .context_bias_index     (context_bias_index),
    .context_bias           (context_bias),
    .drain_bias_context     (drain_bias_context),
    .drain_valid            (drain_valid),
    .drain_context          (drain_context),
    .drain_beat             (drain_beat),
    .drain_phase            (drain_phase),
    .lane_sum               (lane_sum),
    .row_start              (row_start),
    .credit_release         (credit_release),
    .output_credit          (output_credit),
    .pool_valid             (pool_valid),
    .pool_ready             (pool_ready),
    .pool_data              (pool_data),
    .pool_sample            (pool_sample),
    .pool_table             (pool_table),
    .pool_last              (pool_last)
  );

endmodule
