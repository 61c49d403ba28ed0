// ============================================================================
// ebp_pool_buffer.sv : pooling macros and beat sequencing
// ============================================================================

module ebp_pool_buffer
  import ebp_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    beat_valid,
  input  logic                    beat_header,
  input  logic [2:0]              beat_index,
  input  logic                    beat_phase,
  input  logic [15:0]             header_scale,

  input  logic [SLOT_BITS-1:0]    row_slot,
  input  logic                    row_first,
  input  logic                    row_final,
  input  logic                    row_context,

  output logic                    lane_enable,
  output logic [15:0]             lane_scale,
  output logic                    lane_zero,
  output logic [32*LANES-1:0]     lane_word,
  input  logic [32*LANES-1:0]     lane_sum,

  output logic                    drain_bias_context,
  output logic                    drain_valid,
  output logic                    drain_context,
  output logic [2:0]              drain_beat,
  output logic                    drain_phase
);

  // ==========================================================================
  // Beat stages
  // ==========================================================================

  // A beat is in the arbiter register in stage A, reads its buffer word in
  // stage D, is presented to the adders in stage F and is written back, or
  // passed to the drain, in stage I.
  localparam int D = 0;
  localparam int E = 1;
  localparam int F = 2;
  localparam int G = 3;
  localparam int H = 4;
  localparam int I = 5;

  // Stages B and C
  logic       stage_b_valid;
  logic       stage_b_header;
  logic [2:0] stage_b_beat;
  logic       stage_b_phase;
  logic       stage_c_valid;
  logic       stage_c_header;
  logic [2:0] stage_c_beat;
  logic       stage_c_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
    end else begin
      stage_b_valid <= beat_valid;
      stage_c_valid <= stage_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_b_header <= beat_header;
    stage_b_beat   <= beat_index;
    stage_b_phase  <= beat_phase;
    stage_c_header <= stage_b_header;
    stage_c_beat   <= stage_b_beat;
    stage_c_phase  <= stage_b_phase;
  end

  // Row scale
  // The scale moves to the dequantizers when the header passes stage C, so
  // the last beat of the row before still sees its own.
  logic [15:0] scale_row;

  always_ff @(posedge clk) begin
    if (beat_valid & beat_header)
      scale_row <= header_scale;
  end

  always_ff @(posedge clk) begin
    if (stage_c_valid & stage_c_header)
      lane_scale <= scale_row;
  end

  // Stages D to I
  // The row's slot and flags are registered at the end of its header's
  // stage C and hold until the next header passes stage C.
  logic                 data_c;
  logic                 pipe_valid [6];
  logic                 pipe_first [6];
  logic                 pipe_final [6];
  logic                 pipe_context [6];
  logic                 pipe_phase [6];
  logic [WORD_BITS-1:0] pipe_address [6];

  assign data_c = stage_c_valid & ~stage_c_header;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = D; s <= I; s++)
        pipe_valid[s] <= 1'b0;
    end else begin
      pipe_valid[D] <= data_c;
      for (int s = E; s <= I; s++)
        pipe_valid[s] <= pipe_valid[s-1];
    end
  end

  always_ff @(posedge clk) begin
    pipe_first[D]   <= row_first;
    pipe_final[D]   <= row_final;
    pipe_context[D] <= row_context;
    pipe_phase[D]   <= stage_c_phase;
    pipe_address[D] <= {row_slot, stage_c_beat};
    for (int s = E; s <= I; s++) begin
      pipe_first[s]   <= pipe_first[s-1];
      pipe_final[s]   <= pipe_final[s-1];
      pipe_context[s] <= pipe_context[s-1];
      pipe_phase[s]   <= pipe_phase[s-1];
      pipe_address[s] <= pipe_address[s-1];
    end
  end

  // Lane controls
  assign lane_enable = reset | beat_valid | stage_b_valid | stage_c_valid
                     | pipe_valid[D] | pipe_valid[E] | pipe_valid[F] | pipe_valid[G] | pipe_valid[H];
  assign lane_zero   = pipe_first[E];

  // Drain controls
  // The bias context is given a stage early for the drain's operand register.
  assign drain_bias_context = pipe_context[H];
  assign drain_valid        = pipe_valid[I] & pipe_final[I];
  assign drain_context      = pipe_context[I];
  assign drain_beat         = pipe_address[I][2:0];
  assign drain_phase        = pipe_phase[I];

  // ==========================================================================
  // Pooling macros
  // ==========================================================================

  // With eight lanes every beat uses all four macros. With four lanes the
  // first half of a beat uses macros 0 and 1 and the second half 2 and 3.
  logic [63:0] word_read [4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic                 group_c;
    logic                 group_h;
    logic                 read_enable;
    logic                 read_pending;
    logic [WORD_BITS-1:0] read_address;
    logic                 write_enable;
    logic [WORD_BITS-1:0] write_address;
    logic [63:0]          read_data;
    logic [63:0]          write_data;

    if (LANES == 8) begin : g_all
      assign group_c    = 1'b1;
      assign group_h    = 1'b1;
      assign write_data = lane_sum[64*m +: 64];
    end else begin : g_half
      assign group_c    = (stage_c_phase == 1'(m / 2));
      assign group_h    = (pipe_phase[H] == 1'(m / 2));
      assign write_data = lane_sum[64*(m % 2) +: 64];
    end

    // The first row of a bag adds to +0.0 and reads nothing, and a final
    // row writes nothing, so no word is read before it is written.
    always_ff @(posedge clk) begin
      if (reset) begin
        read_enable  <= 1'b0;
        read_pending <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        read_enable  <= data_c & group_c & ~row_first;
        read_pending <= read_enable;
        write_enable <= pipe_valid[H] & group_h & ~pipe_final[H];
      end
    end

    always_ff @(posedge clk) begin
      read_address  <= {row_slot, stage_c_beat};
      write_address <= pipe_address[H];
    end

    ebp_ram_128x64 u_pool_ram (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );

    // Read data register
    logic read_clk;

    ebp_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (reset | read_pending),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    logic [63:0] read_word;

    always_ff @(posedge read_clk) begin
      read_word <= read_data;
    end

    assign word_read[m] = read_word;

    // Hazard check
    // Rows reach the lanes at least ROW_CYCLES apart, more than the five
    // stages from read to write, so no write to the word being read may
    // still be pending in stages E to I.
    always @(posedge clk) begin
      if (!reset && read_enable) begin
        for (int s = E; s <= I; s++) begin
          assert (!(pipe_valid[s] && !pipe_final[s] && (pipe_phase[s] == pipe_phase[D])
                    && (pipe_address[s] == read_address)));
        end
      end
    end
  end

  // Lane words at stage F
  for (genvar i = 0; i < LANES; i++) begin : g_lane_word
    if (LANES == 8) begin : g_all
      assign lane_word[32*i +: 32] = word_read[i / 2][32*(i % 2) +: 32];
    end else begin : g_half
      assign lane_word[32*i +: 32] = pipe_phase[F] ? word_read[2 + i / 2][32*(i % 2) +: 32]
                                                   : word_read[i / 2][32*(i % 2) +: 32];
    end
  end

endmodule
