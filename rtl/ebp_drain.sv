// ============================================================================
// ebp_drain.sv : bias add, BF16 rounding and pooled output
// ============================================================================

module ebp_drain
  import ebp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   context_identity_write,
  input  logic                   context_identity_index,
  input  logic [SAMPLE_BITS-1:0] context_sample,
  input  logic [TABLE_BITS-1:0]  context_table,
  input  logic                   context_bias_write,
  input  logic                   context_bias_index,
  input  logic [31:0]            context_bias,

  input  logic                   drain_bias_context,
  input  logic                   drain_valid,
  input  logic                   drain_context,
  input  logic [2:0]             drain_beat,
  input  logic                   drain_phase,
  input  logic [32*LANES-1:0]    lane_sum,

  input  logic                   row_start,
  input  logic                   credit_release,
  output logic                   output_credit,

  output logic                   pool_valid,
  input  logic                   pool_ready,
  output logic [127:0]           pool_data,
  output logic [SAMPLE_BITS-1:0] pool_sample,
  output logic [TABLE_BITS-1:0]  pool_table,
  output logic                   pool_last
);

  localparam int FIFO_WORDS = OUTPUT_ENTRIES - 1;
  localparam int INDEX_BITS = 5;
  localparam int COUNT_BITS = 5;

  // ==========================================================================
  // Drain contexts
  // ==========================================================================

  // Two final rows can be in the drain at once, each with its own context.
  logic [SAMPLE_BITS-1:0] context_sample_entry [2];
  logic [TABLE_BITS-1:0]  context_table_entry [2];
  logic [31:0]            context_bias_entry [2];

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic identity_enable;
    logic identity_clk;
    logic bias_enable;
    logic bias_clk;

    assign identity_enable = reset | (context_identity_write & (context_identity_index == c));
    assign bias_enable     = reset | (context_bias_write & (context_bias_index == c));

    ebp_clock_gate u_identity_gate (
      .clk         (clk),
      .enable      (identity_enable),
      .test_enable (scan_en),
      .gated_clk   (identity_clk)
    );

    ebp_clock_gate u_bias_gate (
      .clk         (clk),
      .enable      (bias_enable),
      .test_enable (scan_en),
      .gated_clk   (bias_clk)
    );

    logic [SAMPLE_BITS-1:0] sample;
    logic [TABLE_BITS-1:0]  table_id;
    logic [31:0]            bias;

    always_ff @(posedge identity_clk) begin
      sample   <= context_sample;
      table_id <= context_table;
    end

    always_ff @(posedge bias_clk) begin
      bias <= context_bias;
    end

    assign context_sample_entry[c] = sample;
    assign context_table_entry[c]  = table_id;
    assign context_bias_entry[c]   = bias;
  end

  // ==========================================================================
  // Bias add and rounding
  // ==========================================================================

  // Stages I to L
  logic       stage_valid [3];
  logic       stage_context [3];
  logic [2:0] stage_beat [3];
  logic       stage_phase [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 3; s++)
        stage_valid[s] <= 1'b0;
    end else begin
      stage_valid[0] <= drain_valid;
      for (int s = 1; s < 3; s++)
        stage_valid[s] <= stage_valid[s-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_context[0] <= drain_context;
    stage_beat[0]    <= drain_beat;
    stage_phase[0]   <= drain_phase;
    for (int s = 1; s < 3; s++) begin
      stage_context[s] <= stage_context[s-1];
      stage_beat[s]    <= stage_beat[s-1];
      stage_phase[s]   <= stage_phase[s-1];
    end
  end

  logic result_valid;
  logic result_context;
  logic result_first;
  logic result_last;

  assign result_valid   = stage_valid[2];
  assign result_context = stage_context[2];
  assign result_first   = (stage_beat[2] == 3'd0) & ~stage_phase[2];
  assign result_last    = (BEAT_CYCLES == 1) | stage_phase[2];

  // BF16 with round to nearest even, every NaN as 0x7FC0
  function automatic logic [15:0] round_bf16(input logic [31:0] value);
    logic nan;
    logic round_up;
    nan      = (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
    round_up = value[15] & (value[16] | (value[14:0] != 15'd0));
    return nan ? 16'h7FC0 : (value[31:16] + {15'd0, round_up});
  endfunction

  logic bias_add_clk;

  ebp_clock_gate u_bias_add_gate (
    .clk         (clk),
    .enable      (reset | drain_valid | stage_valid[0] | stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (bias_add_clk)
  );

  // Bias operand, common to all lanes
  logic [31:0] bias_operand;

  always_ff @(posedge clk) begin
    bias_operand <= context_bias_entry[drain_bias_context];
  end

  logic [16*LANES-1:0] result_half;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [31:0] pooled;

    ebp_fp32_add u_bias_add (
      .clk (bias_add_clk),
      .a   (lane_sum[32*i +: 32]),
      .b   (bias_operand),
      .sum (pooled)
    );

    assign result_half[16*i +: 16] = round_bf16(pooled);
  end

  // Output beat
  logic         fifo_write;
  logic [127:0] fifo_write_data;

  assign fifo_write = result_valid & result_last;

  if (LANES == 8) begin : g_full_beats
    assign fifo_write_data = result_half;
  end else begin : g_half_beats
    // The first half of a beat waits here for the second.
    logic [63:0] first_half;

    always_ff @(posedge clk) begin
      if (result_valid & ~stage_phase[2])
        first_half <= result_half;
    end

    assign fifo_write_data = {result_half, first_half};
  end

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  // The FIFO and the output register hold OUTPUT_ENTRIES beats together.
  logic [127:0]          fifo_word [FIFO_WORDS];
  logic [INDEX_BITS-1:0] fifo_write_index;
  logic [INDEX_BITS-1:0] fifo_read_index;
  logic [COUNT_BITS-1:0] fifo_count;
  logic                  output_free;
  logic                  output_load;
  logic                  pool_transfer;

  assign output_free   = ~pool_valid | pool_ready;
  assign output_load   = output_free & (fifo_count != '0);
  assign pool_transfer = pool_valid & pool_ready;

  for (genvar w = 0; w < FIFO_WORDS; w++) begin : g_fifo_word
    logic word_enable;
    logic word_clk;

    assign word_enable = reset | (fifo_write & (fifo_write_index == w));

    ebp_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [127:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= fifo_write_data;
    end

    assign fifo_word[w] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write_index <= '0;
      fifo_read_index  <= '0;
      fifo_count       <= '0;
    end else begin
      if (fifo_write)
        fifo_write_index <= (fifo_write_index == INDEX_BITS'(FIFO_WORDS - 1)) ? '0 : fifo_write_index + INDEX_BITS'(1);
      if (output_load)
        fifo_read_index <= (fifo_read_index == INDEX_BITS'(FIFO_WORDS - 1)) ? '0 : fifo_read_index + INDEX_BITS'(1);
      fifo_count <= fifo_count + COUNT_BITS'(fifo_write) - COUNT_BITS'(output_load);
    end
  end

  // Vector identity
  // Sample and table are queued once a vector, at its first beat.
  logic [SAMPLE_BITS-1:0] identity_sample [4];
  logic [TABLE_BITS-1:0]  identity_table [4];
  logic [1:0]             identity_write_index;
  logic [1:0]             identity_read_index;
  logic [2:0]             output_beat;
  logic                   identity_write;

  assign identity_write = result_valid & result_first;

  always_ff @(posedge clk) begin
    if (identity_write) begin
      identity_sample[identity_write_index] <= context_sample_entry[result_context];
      identity_table[identity_write_index]  <= context_table_entry[result_context];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      identity_write_index <= 2'd0;
      identity_read_index  <= 2'd0;
      output_beat          <= 3'd0;
    end else begin
      identity_write_index <= identity_write_index + {1'b0, identity_write};
      if (output_load) begin
        output_beat <= output_beat + 3'd1;
        if (output_beat == 3'd7)
          identity_read_index <= identity_read_index + 2'd1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    pool_valid <= rst_n & ~reset & (output_load | ~output_free);
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      pool_data   <= fifo_word[fifo_read_index];
      pool_sample <= identity_sample[identity_read_index];
      pool_table  <= identity_table[identity_read_index];
    end
  end

  // The vector framing bit is reset, so that it is never unknown at the port.
  always_ff @(posedge clk) begin
    if (reset)
      pool_last <= 1'b0;
    else if (output_load)
      pool_last <= (output_beat == 3'd7);
  end

  // ==========================================================================
  // Output credits
  // ==========================================================================

  // A live row takes eight credits as it enters, a row found not final gives
  // them back, and every beat leaving east returns one.
  logic [COUNT_BITS-1:0] credit_count;

  always_ff @(posedge clk) begin
    if (reset)
      credit_count <= COUNT_BITS'(OUTPUT_ENTRIES);
    else
      credit_count <= credit_count - (row_start ? COUNT_BITS'(8) : '0)
                                   + (credit_release ? COUNT_BITS'(8) : '0)
                                   + COUNT_BITS'(pool_transfer);
  end

  assign output_credit = (credit_count >= COUNT_BITS'(8));

endmodule
