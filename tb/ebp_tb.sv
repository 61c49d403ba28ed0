// ============================================================================
// ebp_tb.sv : self-checking top-level testbench of ebp
// ============================================================================

`timescale 1ns/1ps

module ebp_tb;

  import ebp_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_BAGS      = 4096;
  localparam int MAX_RECORDS   = 16384;
  localparam int VECTOR_WORDS  = 1 << 16;
  localparam int MAX_CYCLES    = 40000;
  localparam int STALL_LIMIT   = 4000;
  localparam int ERR_DEADLINE  = 4;
  // Across two return ports the bench sees header order, not arbiter order,
  // so completion order is checked only for bags three rows apart.
  localparam int ORDER_MARGIN  = 3 * ROW_CYCLES;
  localparam int LATENCY_BOUND = 17;
  localparam int REUSE_CYCLES  = 7;
  localparam int GAP_LIMIT     = 64;
  // A shift outlasts the longest chain of 1,115 flip-flops
  localparam int SHIFT_CYCLES  = 1200;

  localparam logic [63:0] SENTINEL = 64'hFFFF_FFFF_FFFF_FFFF;

  typedef enum int {DATA_EXACT, DATA_GENERAL, DATA_SPECIAL, DATA_CANCEL, DATA_FILE} data_mode_t;
  typedef enum int {RET_INORDER, RET_OLDEST, RET_RANDOM} return_mode_t;
  typedef enum int {BAG_OPEN, BAG_FINAL, BAG_OUTPUT, BAG_ABANDONED} bag_state_t;
  typedef enum int {ERR_RESET, ERR_LOW, ERR_RISING, ERR_HIGH} err_state_t;

  typedef struct packed {
    logic        idle;
    logic        port;
    logic [5:0]  tag;
    logic [39:0] addr;
    logic [31:0] rec;
    logic [31:0] ready_at;
  } pending_t;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         idx_valid;
  logic         idx_ready;
  logic [63:0]  idx_data;
  logic         req0_valid;
  logic         req0_ready;
  logic [39:0]  req0_addr;
  logic [5:0]   req0_tag;
  logic         req1_valid;
  logic         req1_ready;
  logic [39:0]  req1_addr;
  logic [5:0]   req1_tag;
  logic         ret0_valid;
  logic         ret0_ready;
  logic [63:0]  ret0_data;
  logic [5:0]   ret0_tag;
  logic         ret1_valid;
  logic         ret1_ready;
  logic [63:0]  ret1_data;
  logic [5:0]   ret1_tag;
  logic         pool_valid;
  logic         pool_ready;
  logic [127:0] pool_data;
  logic [15:0]  pool_sample;
  logic [3:0]   pool_table;
  logic         pool_last;
  logic         err_tag;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ebp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .idx_valid   (idx_valid),
    .idx_ready   (idx_ready),
    .idx_data    (idx_data),
    .req0_valid  (req0_valid),
    .req0_ready  (req0_ready),
    .req0_addr   (req0_addr),
    .req0_tag    (req0_tag),
    .req1_valid  (req1_valid),
    .req1_ready  (req1_ready),
    .req1_addr   (req1_addr),
    .req1_tag    (req1_tag),
    .ret0_valid  (ret0_valid),
    .ret0_ready  (ret0_ready),
    .ret0_data   (ret0_data),
    .ret0_tag    (ret0_tag),
    .ret1_valid  (ret1_valid),
    .ret1_ready  (ret1_ready),
    .ret1_data   (ret1_data),
    .ret1_tag    (ret1_tag),
    .pool_valid  (pool_valid),
    .pool_ready  (pool_ready),
    .pool_data   (pool_data),
    .pool_sample (pool_sample),
    .pool_table  (pool_table),
    .pool_last   (pool_last),
    .err_tag     (err_tag),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns;
  real low_ns;
  real high_ns;

  initial begin
    int total_ps;
    clk = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = int'(period_ns * 1000.0);
    low_ns   = real'(total_ps / 2) / 1000.0;
    high_ns  = real'(total_ps - total_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  function automatic logic [31:0] fp16_to_fp32(input logic [15:0] half);
    logic        sign;
    logic [4:0]  exponent;
    logic [9:0]  fraction;
    logic [23:0] shifted;
    int          msb;
    sign     = half[15];
    exponent = half[14:10];
    fraction = half[9:0];
    if (exponent == 5'd31)
      return (fraction == 0) ? {sign, 8'hFF, 23'd0} : {sign, 8'hFF, 1'b1, fraction, 12'd0};
    if (exponent != 0)
      return {sign, 8'(32'(exponent) + 112), fraction, 13'd0};
    if (fraction == 0)
      return {sign, 31'd0};
    // Subnormal half, normal in FP32
    msb = 9;
    while (!fraction[msb])
      msb--;
    shifted = 24'(fraction) << (23 - msb);
    return {sign, 8'(msb - 24 + 127), shifted[22:0]};
  endfunction

  // magnitude x 2^exponent2, exact and normal for magnitude below 2^24
  function automatic logic [31:0] fp32_scaled(input logic sign, input logic [31:0] magnitude,
                                              input int exponent2);
    logic [31:0] shifted;
    int          msb;
    msb = 31;
    while (!magnitude[msb])
      msb--;
    shifted = magnitude << (23 - msb);
    return {sign, 8'(msb + exponent2 + 127), shifted[22:0]};
  endfunction

  function automatic logic [31:0] fp32_product(input logic [7:0] element, input logic [15:0] scale);
    logic        sign;
    logic [4:0]  exponent;
    logic [9:0]  fraction;
    logic [7:0]  magnitude;
    logic [31:0] significand;
    sign      = scale[15] ^ element[7];
    exponent  = scale[14:10];
    fraction  = scale[9:0];
    magnitude = element[7] ? 8'(-element) : element;
    if (exponent == 5'd31 && fraction != 0)
      return 32'h7FC0_0000;
    if (exponent == 5'd31)
      return (element == 0) ? 32'h7FC0_0000 : {sign, 8'hFF, 23'd0};
    if (element == 0 || (exponent == 0 && fraction == 0))
      return {sign, 31'd0};
    significand = (exponent == 0) ? 32'(fraction) : 32'({1'b1, fraction});
    return fp32_scaled(sign, significand * 32'(magnitude),
                       (exponent == 0) ? -24 : int'(exponent) - 25);
  endfunction

  // Integer FP32 addition with guard, round and sticky bits, round to nearest even
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic        sign_a;
    logic        sign_b;
    logic        sign;
    logic        nan_a;
    logic        nan_b;
    logic        inf_a;
    logic        inf_b;
    int          exp_a;
    int          exp_b;
    int          exponent;
    int          distance;
    logic [31:0] swap;
    logic [39:0] mant_a;
    logic [39:0] mant_b;
    logic [39:0] sum;
    logic [39:0] mantissa;
    logic [2:0]  rest;
    nan_a = (a[30:23] == 8'hFF) && (a[22:0] != 0);
    nan_b = (b[30:23] == 8'hFF) && (b[22:0] != 0);
    inf_a = (a[30:23] == 8'hFF) && (a[22:0] == 0);
    inf_b = (b[30:23] == 8'hFF) && (b[22:0] == 0);
    if (nan_a || nan_b)
      return 32'h7FC0_0000;
    if (inf_a && inf_b)
      return (a[31] == b[31]) ? a : 32'h7FC0_0000;
    if (inf_a)
      return a;
    if (inf_b)
      return b;
    if (a[30:0] == 0 && b[30:0] == 0)
      return {a[31] & b[31], 31'd0};
    if (a[30:0] == 0)
      return b;
    if (b[30:0] == 0)
      return a;

    // Larger magnitude first
    if (b[30:0] > a[30:0]) begin
      swap = a;
      a    = b;
      b    = swap;
    end
    sign_a = a[31];
    sign_b = b[31];
    exp_a  = (a[30:23] == 0) ? 1 : int'(a[30:23]);
    exp_b  = (b[30:23] == 0) ? 1 : int'(b[30:23]);
    mant_a = 40'({a[30:23] != 0, a[22:0]}) << 3;
    mant_b = 40'({b[30:23] != 0, b[22:0]}) << 3;

    // Align with sticky
    distance = exp_a - exp_b;
    if (distance >= 30)
      mant_b = (mant_b != 0) ? 40'd1 : 40'd0;
    else if (distance > 0)
      mant_b = (mant_b >> distance) | 40'((mant_b & ((40'd1 << distance) - 1)) != 0);

    sum = (sign_a == sign_b) ? mant_a + mant_b : mant_a - mant_b;
    if (sum == 0)
      return 32'd0;
    sign     = sign_a;
    exponent = exp_a;

    // Normalize
    if (sum[27]) begin
      sum      = (sum >> 1) | 40'(sum[0]);
      exponent = exponent + 1;
    end else begin
      while (!sum[26] && exponent > 1) begin
        sum      = sum << 1;
        exponent = exponent - 1;
      end
    end

    // Round to nearest even
    rest     = sum[2:0];
    mantissa = sum >> 3;
    if (rest > 3'd4 || (rest == 3'd4 && mantissa[0]))
      mantissa = mantissa + 1;
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};
    return {sign, mantissa[23] ? 8'(exponent) : 8'd0, mantissa[22:0]};
  endfunction

  function automatic logic [15:0] bf16_round(input logic [31:0] value);
    logic [31:0] rounded;
    if (value[30:23] == 8'hFF && value[22:0] != 0)
      return 16'h7FC0;
    rounded = value + 32'h7FFF + 32'(value[16]);
    return rounded[31:16];
  endfunction

  // ==========================================================================
  // Row contents
  // ==========================================================================

  logic [63:0] data_salt;

  function automatic logic [63:0] mix64(input logic [63:0] value);
    value = value ^ (value >> 30);
    value = value * 64'hBF58_476D_1CE4_E5B9;
    value = value ^ (value >> 27);
    value = value * 64'h94D0_49BB_1331_11EB;
    value = value ^ (value >> 31);
    return value;
  endfunction

  // magnitude x 2^exponent2 in FP16, exact for magnitude below 2048 in the normal range
  function automatic logic [15:0] fp16_scaled(input logic sign, input int magnitude, input int exponent2);
    logic [15:0] shifted;
    int          msb;
    if (magnitude == 0)
      return {sign, 15'd0};
    msb = 10;
    while (!magnitude[msb])
      msb--;
    shifted = 16'(magnitude << (10 - msb));
    return {sign, 5'(msb + exponent2 + 15), shifted[9:0]};
  endfunction

  function automatic logic [15:0] general_half(input logic [63:0] hash, input int low_exponent,
                                               input int exponent_span);
    // Subnormals with their leading one at any position
    if (hash[1:0] == 0)
      return {hash[3], 5'd0, 10'(11'({1'b1, hash[13:4]}) >> (1 + hash[35:32] % 10))};
    return {hash[3], 5'(low_exponent + int'(hash[31:16] % exponent_span)), hash[13:4]};
  endfunction

  function automatic logic [15:0] special_half(input logic [63:0] hash);
    case (hash[3:0])
      4'd0:    return 16'h0000;
      4'd1:    return 16'h8000;
      4'd2:    return 16'h7C00;
      4'd3:    return 16'hFC00;
      4'd4:    return 16'h7E00;
      4'd5:    return 16'h7C01;
      4'd6:    return 16'hFE55;
      4'd7:    return 16'h0001;
      4'd8:    return 16'h8001;
      4'd9:    return 16'h03FF;
      4'd10:   return 16'h0400;
      4'd11:   return 16'h7BFF;
      4'd12:   return 16'hFBFF;
      4'd13:   return 16'h3C04;
      4'd14:   return 16'hBC01;
      default: return 16'h3C00;
    endcase
  endfunction

  // Header beat with the scale in [15:0] and the bias in [31:16]
  function automatic logic [63:0] row_header(input int mode, input bit nonzero_bias, input logic [63:0] hash);
    logic [63:0] second;
    logic [15:0] scale;
    logic [15:0] bias;
    int          magnitude;
    second = mix64(hash ^ 64'h5555_0000_AAAA_0001);
    case (mode)
      DATA_EXACT: begin
        // Scales (4+f)/4 x 2^k and biases on the 2^-6 grid keep every sum exact
        if (hash[2:0] == 0)
          scale = {hash[3], 15'd0};
        else
          scale = fp16_scaled(hash[4], 4 + int'(hash[6:5]), int'(hash[9:7]) - 6);
        magnitude = int'(second[9:0]);
        if (nonzero_bias && magnitude == 0)
          magnitude = 1;
        if (!nonzero_bias && second[13:10] == 0)
          magnitude = 0;
        bias = fp16_scaled(second[14], magnitude, -6);
      end
      DATA_SPECIAL: begin
        scale = (hash[42:40] == 0) ? special_half(hash >> 44) : general_half(hash, 1, 28);
        bias  = (second[42:40] == 0) ? special_half(second >> 44) : general_half(second, 1, 24);
      end
      default: begin
        scale = general_half(hash, 5, 20);
        bias  = general_half(second, 3, 20);
        if (!nonzero_bias && second[39:36] == 0)
          bias = {second[35], 15'd0};
      end
    endcase
    return {32'd0, bias, scale};
  endfunction

  function automatic logic [63:0] special_bytes(input logic [63:0] hash);
    logic [63:0] second;
    second = mix64(hash);
    for (int j = 0; j < 8; j++) begin
      if (second[4*j +: 2] == 0) begin
        case (second[4*j+2 +: 2])
          2'd0: hash[8*j +: 8] = 8'h80;
          2'd1: hash[8*j +: 8] = 8'h7F;
          2'd2: hash[8*j +: 8] = 8'h00;
          2'd3: hash[8*j +: 8] = 8'hFF;
        endcase
      end
    end
    return hash;
  endfunction

  // Two rows at 16-byte aligned addresses A and A+8. The bias of row A cancels
  // most of its products, row B adds values 1 to 15 octaves below, and every
  // sum stays exact. The drain's bias addition then sees deep cancellation.
  function automatic logic [63:0] cancel_beat(input logic [39:0] addr, input int beat);
    logic [63:0] pair;
    logic [63:0] hash;
    logic [15:0] scale;
    logic [15:0] bias;
    logic [63:0] word;
    int          octave;
    int          fine;
    int          centre;
    int          offset;
    pair   = mix64(data_salt ^ {28'd0, addr[39:4]} ^ 64'hC0DE_0000_0000_0000);
    hash   = mix64(pair ^ {24'd0, addr} ^ (64'(beat) << 52));
    octave = int'(pair[3:0] % 9) - 2;
    fine   = octave - 1 - int'(pair[7:4] % 15);
    centre = 4 + int'(pair[14:8] % 121);
    if (beat == 0) begin
      if (!addr[3]) begin
        scale = fp16_scaled(pair[20], 1, octave);
        bias  = fp16_scaled(!pair[20], centre, octave);
      end else begin
        scale = (fine >= -14) ? fp16_scaled(pair[21], 1, fine) : {pair[21], 5'd0, 10'(1 << (fine + 24))};
        bias  = {pair[22], 15'd0};
      end
      return {32'd0, bias, scale};
    end
    if (addr[3])
      return hash;
    for (int j = 0; j < 8; j++) begin
      offset = hash[8*j+2] ? 0 : int'(hash[8*j +: 2]) - (hash[8*j+3] ? 3 : 0);
      word[8*j +: 8] = 8'(centre + offset);
    end
    return word;
  endfunction

  // Beat k of the row at an address, shared by the fabric and the scoreboard
  function automatic logic [63:0] address_beat(input int mode, input bit nonzero_bias,
                                               input logic [39:0] addr, input int beat);
    logic [63:0] hash;
    if (mode == DATA_CANCEL)
      return cancel_beat(addr, beat);
    hash = mix64(data_salt ^ {24'd0, addr} ^ (64'(beat) << 52) ^ (64'(mode) << 60));
    if (beat == 0)
      return row_header(mode, nonzero_bias, hash);
    if (mode == DATA_SPECIAL)
      return special_bytes(hash);
    return hash;
  endfunction

  // ==========================================================================
  // Test state
  // ==========================================================================

  string       test_name;
  int          seed;
  bit          trace;
  int          cycle;
  bit          strict_order;

  // Knobs
  int          idx_valid_pct;
  int          req_ready_pct [2];
  int          ret_gap_pct;
  int          ret_start_pct;
  int          latency_min;
  int          latency_max;
  int          pool_ready_pct;
  int          pool_stall_until;
  bit          pool_force_low;
  bit          fabric_hold;
  bit          seq_pause;
  bit          reset_junk;
  int          ret_mode;
  int          data_mode;
  bit          nonzero_bias;

  // Reset control
  int          reset_hold;
  bit          rst_history [3];
  bit          post_mode;
  int          epoch;
  int          release_cycle;
  int          reset_fall_cycle;
  int          late_last_cycles;
  int          reset_count;
  bit          force_present;
  int          shift_left;

  // Shadow descriptors
  logic [39:0] desc_base   [16];
  logic [15:0] desc_stride [16];
  int          desc_port   [16];

  // Bags
  int          bag_count;
  int          bag_sample    [MAX_BAGS];
  int          bag_table     [MAX_BAGS];
  int          bag_rows      [MAX_BAGS];
  int          bag_requested [MAX_BAGS];
  int          bag_headers   [MAX_BAGS];
  int          bag_returned  [MAX_BAGS];
  int          bag_state     [MAX_BAGS];
  int          bag_epoch     [MAX_BAGS];
  int          bag_final     [MAX_BAGS];
  int          bag_last_beat [MAX_BAGS];
  int          bag_beats     [MAX_BAGS][8];
  int          bag_file_exp  [MAX_BAGS];
  logic [31:0] bag_acc       [MAX_BAGS][64];
  logic [31:0] bag_bias      [MAX_BAGS];
  int          done_list     [$];
  int          sample_offset;

  // Index records
  int          rec_count;
  logic [39:0] rec_addr      [MAX_RECORDS];
  int          rec_bag       [MAX_RECORDS];
  int          rec_mode      [MAX_RECORDS];
  bit          rec_nonzero   [MAX_RECORDS];
  int          rec_file_row  [MAX_RECORDS];

  // Sequencer
  logic [63:0] seq_queue      [$];
  logic [63:0] post_seq_queue [$];
  bit          seq_present;
  logic [63:0] seq_word;
  int          records_accepted;
  int          idx_low_streak;

  // Requests and tags
  int          expect_queue      [2][$];
  int          post_expect_queue [2][$];
  bit          req_ready_q    [2];
  bit          req_hold       [2];
  logic [45:0] req_hold_value [2];
  int          tag_owed       [64];
  int          tag_free_cycle [64];
  int          tags_in_flight;
  int          max_rows_in_flight;
  int          min_reuse_gap;
  int          open_bags;
  int          max_tags_in_flight;
  int          max_open_bags;

  // Fabric
  pending_t    pending_rows [$];
  pending_t    idle_rows      [2][$];
  pending_t    post_idle_rows [2][$];
  bit          ret_busy    [2];
  bit          ret_present [2];
  int          ret_beat    [2];
  pending_t    ret_row     [2];
  logic [63:0] ret_word    [2];
  int          header_cycles [$];
  bit          ret_port_open  [2];
  bit          ret_same_port;
  int          header_gap_pct [2];
  int          beat_gap_pct   [2];
  int          gap_min        [2];
  int          gap_max        [2];
  int          gap_left       [2];
  bit          gap_own        [2];
  int          beat_wait      [2];
  int          other_stall    [2];
  int          max_other_stall[2];
  int          idle_headers;
  int          rows_returned;
  bit          grant_watch;
  bit          ready_before [2];
  int          grant_cycle;
  int          grants_seen;
  int          grant_gap_min;
  int          grant_gap_max;

  // Pooled output
  bit          pool_hold;
  logic [148:0] pool_hold_value;
  int          pool_beat;
  int          pool_bag;
  logic [15:0] pool_vec_sample;
  logic [3:0]  pool_vec_table;
  int          pool_low_cycle;
  int          last_vector_end;
  int          vectors_out;
  int          max_latency;
  int          latency_samples;
  logic [19:0] identity_expect [$];

  // Receiver kept running across a reset of the tile
  bit          receiver_free;
  int          vectors_cut;
  int          beats_dropped;
  int          reset_cycle_beats;
  int          vectors_after_cut;
  int          idx_first_after_reset;

  // Status
  int          err_state;
  int          err_deadline;
  int          err_low_from;
  int          last_progress;

  // Vector file
  logic [63:0] vector_words [VECTOR_WORDS];
  int          vector_bags;
  int          reference_checked;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  function automatic void fail(input string message);
    $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", message, test_name, cycle, $time);
    $error("%s", message);
    $finish;
  endfunction

  function automatic bit chance(input int pct);
    return int'($urandom_range(99)) < pct;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [127:0] expected_beat(input int bag, input int beat);
    logic [127:0] value;
    if (bag_file_exp[bag] >= 0)
      return {vector_words[bag_file_exp[bag] + 2*beat + 1], vector_words[bag_file_exp[bag] + 2*beat]};
    for (int i = 0; i < 8; i++)
      value[16*i +: 16] = bf16_round(fp32_add(bag_acc[bag][8*beat + i], bag_bias[bag]));
    return value;
  endfunction

  function automatic logic [63:0] record_beat(input int rec, input logic [39:0] addr, input int beat);
    if (rec_mode[rec] == DATA_FILE)
      return vector_words[rec_file_row[rec] + beat];
    return address_beat(rec_mode[rec], rec_nonzero[rec], addr, beat);
  endfunction

  // ==========================================================================
  // Stream construction
  // ==========================================================================

  function automatic void push_word(input logic [63:0] word);
    if (post_mode)
      post_seq_queue.push_back(word);
    else
      seq_queue.push_back(word);
  endfunction

  function automatic void push_config(input int table_id, input int port, input logic [15:0] stride,
                                      input logic [39:0] base);
    push_word({1'b1, 4'(table_id), 1'(port), 2'b00, stride, base});
    desc_base[table_id]   = base & ~40'h7;
    desc_stride[table_id] = stride & ~16'h7;
    desc_port[table_id]   = port;
  endfunction

  function automatic void clear_descriptors();
    for (int t = 0; t < 16; t++) begin
      desc_base[t]   = '0;
      desc_stride[t] = '0;
      desc_port[t]   = 0;
    end
  endfunction

  function automatic int new_bag(input int table_id, input int rows, input int sample);
    int bag;
    bag = bag_count;
    if (bag >= MAX_BAGS)
      fail("bench bag table full");
    bag_count = bag_count + 1;
    bag_sample[bag]    = (sample >= 0) ? sample : ((bag * 40503 + sample_offset) & 16'hFFFF);
    bag_table[bag]     = table_id;
    bag_rows[bag]      = rows;
    bag_requested[bag] = 0;
    bag_headers[bag]   = 0;
    bag_returned[bag]  = 0;
    bag_state[bag]     = BAG_OPEN;
    bag_epoch[bag]     = epoch + int'(post_mode);
    bag_final[bag]     = 0;
    bag_last_beat[bag] = 0;
    bag_file_exp[bag]  = -1;
    bag_bias[bag]      = '0;
    for (int e = 0; e < 64; e++)
      bag_acc[bag][e] = '0;
    for (int k = 0; k < 8; k++)
      bag_beats[bag][k] = 0;
    return bag;
  endfunction

  function automatic void push_index(input int bag, input logic [31:0] row, input bit last,
                                     input int file_row);
    int          rec;
    int          table_id;
    logic [63:0] product;
    table_id = bag_table[bag];
    rec      = rec_count;
    if (rec >= MAX_RECORDS)
      fail("bench record table full");
    rec_count = rec_count + 1;
    product            = 64'(row) * 64'(desc_stride[table_id]);
    rec_addr[rec]      = 40'(64'(desc_base[table_id]) + product);
    rec_bag[rec]       = bag;
    rec_mode[rec]      = (file_row >= 0) ? DATA_FILE : data_mode;
    rec_nonzero[rec]   = nonzero_bias;
    rec_file_row[rec]  = file_row;
    push_word({1'b0, last, 4'(table_id), 16'(bag_sample[bag]), 10'd0, row});
    if (post_mode)
      post_expect_queue[desc_port[table_id]].push_back(rec);
    else
      expect_queue[desc_port[table_id]].push_back(rec);
  endfunction

  function automatic logic [31:0] random_row();
    case ($urandom_range(3))
      0:       return $urandom;
      1:       return 32'($urandom_range(15));
      default: return 32'($urandom_range(4095));
    endcase
  endfunction

  function automatic int push_bag(input int table_id, input int rows, input int sample = -1);
    int bag;
    bag = new_bag(table_id, rows, sample);
    for (int r = 0; r < rows; r++)
      push_index(bag, random_row(), r == rows - 1, -1);
    return bag;
  endfunction

  function automatic void random_config(input int table_id);
    logic [39:0] base;
    logic [15:0] stride;
    base   = 40'(random64());
    stride = 16'($urandom);
    case ($urandom_range(7))
      0: base = 40'hFF_FFFF_FF00 | 40'($urandom_range(255));
      1: stride = 16'($urandom_range(7));
      2: stride = 16'hFFF8 | 16'($urandom_range(7));
      3: base = 40'($urandom_range(7));
      default: ;
    endcase
    push_config(table_id, $urandom_range(1), stride, base);
  endfunction

  function automatic int random_length();
    if ($urandom_range(15) == 0)
      return 10 + $urandom_range(14);
    return 1 + $urandom_range(7);
  endfunction

  // ==========================================================================
  // Model reset
  // ==========================================================================

  function automatic void models_reset();
    seq_queue = post_seq_queue;
    post_seq_queue.delete();
    seq_present = 0;
    for (int p = 0; p < 2; p++) begin
      expect_queue[p] = post_expect_queue[p];
      post_expect_queue[p].delete();
      idle_rows[p] = post_idle_rows[p];
      post_idle_rows[p].delete();
      ret_busy[p]    = 0;
      ret_present[p] = 0;
      req_hold[p]    = 0;
      gap_left[p]    = 0;
      beat_wait[p]   = 0;
    end
    pending_rows.delete();
    for (int t = 0; t < 64; t++) begin
      tag_owed[t]       = 0;
      tag_free_cycle[t] = -1000;
    end
    tags_in_flight = 0;
    open_bags      = 0;
    epoch          = epoch + 1;
    for (int b = 0; b < bag_count; b++)
      if (bag_epoch[b] < epoch && (bag_state[b] == BAG_OPEN || bag_state[b] == BAG_FINAL))
        bag_state[b] = BAG_ABANDONED;
    done_list.delete();
    identity_expect.delete();
    if (!receiver_free) begin
      pool_beat = 0;
      pool_hold = 0;
    end
    idx_first_after_reset = -1;
    if (!post_mode)
      clear_descriptors();
    post_mode   = 0;
    err_state   = ERR_RESET;
    reset_count = reset_count + 1;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Bench reference against the vector file once every row is in
  function automatic void check_reference(input int bag);
    logic [15:0] reference;
    logic [63:0] word;
    for (int e = 0; e < 64; e++) begin
      word      = vector_words[bag_file_exp[bag] + 2 * (e / 8) + (e % 8) / 4];
      reference = bf16_round(fp32_add(bag_acc[bag][e], bag_bias[bag]));
      if (reference != word[16 * (e % 4) +: 16])
        fail($sformatf("bench reference and vector file differ: expected words at %0d, element %0d, file %04h, bench %04h",
                       bag_file_exp[bag], e, word[16 * (e % 4) +: 16], reference));
    end
    reference_checked = reference_checked + 1;
  endfunction

  // Sums start from +0.0 and follow return order, one beat at a time
  function automatic void fold_beat(input int rec, input int beat);
    int          bag;
    logic [63:0] header;
    logic [63:0] word;
    bag    = rec_bag[rec];
    header = record_beat(rec, rec_addr[rec], 0);
    if (beat == 0) begin
      bag_bias[bag]    = fp32_add(bag_bias[bag], fp16_to_fp32(header[31:16]));
      bag_headers[bag] = bag_headers[bag] + 1;
      if (bag_headers[bag] == bag_rows[bag]) begin
        open_bags      = open_bags - 1;
        bag_state[bag] = BAG_FINAL;
        bag_final[bag] = cycle;
        done_list.push_back(bag);
      end
      return;
    end
    word = record_beat(rec, rec_addr[rec], beat);
    for (int j = 0; j < 8; j++)
      bag_acc[bag][8*(beat-1) + j] = fp32_add(bag_acc[bag][8*(beat-1) + j],
                                              fp32_product(word[8*j +: 8], header[15:0]));
    bag_beats[bag][beat-1] = bag_beats[bag][beat-1] + 1;
    if (beat == 8) begin
      bag_returned[bag]  = bag_returned[bag] + 1;
      bag_last_beat[bag] = cycle;
      if (bag_returned[bag] == bag_rows[bag] && bag_file_exp[bag] >= 0)
        check_reference(bag);
    end
  endfunction

  function automatic int find_bag(input logic [15:0] sample, input logic [3:0] table_id);
    int position;
    int bag;
    position = -1;
    for (int i = 0; i < done_list.size(); i++) begin
      if (bag_sample[done_list[i]] == int'(sample) && bag_table[done_list[i]] == int'(table_id)) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      for (int b = 0; b < bag_count; b++)
        if (bag_state[b] == BAG_OPEN && bag_epoch[b] == epoch &&
            bag_sample[b] == int'(sample) && bag_table[b] == int'(table_id))
          fail($sformatf("vector of sample %04h table %0d left before its bag's final header returned (%0d rows, %0d requested, %0d headers and %0d rows returned)",
                         sample, table_id, bag_rows[b], bag_requested[b], bag_headers[b], bag_returned[b]));
      fail($sformatf("unexpected vector of sample %04h table %0d", sample, table_id));
    end
    bag = done_list[position];
    if ((strict_order || ret_mode == RET_INORDER) && position != 0)
      fail($sformatf("vector of sample %04h left ahead of sample %04h, which completed first",
                     sample, 16'(bag_sample[done_list[0]])));
    for (int i = 0; i < position; i++)
      if (bag_final[done_list[i]] + ORDER_MARGIN < bag_final[bag])
        fail($sformatf("vector of sample %04h left ahead of sample %04h, which completed %0d cycles earlier",
                       sample, 16'(bag_sample[done_list[i]]), bag_final[bag] - bag_final[done_list[i]]));
    done_list.delete(position);
    return bag;
  endfunction

  function automatic void pool_accept();
    logic [127:0] expected;
    int           latency;
    if (identity_expect.size() > 0) begin
      if ({pool_sample, pool_table} != identity_expect[0])
        fail($sformatf("pooled beat %0d carries sample %04h table %0d, its vector has sample %04h table %0d",
                       pool_beat, pool_sample, pool_table, identity_expect[0][19:4], identity_expect[0][3:0]));
      if (pool_beat == 7)
        void'(identity_expect.pop_front());
    end
    if (pool_beat == 0) begin
      pool_bag        = find_bag(pool_sample, pool_table);
      pool_vec_sample = pool_sample;
      pool_vec_table  = pool_table;
      latency         = cycle - bag_last_beat[pool_bag];
      if (bag_returned[pool_bag] == bag_rows[pool_bag] && pool_low_cycle < bag_last_beat[pool_bag] &&
          last_vector_end != cycle - 1) begin
        latency_samples = latency_samples + 1;
        if (latency > max_latency)
          max_latency = latency;
      end
    end else if (pool_sample != pool_vec_sample || pool_table != pool_vec_table) begin
      fail($sformatf("sample or table changed within a vector: beat %0d has %04h/%0d, beat 0 had %04h/%0d",
                     pool_beat, pool_sample, pool_table, pool_vec_sample, pool_vec_table));
    end
    if (pool_last != (pool_beat == 7))
      fail($sformatf("pool_last is %0b on beat %0d of sample %04h", pool_last, pool_beat, pool_vec_sample));
    if (bag_beats[pool_bag][pool_beat] != bag_rows[pool_bag])
      fail($sformatf("pooled beat %0d of sample %04h left before data beat %0d of every row returned",
                     pool_beat, pool_vec_sample, pool_beat + 1));
    expected = expected_beat(pool_bag, pool_beat);
    if (pool_data != expected) begin
      for (int i = 0; i < 8; i++)
        if (pool_data[16*i +: 16] != expected[16*i +: 16])
          fail($sformatf("sample %04h table %0d element %0d: expected %04h, got %04h (beat %0d)",
                         pool_vec_sample, pool_vec_table, 8*pool_beat + i,
                         expected[16*i +: 16], pool_data[16*i +: 16], pool_beat));
    end
    pool_beat = pool_beat + 1;
    if (pool_beat == 8) begin
      bag_state[pool_bag] = BAG_OUTPUT;
      pool_beat           = 0;
      vectors_out         = vectors_out + 1;
      if (vectors_cut > 0)
        vectors_after_cut = vectors_after_cut + 1;
      last_vector_end     = cycle;
    end
  endfunction

  // Rows count from their request until their ninth beat has transferred
  function automatic void check_rows_in_flight();
    int rows;
    rows = pending_rows.size();
    for (int p = 0; p < 2; p++)
      if (ret_busy[p] && !ret_row[p].idle)
        rows = rows + 1;
    if (rows > TAGS)
      fail($sformatf("%0d rows in flight counting partly returned rows, more than %0d tags", rows, TAGS));
    if (rows > max_rows_in_flight)
      max_rows_in_flight = rows;
  endfunction

  function automatic void request_accept(input int port, input logic [39:0] addr, input logic [5:0] tag);
    int       rec;
    int       bag;
    pending_t entry;
    if (expect_queue[port].size() == 0) begin
      if (expect_queue[1-port].size() > 0 && rec_addr[expect_queue[1-port][0]] == addr)
        fail($sformatf("request for address %010h on port %0d, its table's descriptor names port %0d",
                       addr, port, 1 - port));
      fail($sformatf("unexpected request on port %0d: address %010h tag %0d", port, addr, tag));
    end
    rec = expect_queue[port].pop_front();
    if (addr != rec_addr[rec])
      fail($sformatf("request on port %0d: expected address %010h, got %010h (tag %0d)",
                     port, rec_addr[rec], addr, tag));
    if (tag_owed[tag] == 9)
      fail($sformatf("request on port %0d reuses tag %0d before its row has returned", port, tag));
    if (tag_owed[tag] > 0)
      fail($sformatf("request on port %0d reuses tag %0d while its row still owes %0d of 9 beats",
                     port, tag, tag_owed[tag]));
    if (cycle - tag_free_cycle[tag] < REUSE_CYCLES)
      fail($sformatf("request on port %0d reuses tag %0d %0d cycles after its last row's ninth beat, earliest %0d",
                     port, tag, cycle - tag_free_cycle[tag], REUSE_CYCLES));
    if (cycle - tag_free_cycle[tag] < min_reuse_gap)
      min_reuse_gap = cycle - tag_free_cycle[tag];
    tag_owed[tag]  = 9;
    tags_in_flight = tags_in_flight + 1;
    if (tags_in_flight > max_tags_in_flight)
      max_tags_in_flight = tags_in_flight;
    bag = rec_bag[rec];
    bag_requested[bag] = bag_requested[bag] + 1;
    if (bag_requested[bag] == 1) begin
      open_bags = open_bags + 1;
      if (open_bags > SLOTS)
        fail($sformatf("%0d bags have requests out, more than %0d slots", open_bags, SLOTS));
      if (open_bags > max_open_bags)
        max_open_bags = open_bags;
    end
    entry.idle     = 0;
    entry.port     = 1'(port);
    entry.tag      = tag;
    entry.addr     = addr;
    entry.rec      = rec;
    entry.ready_at = cycle + $urandom_range(latency_max, latency_min);
    pending_rows.push_back(entry);
    check_rows_in_flight();
  endfunction

  // ==========================================================================
  // Per-cycle port models
  // ==========================================================================

  function automatic void check_quiet_outputs(input string when);
    if (idx_ready || ret0_ready || ret1_ready || req0_valid || req1_valid || pool_valid)
      fail($sformatf("ready or valid output high %s: idx_ready %0b ret0_ready %0b ret1_ready %0b req0_valid %0b req1_valid %0b pool_valid %0b",
                     when, idx_ready, ret0_ready, ret1_ready, req0_valid, req1_valid, pool_valid));
  endfunction

  function automatic void pool_sink();
    if (pool_hold && (!pool_valid || {pool_data, pool_sample, pool_table, pool_last} != pool_hold_value))
      fail("pooled output dropped valid or changed before its transfer");
    pool_ready = (pool_force_low || cycle < pool_stall_until) ? 1'b0 : chance(pool_ready_pct);
    pool_hold  = pool_valid && !pool_ready;
    pool_hold_value = {pool_data, pool_sample, pool_table, pool_last};
    if (!pool_ready)
      pool_low_cycle = cycle;
    if (pool_valid && pool_ready) begin
      if (trace)
        $display("%0d pool sample %04h table %0d last %0b data %032h", cycle, pool_sample, pool_table, pool_last, pool_data);
      last_progress = cycle;
      pool_accept();
    end
  endfunction

  function automatic void request_sink(input int port);
    logic        valid;
    logic [39:0] addr;
    logic [5:0]  tag;
    valid = (port == 0) ? req0_valid : req1_valid;
    addr  = (port == 0) ? req0_addr : req1_addr;
    tag   = (port == 0) ? req0_tag : req1_tag;
    if (req_hold[port] && (!valid || {addr, tag} != req_hold_value[port]))
      fail($sformatf("request port %0d dropped valid or changed before its transfer", port));
    req_ready_q[port]    = chance(req_ready_pct[port]);
    req_hold[port]       = valid && !req_ready_q[port];
    req_hold_value[port] = {addr, tag};
    if (port == 0)
      req0_ready = req_ready_q[port];
    else
      req1_ready = req_ready_q[port];
    if (valid && req_ready_q[port]) begin
      if (trace)
        $display("%0d req%0d addr %010h tag %0d", cycle, port, addr, tag);
      last_progress = cycle;
      request_accept(port, addr, tag);
    end
  endfunction

  function automatic void start_row(input int port);
    int eligible [$];
    int choice;
    if (idle_rows[port].size() > 0) begin
      ret_row[port]  = idle_rows[port].pop_front();
      ret_busy[port] = 1;
      ret_beat[port] = 0;
      return;
    end
    if (fabric_hold || !ret_port_open[port] || pending_rows.size() == 0)
      return;
    case (ret_mode)
      RET_INORDER, RET_OLDEST: begin
        if (ret_mode == RET_INORDER && port != 0)
          return;
        if (int'(pending_rows[0].ready_at) > cycle)
          return;
        choice = 0;
      end
      default: begin
        if (!chance(ret_start_pct))
          return;
        for (int i = 0; i < pending_rows.size(); i++)
          if (int'(pending_rows[i].ready_at) <= cycle && (!ret_same_port || pending_rows[i].port == 1'(port)))
            eligible.push_back(i);
        if (eligible.size() == 0)
          return;
        choice = eligible[$urandom_range(eligible.size() - 1)];
      end
    endcase
    ret_row[port] = pending_rows[choice];
    pending_rows.delete(choice);
    ret_busy[port] = 1;
    ret_beat[port] = 0;
  endfunction

  // A row keeps its tag entry until its ninth beat has transferred
  function automatic void beat_transferred(input int port);
    pending_t row;
    row = ret_row[port];
    if (trace)
      $display("%0d ret%0d beat %0d tag %0d data %016h%s", cycle, port, ret_beat[port], row.tag, ret_word[port],
               row.idle ? " idle" : $sformatf(" sample %04h", 16'(bag_sample[rec_bag[row.rec]])));
    ret_present[port] = 0;
    last_progress     = cycle;
    if (row.idle) begin
      if (ret_beat[port] == 0) begin
        idle_headers = idle_headers + 1;
        if (err_state == ERR_LOW || err_state == ERR_RESET) begin
          err_state    = ERR_RISING;
          err_deadline = MAX_CYCLES;
        end
      end
    end else begin
      if (tag_owed[row.tag] != 9 - ret_beat[port])
        fail($sformatf("bench tag %0d owes %0d beats at beat %0d", row.tag, tag_owed[row.tag], ret_beat[port]));
      tag_owed[row.tag] = tag_owed[row.tag] - 1;
      if (ret_beat[port] == 0)
        header_cycles.push_back(cycle);
      if (ret_beat[port] == 8) begin
        tag_free_cycle[row.tag] = cycle;
        tags_in_flight          = tags_in_flight - 1;
      end
      fold_beat(row.rec, ret_beat[port]);
    end
    ret_beat[port] = ret_beat[port] + 1;

    // Gaps after the header and between data beats
    if (ret_beat[port] == 1 && header_gap_pct[port] > 0 && chance(header_gap_pct[port]))
      gap_left[port] = $urandom_range(gap_max[port], gap_min[port]);
    else if (ret_beat[port] > 1 && ret_beat[port] < 9 && beat_gap_pct[port] > 0 && chance(beat_gap_pct[port]))
      gap_left[port] = $urandom_range(gap_max[port], gap_min[port]);

    if (ret_beat[port] == 9) begin
      ret_busy[port] = 0;
      gap_left[port] = 0;
      if (row.idle) begin
        if (err_state == ERR_RISING && err_deadline > cycle + ERR_DEADLINE)
          err_deadline = cycle + ERR_DEADLINE;
      end else begin
        rows_returned = rows_returned + 1;
      end
    end
  endfunction

  function automatic void return_source(input int port);
    logic ready;
    logic other_ready;
    gap_own[port] = 0;
    if (!ret_present[port]) begin
      if (!ret_busy[port])
        start_row(port);
      if (ret_busy[port]) begin
        if (gap_left[port] > 0 && !force_present) begin
          gap_left[port] = gap_left[port] - 1;
          gap_own[port]  = 1;
        end else if (!force_present && chance(ret_gap_pct)) begin
          gap_own[port] = 1;
        end else begin
          ret_present[port] = 1;
          if (ret_row[port].idle)
            ret_word[port] = mix64({ret_row[port].rec, 32'(ret_beat[port])});
          else
            ret_word[port] = record_beat(ret_row[port].rec, ret_row[port].addr, ret_beat[port]);
        end
      end
    end

    // Independent ports
    // Once its header has transferred, a row's next beat is held back only by
    // a gap of its own port, never by the state of the other port.
    other_ready = (port == 0) ? ret1_ready : ret0_ready;
    if (ret_busy[port] && ret_beat[port] > 0 && !ret_present[port]) begin
      if (!gap_own[port])
        fail($sformatf("fabric holds beat %0d of tag %0d on port %0d without a gap of its own (ret%0d_ready %0b)",
                       ret_beat[port], ret_row[port].tag, port, 1 - port, other_ready));
      beat_wait[port] = beat_wait[port] + 1;
      if (beat_wait[port] > GAP_LIMIT)
        fail($sformatf("fabric holds beat %0d of tag %0d on port %0d for %0d cycles",
                       ret_beat[port], ret_row[port].tag, port, beat_wait[port]));
    end else begin
      beat_wait[port] = 0;
    end
    if (ret_busy[port] && ret_beat[port] > 0 && !other_ready)
      other_stall[port] = other_stall[port] + 1;
    else
      other_stall[port] = 0;
    if (other_stall[port] > max_other_stall[port])
      max_other_stall[port] = other_stall[port];

    ready = (port == 0) ? ret0_ready : ret1_ready;
    if (port == 0) begin
      ret0_valid = ret_present[0];
      ret0_data  = ret_present[0] ? ret_word[0] : random64();
      ret0_tag   = ret_present[0] ? ret_row[0].tag : 6'($urandom);
    end else begin
      ret1_valid = ret_present[1];
      ret1_data  = ret_present[1] ? ret_word[1] : random64();
      ret1_tag   = ret_present[1] ? ret_row[1].tag : 6'($urandom);
    end
    if (ret_present[port] && ready)
      beat_transferred(port);
  endfunction

  // A header that waits behind its own beat 1 in a full skid buffer leaves
  // at its grant, so the port's ready rises in the cycle after the grant.
  function automatic void watch_grants();
    logic ready [2];
    int   gap;
    ready[0] = ret0_ready;
    ready[1] = ret1_ready;
    for (int p = 0; p < 2; p++) begin
      if (grant_watch && ready[p] && !ready_before[p] && ret_busy[p] && !ret_row[p].idle && ret_beat[p] == 2) begin
        if (grants_seen > 0) begin
          gap = cycle - 1 - grant_cycle;
          if (gap < ROW_CYCLES)
            fail($sformatf("header on port %0d granted %0d cycles after the previous grant, earliest %0d",
                           p, gap, ROW_CYCLES));
          if (gap < grant_gap_min)
            grant_gap_min = gap;
          if (gap > grant_gap_max)
            grant_gap_max = gap;
        end
        if (trace)
          $display("%0d grant port %0d tag %0d", cycle - 1, p, ret_row[p].tag);
        grant_cycle = cycle - 1;
        grants_seen = grants_seen + 1;
      end
      ready_before[p] = ready[p];
    end
  endfunction

  function automatic void index_source();
    if (!seq_present && !seq_pause && seq_queue.size() > 0 && (force_present || chance(idx_valid_pct))) begin
      seq_word    = seq_queue.pop_front();
      seq_present = 1;
    end
    idx_valid = seq_present;
    idx_data  = seq_present ? seq_word : random64();
    idx_low_streak = idx_ready ? 0 : idx_low_streak + 1;
    if (seq_present && idx_ready) begin
      if (trace)
        $display("%0d idx %016h", cycle, seq_word);
      seq_present      = 0;
      records_accepted = records_accepted + 1;
      last_progress    = cycle;
      if (idx_first_after_reset < 0)
        idx_first_after_reset = cycle;
    end
  endfunction

  function automatic void check_err_tag();
    case (err_state)
      ERR_RESET:
        if (cycle >= err_low_from && rst_n)
          err_state = ERR_LOW;
      ERR_LOW:
        if (err_tag)
          fail("err_tag high without a row with an idle tag");
      ERR_RISING:
        if (err_tag)
          err_state = ERR_HIGH;
        else if (cycle >= err_deadline)
          fail($sformatf("err_tag still low %0d cycles after a row with an idle tag", ERR_DEADLINE));
      default:
        if (!err_tag)
          fail("err_tag fell before reset");
    endcase
  endfunction

  function automatic void drive_reset_inputs();
    idx_valid  = reset_junk;
    idx_data   = random64();
    ret0_valid = reset_junk;
    ret0_data  = random64();
    ret0_tag   = 6'($urandom);
    ret1_valid = reset_junk;
    ret1_data  = random64();
    ret1_tag   = 6'($urandom);
    req0_ready = reset_junk;
    req1_ready = reset_junk;
    if (!receiver_free)
      pool_ready = reset_junk;
  endfunction

  // Receiver that is not reset with the tile
  // In the first cycle of rst_n low the tile's pool_valid still comes from
  // before the reset, so a beat can transfer there (interface specification,
  // section 10). The receiver takes it, then drops the vector if pool_last
  // has not arrived. In every later cycle of rst_n low no beat may transfer.
  function automatic void receiver_in_reset(input bit first);
    if (first) begin
      pool_sink();
      if (pool_valid && pool_ready)
        reset_cycle_beats = reset_cycle_beats + 1;
      if (pool_beat != 0) begin
        if (trace)
          $display("%0d receiver drops %0d beats of sample %04h", cycle, pool_beat, pool_vec_sample);
        vectors_cut   = vectors_cut + 1;
        beats_dropped = beats_dropped + pool_beat;
        pool_beat     = 0;
      end
      pool_hold = 0;
      return;
    end
    pool_ready = chance(pool_ready_pct);
    if (pool_valid && pool_ready)
      fail($sformatf("pooled beat transferred with rst_n low (sample %04h, pool_last %0b)", pool_sample, pool_last));
  endfunction

  function automatic void tick();
    cycle = cycle + 1;

    // Power-up shift
    // In the netlist the chains load random data into the flip-flops that
    // drive the macro enables, and the wrappers must hold those enables low.
    // rst_n falls with scan_en, so the block leaves shift through a reset.
    if (shift_left > 0) begin
      shift_left     = shift_left - 1;
      scan_in        = 8'(mix64(data_salt ^ 64'(cycle)));
      rst_history[2] = rst_history[1];
      rst_history[1] = rst_history[0];
      rst_history[0] = 1'b1;
      if (shift_left == 0) begin
        scan_en          = 1'b0;
        scan_in          = 8'd0;
        rst_n            = 1'b0;
        rst_history[0]   = 1'b0;
        reset_fall_cycle = cycle;
      end
      return;
    end

    // Ready and valid outputs around reset
    // pool_last follows the registered reset, so it is checked from the
    // second cycle after rst_n falls.
    if (cycle >= 3 && (!rst_history[0] || !rst_history[1])) begin
      check_quiet_outputs("in reset");
      if (pool_last && cycle >= reset_fall_cycle + 2)
        fail("pool_last high in reset");
      if (pool_last)
        late_last_cycles = late_last_cycles + 1;
    end
    if (cycle >= 3 && rst_history[0] && rst_history[1] && !rst_history[2] &&
        !(idx_ready && ret0_ready && ret1_ready))
      fail("idx_ready, ret0_ready and ret1_ready not all high in the second cycle after reset");

    // Reset drive
    rst_history[2] = rst_history[1];
    rst_history[1] = rst_history[0];
    if (reset_hold > 0) begin
      if (receiver_free)
        receiver_in_reset(rst_n);
      if (rst_n) begin
        reset_fall_cycle = cycle;
        models_reset();
      end
      rst_n          = 1'b0;
      rst_history[0] = 1'b0;
      reset_hold     = reset_hold - 1;
      drive_reset_inputs();
      return;
    end
    force_present = 0;
    if (!rst_n) begin
      force_present = 1;
      release_cycle = cycle;
      err_low_from  = cycle + 3;
    end
    rst_n          = 1'b1;
    rst_history[0] = 1'b1;

    // Ports
    pool_sink();
    request_sink(0);
    request_sink(1);
    watch_grants();
    return_source(0);
    return_source(1);
    index_source();
    check_err_tag();

    // Watchdog
    if (cycle > MAX_CYCLES)
      fail($sformatf("watchdog: run longer than %0d cycles", MAX_CYCLES));
    if (cycle - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", STALL_LIMIT));
  endfunction

  // The models sample and drive on the falling edge, away from the block's gated clocks
  always @(negedge clk)
    tick();

  // ==========================================================================
  // Program steps
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int live_bags();
    int count;
    count = 0;
    for (int b = 0; b < bag_count; b++)
      if (bag_epoch[b] == epoch && (bag_state[b] == BAG_OPEN || bag_state[b] == BAG_FINAL))
        count = count + 1;
    return count;
  endfunction

  function automatic bit all_requested();
    return seq_queue.size() == 0 && !seq_present &&
           expect_queue[0].size() == 0 && expect_queue[1].size() == 0;
  endfunction

  task automatic wait_requested(input int limit);
    int start;
    start = cycle;
    while (!all_requested()) begin
      if (cycle - start > limit)
        fail($sformatf("records not all requested within %0d cycles", limit));
      @(negedge clk);
    end
  endtask

  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while (!(all_requested() && live_bags() == 0)) begin
      if (cycle - start > limit)
        fail($sformatf("%0d bags still open after %0d cycles", live_bags(), limit));
      wait_cycles(4);
    end
  endtask

  task automatic wait_in_flight(input int tags, input int bags, input int limit);
    int start;
    start = cycle;
    while (tags_in_flight < tags || open_bags < bags) begin
      if (cycle - start > limit)
        fail($sformatf("only %0d tags in flight and %0d bags open after %0d cycles (want %0d and %0d)",
                       tags_in_flight, open_bags, limit, tags, bags));
      @(negedge clk);
    end
  endtask

  // A tag counts as in flight from the cycle it is loaded into a request
  // register, before the bench sees it. Rows with an idle tag are therefore
  // sent only when every record has been requested, on a tag whose last row
  // ended 40 cycles ago.
  function automatic int quiet_tag();
    int start;
    start = $urandom_range(63);
    for (int i = 0; i < 64; i++) begin
      int t;
      t = (start + i) % 64;
      if (tag_owed[t] == 0 && cycle - tag_free_cycle[t] > 40)
        return t;
    end
    return -1;
  endfunction

  function automatic void push_idle_row(input int port, input int tag, input bit after_reset);
    pending_t row;
    row.idle     = 1;
    row.tag      = 6'(tag);
    row.addr     = '0;
    row.rec      = $urandom;
    row.ready_at = '0;
    if (after_reset)
      post_idle_rows[port].push_back(row);
    else
      idle_rows[port].push_back(row);
  endfunction

  task automatic inject_idle_row(input int port);
    int tag;
    int count_before;
    int start;
    wait_requested(3000);
    start = cycle;
    tag = quiet_tag();
    while (tag < 0) begin
      if (cycle - start > 2000)
        fail("no quiet tag for a row with an idle tag");
      @(negedge clk);
      tag = quiet_tag();
    end
    count_before = idle_headers;
    push_idle_row(port, tag, 0);
    while (idle_headers == count_before)
      @(negedge clk);
    wait_cycles(20);
  endtask

  task automatic request_reset(input int length);
    reset_hold = length;
    while (reset_hold > 0 || !rst_n)
      @(negedge clk);
  endtask

  function automatic void reset_prepare();
    post_mode = 1;
    clear_descriptors();
  endfunction

  function automatic void configure_all(input bit alternate_ports);
    for (int t = 0; t < 16; t++) begin
      if (alternate_ports)
        push_config(t, t % 2, 16'($urandom), 40'(random64()));
      else
        random_config(t);
    end
  endfunction

  function automatic void set_random_knobs();
    idx_valid_pct    = 50 + $urandom_range(50);
    req_ready_pct[0] = 40 + $urandom_range(60);
    req_ready_pct[1] = 40 + $urandom_range(60);
    ret_gap_pct      = $urandom_range(30);
    ret_start_pct    = 30 + $urandom_range(70);
    pool_ready_pct   = 40 + $urandom_range(60);
    for (int p = 0; p < 2; p++) begin
      header_gap_pct[p] = $urandom_range(50);
      beat_gap_pct[p]   = $urandom_range(10);
      gap_min[p]        = 1;
      gap_max[p]        = 2 + $urandom_range(14);
    end
  endfunction

  // ==========================================================================
  // Vector file
  // ==========================================================================

  task automatic load_vectors();
    string       path;
    int          handle;
    int          position;
    int          rows;
    logic [63:0] descriptor;
    path = "tests/cases/pool_vectors.hex";
    void'($value$plusargs("vectors=%s", path));
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
    for (int i = 0; i < VECTOR_WORDS; i++)
      vector_words[i] = SENTINEL;
    $readmemh(path, vector_words);
    vector_bags = int'(vector_words[0]);
    if (vector_words[0] == SENTINEL || vector_bags <= 0 || vector_bags > 1024)
      fail($sformatf("%s: bad bag count %h", path, vector_words[0]));

    // Bags on tables configured for port 0, rows returned in file order
    for (int t = 0; t < 16; t++)
      push_config(t, 0, 16'($urandom), 40'(random64()));
    position = 1;
    for (int i = 0; i < vector_bags; i++) begin
      int bag;
      descriptor = vector_words[position];
      rows       = int'(descriptor[31:24]);
      if (descriptor[63:32] != 0 || descriptor[23:20] != 0 || rows < 1 || rows > 16)
        fail($sformatf("%s: bad bag descriptor %h at word %0d", path, descriptor, position));
      bag = new_bag(int'(descriptor[19:16]), rows, int'(descriptor[15:0]));
      position = position + 1;
      for (int r = 0; r < rows; r++) begin
        if (vector_words[position][63:32] != 0)
          fail($sformatf("%s: bad header %h at word %0d", path, vector_words[position], position));
        push_index(bag, random_row(), r == rows - 1, position);
        position = position + 9;
      end
      bag_file_exp[bag] = position;
      position = position + 16;
      if (position >= VECTOR_WORDS || vector_words[position - 1] == SENTINEL)
        fail($sformatf("%s: file ends inside bag %0d", path, i));
    end
    if (vector_words[position] != SENTINEL)
      fail($sformatf("%s: words after the last bag", path));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic run_workload();
    int rows;
    int kind;
    int bag;
    idx_valid_pct    = 100;
    req_ready_pct[0] = 100;
    req_ready_pct[1] = 100;
    ret_mode         = RET_OLDEST;
    ret_gap_pct      = 0;
    latency_min      = 6;
    latency_max      = 6;
    pool_ready_pct   = 100;
    data_mode        = DATA_EXACT;
    configure_all(1);
    rows = 0;
    while (rows < 3400 / ROW_CYCLES + 60) begin
      kind = $urandom_range(9);
      case (kind)
        0, 1, 2, 3: begin
          bag  = push_bag($urandom_range(15), 1);
          rows = rows + 1;
        end
        4, 5, 6, 7: begin
          bag  = push_bag($urandom_range(15), 2 << $urandom_range(2));
          rows = rows + bag_rows[bag];
        end
        8: begin
          bag  = push_bag($urandom_range(15), 12);
          rows = rows + 12;
        end
        default: begin
          repeat (8) bag = push_bag($urandom_range(15), 1);
          rows = rows + 8;
        end
      endcase
    end
    wait_drained(20000);
  endtask

  task automatic run_random();
    int bags;
    int bag;
    set_random_knobs();
    ret_mode    = RET_RANDOM;
    latency_min = 2;
    latency_max = 60;
    data_mode   = DATA_EXACT;
    for (int t = 0; t < 12; t++)
      random_config($urandom_range(15));
    bags = 0;

    // Long pooled-output stalls in the background
    fork
      repeat (6) begin
        wait_cycles(200 + $urandom_range(400));
        pool_stall_until = cycle + 50 + $urandom_range((seed % 2 == 0) ? 400 : 150);
      end
    join_none

    while (bags < 30 + 540 / ROW_CYCLES) begin
      if ($urandom_range(7) == 0)
        random_config($urandom_range(15));
      bag  = push_bag($urandom_range(15), random_length());
      bags = bags + 1;
      if (bags % 30 == 0) begin
        wait_requested(5000);
        set_random_knobs();
      end
    end
    wait_drained(20000);
  endtask

  task automatic run_full();
    int bag;
    int held;
    int completed;
    int burst;
    idx_valid_pct    = 100;
    req_ready_pct[0] = 100;
    req_ready_pct[1] = 100;
    ret_mode         = RET_RANDOM;
    ret_start_pct    = 100;
    ret_gap_pct      = 10;
    latency_min      = 1;
    latency_max      = 20;
    pool_force_low   = 1;
    data_mode        = DATA_EXACT;
    fabric_hold      = 1;
    configure_all(0);

    // 16 bags of 4 rows take every slot and tag, the rest queues
    for (int t = 0; t < 16; t++)
      bag = push_bag(t, 4);
    while (seq_queue.size() < 230)
      bag = push_bag($urandom_range(15), 1 + $urandom_range(5));
    wait_in_flight(64, 16, 1500);
    wait_cycles(200);
    held = records_accepted - 16 - 64;
    if (held < QUEUE_DEPTH)
      fail($sformatf("index stream stopped with %0d records held, queue holds %0d", held, QUEUE_DEPTH));
    if (idx_low_streak < 100)
      fail("idx_ready not held low with the queue full");
    $display("full: %0d records held with 64 tags and 16 slots in use", held);

    // Rows return with pool_ready low, then the output drains
    fabric_hold = 0;
    wait_cycles(600);
    completed = 0;
    for (int b = 0; b < bag_count; b++)
      if (bag_state[b] == BAG_FINAL)
        completed = completed + 1;

    // Three waiting vectors leave within 26 cycles only from a 24-beat FIFO
    pool_force_low = 0;
    pool_ready_pct = 100;
    burst = 8 * vectors_out + pool_beat;
    wait_cycles(26);
    burst = 8 * vectors_out + pool_beat - burst;
    if (completed >= 3 && burst < 24)
      fail($sformatf("only %0d pooled beats in the first 26 cycles after a long pool_ready stall", burst));
    $display("full: %0d bags complete at the end of the stall, %0d beats in the next 26 cycles", completed, burst);
    set_random_knobs();
    wait_drained(20000);

    // One bag of 64 rows, all outstanding when its bag end is issued
    req_ready_pct[0] = 100;
    req_ready_pct[1] = 100;
    fabric_hold      = 1;
    bag = push_bag($urandom_range(15), 64);
    wait_in_flight(64, 1, 1500);
    wait_cycles(20);
    fabric_hold = 0;
    wait_drained(20000);
  endtask

  task automatic run_config();
    int bag;
    int table_id;
    int rows;
    int split;
    set_random_knobs();
    ret_mode    = RET_RANDOM;
    latency_min = 20;
    latency_max = 80;
    data_mode   = DATA_EXACT;
    for (int t = 0; t < 8; t++)
      random_config(t);

    for (int i = 0; i < 48; i++) begin
      table_id = $urandom_range(3);
      case ((i % 5 == 4) ? 4 : $urandom_range(3))
        0: begin
          // Between bags of one table
          bag = push_bag(table_id, 1 + $urandom_range(4));
          random_config(table_id);
          bag = push_bag(table_id, 1 + $urandom_range(4));
        end
        1: begin
          // Inside a bag, rows behind it use the new descriptor
          rows  = 2 + $urandom_range(6);
          split = 1 + $urandom_range(rows - 2);
          bag   = new_bag(table_id, rows, -1);
          for (int r = 0; r < rows; r++) begin
            if (r == split)
              random_config(table_id);
            push_index(bag, random_row(), r == rows - 1, -1);
          end
        end
        2: begin
          // Another table's descriptor inside a bag
          rows = 2 + $urandom_range(4);
          bag  = new_bag(table_id, rows, -1);
          for (int r = 0; r < rows; r++) begin
            if (r == 1)
              random_config(4 + $urandom_range(3));
            push_index(bag, random_row(), r == rows - 1, -1);
          end
        end
        3: begin
          // Two descriptors back to back, the later one holds
          random_config(table_id);
          random_config(table_id);
          bag = push_bag(table_id, 1 + $urandom_range(3));
        end
        default: begin
          // Table never configured, every row at address 0 on port 0
          bag = push_bag(14 + $urandom_range(1), 1 + $urandom_range(4));
        end
      endcase
    end

    // Slow issue with fast returns, so issues and headers of one bag meet
    wait_drained(20000);
    idx_valid_pct    = 25;
    req_ready_pct[0] = 100;
    req_ready_pct[1] = 100;
    ret_start_pct    = 100;
    ret_gap_pct      = 0;
    pool_ready_pct   = 100;
    latency_min      = 1;
    latency_max      = 3;
    for (int i = 0; i < 10; i++)
      bag = push_bag($urandom_range(3), 6 + $urandom_range(6));
    wait_drained(20000);

    // Rows of a bag all return before its bag end is sent
    set_random_knobs();
    latency_min = 1;
    latency_max = 10;
    for (int i = 0; i < 6; i++) begin
      rows  = 2 + $urandom_range(4);
      split = 1 + $urandom_range(rows - 2);
      bag   = new_bag($urandom_range(3), rows, -1);
      for (int r = 0; r < split; r++)
        push_index(bag, random_row(), 0, -1);
      wait_requested(3000);
      while (bag_returned[bag] < split)
        @(negedge clk);
      wait_cycles(20);
      for (int r = split; r < rows; r++)
        push_index(bag, random_row(), r == rows - 1, -1);
    end
    wait_drained(20000);
  endtask

  task automatic run_idletag();
    int bag;
    set_random_knobs();
    ret_mode    = RET_RANDOM;
    latency_min = 2;
    latency_max = 40;
    data_mode   = DATA_EXACT;
    configure_all(0);
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 6; i++)
        bag = push_bag($urandom_range(15), random_length());
      wait_requested(4000);
      if (round == 0)
        wait_cycles(30);
      if (round % 3 == 2) begin
        // Both ports at once, among normal rows
        int first;
        int second;
        int count_before;
        first = quiet_tag();
        if (first >= 0) begin
          tag_free_cycle[first] = cycle;
          second = quiet_tag();
          if (second < 0)
            second = first;
          count_before = idle_headers;
          push_idle_row(0, first, 0);
          push_idle_row(1, second, 0);
          while (idle_headers < count_before + 2)
            @(negedge clk);
          wait_cycles(20);
        end
      end else begin
        inject_idle_row($urandom_range(1));
      end
    end
    wait_drained(20000);
    if (idle_headers == 0)
      fail("no row with an idle tag was sent");
  endtask

  task automatic run_reset();
    int bag;
    int count_before;

    // Every descriptor and slot in use, err_tag set
    set_random_knobs();
    ret_mode    = RET_RANDOM;
    latency_min = 2;
    latency_max = 30;
    data_mode   = DATA_EXACT;
    for (int t = 0; t < 16; t++)
      push_config(t, (t < 8) ? 1 : t % 2, 16'($urandom) | 16'h0100, 40'(random64()) | 40'h1000);
    fabric_hold = 1;
    for (int t = 0; t < 16; t++)
      bag = push_bag(t, 3);
    wait_in_flight(48, 16, 2000);
    inject_idle_row(1);
    for (int i = 0; i < 20; i++)
      bag = push_bag($urandom_range(15), random_length());
    fabric_hold = 0;
    wait_cycles(120);
    while (!(ret_busy[0] && ret_beat[0] > 2) && !(ret_busy[1] && ret_beat[1] > 2))
      @(negedge clk);

    // Reset with junk at every input, then tables read as unconfigured
    reset_prepare();
    fabric_hold = 1;
    for (int t = 0; t < 4; t++)
      bag = push_bag(t, 4);
    for (int t = 4; t < 16; t++)
      push_config(t, $urandom_range(1), 16'($urandom), 40'(random64()));
    for (int t = 4; t < 16; t++)
      bag = push_bag(t, 4);
    reset_junk = 1;
    request_reset(10);
    reset_junk = 0;
    $display("reset: first reset released in cycle %0d", release_cycle);
    wait_in_flight(64, 16, 2000);
    fabric_hold = 0;
    for (int i = 0; i < 16; i++)
      bag = push_bag($urandom_range(15), random_length());
    wait_cycles(150);
    while (!(ret_busy[0] && ret_beat[0] > 4) && !(ret_busy[1] && ret_beat[1] > 4))
      @(negedge clk);

    // One-cycle reset, then a row with an idle tag in the first cycle
    reset_prepare();
    seq_pause = 1;
    push_idle_row(0, $urandom_range(63), 1);
    for (int t = 0; t < 16; t++)
      random_config(t);
    for (int i = 0; i < 24; i++)
      bag = push_bag($urandom_range(15), random_length());
    count_before = idle_headers;
    reset_junk = 1;
    request_reset(1);
    reset_junk = 0;
    while (idle_headers == count_before)
      @(negedge clk);
    wait_cycles(20);
    seq_pause = 0;
    wait_drained(20000);
    if (reset_count != 2)
      fail("reset count wrong");
  endtask

  task automatic run_single();
    int bag;
    int first;
    int second;

    // Multi-row bags on every slot, then single-row bags into the reused slots
    idx_valid_pct    = 90;
    req_ready_pct[0] = 80;
    req_ready_pct[1] = 80;
    ret_mode         = RET_INORDER;
    ret_gap_pct      = 10;
    latency_min      = 2;
    latency_max      = 20;
    pool_ready_pct   = 80;
    data_mode        = DATA_GENERAL;
    nonzero_bias     = 1;
    configure_all(1);
    for (int t = 0; t < 16; t++)
      bag = push_bag(t, 3);
    for (int i = 0; i < 40; i++)
      bag = push_bag($urandom_range(15), (i % 3 == 2) ? 2 + $urandom_range(3) : 1);
    wait_drained(20000);

    // Pairs of single-row bags started together on both return ports
    ret_mode         = RET_OLDEST;
    ret_gap_pct      = 0;
    latency_min      = 1;
    latency_max      = 1;
    req_ready_pct[0] = 100;
    req_ready_pct[1] = 100;
    for (int i = 0; i < 14; i++) begin
      pool_ready_pct = (i < 10) ? 100 : 70;
      if (i % 4 == 3) begin
        bag = push_bag($urandom_range(15), 3);
        wait_drained(2000);
      end
      fabric_hold = 1;
      first  = push_bag($urandom_range(15), 1);
      second = push_bag($urandom_range(15), 1);
      wait_requested(2000);
      wait_cycles(2);
      fabric_hold = 0;
      wait_drained(2000);
      if (bag_final[second] - bag_final[first] > 2 * ROW_CYCLES ||
          bag_final[first] - bag_final[second] > 2 * ROW_CYCLES)
        fail("paired single-row bags did not complete together");
    end
  endtask

  task automatic run_vectors();
    idx_valid_pct    = 80;
    req_ready_pct[0] = 70;
    req_ready_pct[1] = 70;
    ret_mode         = RET_INORDER;
    ret_gap_pct      = 15;
    latency_min      = 1;
    latency_max      = 30;
    pool_ready_pct   = 70;
    load_vectors();
    wait_drained(20000);
    if (reference_checked != vector_bags)
      fail($sformatf("only %0d of %0d file bags checked against the bench reference",
                     reference_checked, vector_bags));
    $display("vectors: %0d bags matched the vector file and the bench reference", vector_bags);
  endtask

  task automatic run_special();
    int bag;
    set_random_knobs();
    ret_mode    = RET_INORDER;
    latency_min = 1;
    latency_max = 30;
    data_mode   = DATA_SPECIAL;
    configure_all(0);
    // Every fourth bag repeats the sample and table of the one before
    for (int i = 0; i < 60; i++) begin
      if (i % 4 == 3)
        bag = push_bag(bag_table[bag], 1 + $urandom_range(7), bag_sample[bag]);
      else
        bag = push_bag($urandom_range(15), 1 + $urandom_range(7));
    end

    // Bias sums that cancel the product sums
    data_mode = DATA_CANCEL;
    push_config(15, $urandom_range(1), 16'd8, 40'(random64()) & ~40'hF);
    for (int i = 0; i < 40; i++) begin
      logic [31:0] pair;
      pair = 32'($urandom_range(2**20)) << 1;
      bag  = new_bag(15, (i % 3 == 0) ? 1 : 2, -1);
      push_index(bag, pair, i % 3 == 0, -1);
      if (i % 3 != 0)
        push_index(bag, pair + 1, 1, -1);
    end
    wait_drained(20000);
  endtask

  task automatic cut_vector(input int beats, input bit hold, input bit ready_first, input int length,
                            input bit last_vector);
    int start;
    int bag;
    int vectors_before;

    // A few whole vectors since the last reset, then the next one is cut
    start          = cycle;
    vectors_before = vectors_out;
    while (vectors_out < vectors_before + 3 || pool_beat != beats ||
           (last_vector && !(all_requested() && live_bags() == 1))) begin
      if (cycle - start > 3000)
        fail($sformatf("no vector reached beat %0d to be cut by a reset", beats));
      @(negedge clk);
    end

    // Hold the next beat, so that it is valid in the first cycle of reset
    if (hold) begin
      pool_force_low = 1;
      wait_cycles(4);
      if (!pool_valid)
        fail($sformatf("pooled beat %0d not waiting before the reset", beats));
      pool_force_low = !ready_first;
    end

    // Traffic behind the reset, presented in the first cycle after it
    reset_prepare();
    configure_all(1);
    for (int i = 0; i < 8; i++)
      bag = push_bag($urandom_range(15), 1 + $urandom_range(3));
    request_reset(length);
    pool_force_low = 0;
    wait_cycles(4);
    if (idx_first_after_reset != release_cycle + 2)
      fail($sformatf("first index record after reset transferred in cycle %0d, not %0d",
                     idx_first_after_reset, release_cycle + 2));
  endtask

  task automatic run_poolreset();
    int bag;
    idx_valid_pct    = 100;
    req_ready_pct[0] = 100;
    req_ready_pct[1] = 100;
    ret_mode         = RET_RANDOM;
    ret_start_pct    = 100;
    latency_min      = 1;
    latency_max      = 6;
    pool_ready_pct   = 100;
    data_mode        = DATA_GENERAL;
    nonzero_bias     = 1;
    receiver_free    = 1;
    configure_all(1);
    for (int i = 0; i < 8; i++)
      bag = push_bag($urandom_range(15), 1 + $urandom_range(3));

    // Beats 0 to 2 in, beat 3 held back by the receiver, one-cycle reset
    cut_vector(3, 1, 0, 1, 0);
    // Beat 3 transfers in the first cycle of reset and is dropped with the rest
    cut_vector(3, 1, 1, 3, 0);
    // The pool_last beat of the only vector left transfers in the first cycle
    // of reset, and the vector is kept. Nothing is loaded behind it, so only
    // the reset clears pool_last.
    cut_vector(7, 1, 1, 2, 1);
    // Beat 6 transfers in the first cycle of reset, beat 7 is loaded behind it
    cut_vector(6, 1, 1, 1, 0);
    // Cut wherever the next beat is, with pool_ready high throughout the reset
    cut_vector(1, 0, 1, 4, 0);
    // The receiver's pool_ready toggles during the reset
    pool_ready_pct = 50;
    cut_vector(5, 0, 1, 2, 0);
    pool_ready_pct = 100;

    wait_drained(20000);
    if (vectors_cut != 5)
      fail($sformatf("%0d vectors cut by reset, 5 planned", vectors_cut));
    if (reset_cycle_beats < 3)
      fail($sformatf("only %0d pooled beats transferred in a first cycle of reset", reset_cycle_beats));
    if (vectors_after_cut < 20)
      fail($sformatf("only %0d vectors after the first cut", vectors_after_cut));
    $display("poolreset: %0d vectors cut (%0d beats dropped), %0d beats in first reset cycles, %0d complete vectors after the first cut, pool_last high without pool_valid in %0d cycles after rst_n fell",
             vectors_cut, beats_dropped, reset_cycle_beats, vectors_after_cut, late_last_cycles);
  endtask

  task automatic run_tagreuse();
    int bag;
    idx_valid_pct    = 100;
    req_ready_pct[0] = 100;
    req_ready_pct[1] = 100;
    ret_mode         = RET_RANDOM;
    ret_start_pct    = 100;
    ret_gap_pct      = 5;
    latency_min      = 1;
    latency_max      = 12;
    pool_ready_pct   = 100;
    data_mode        = DATA_EXACT;
    for (int p = 0; p < 2; p++) begin
      header_gap_pct[p] = (p == 0) ? 100 : 70;
      beat_gap_pct[p]   = 30;
      gap_min[p]        = 3;
      gap_max[p]        = 12;
    end
    configure_all(1);

    // Every tag and slot taken with the rows held back
    fabric_hold = 1;
    for (int t = 0; t < 16; t++)
      bag = push_bag(t, 4);
    for (int i = 0; i < 30; i++)
      bag = push_bag($urandom_range(15), 3 + $urandom_range(5));
    wait_in_flight(64, 16, 1500);
    wait_cycles(40);
    if (tags_in_flight != TAGS)
      fail($sformatf("%0d tags in flight with the rows held, expected %0d", tags_in_flight, TAGS));

    // Rows return with gaps while freed tags are taken again at once
    fabric_hold = 0;
    wait_drained(20000);
    if (min_reuse_gap > 40)
      fail($sformatf("no tag was requested again within 40 cycles of its ninth beat (closest %0d)", min_reuse_gap));
    $display("tagreuse: %0d rows, at most %0d rows in flight, closest reuse %0d cycles after the ninth beat",
             rows_returned, max_rows_in_flight, min_reuse_gap);
  endtask

  // A fabric that fed both return ports from one shared queue would deadlock
  // here, because the held row's next beat would wait behind beats for the
  // stalled port. The interface specification (section 5) forbids such a
  // fabric, so the model's port drivers stay independent once a header is in.
  task automatic run_portstall();
    int bag;
    int slow;
    int busy;
    int start;
    idx_valid_pct    = 100;
    req_ready_pct[0] = 100;
    req_ready_pct[1] = 100;
    ret_mode         = RET_RANDOM;
    ret_same_port    = 1;
    ret_start_pct    = 100;
    ret_gap_pct      = 0;
    latency_min      = 1;
    latency_max      = 1;
    pool_ready_pct   = 100;
    data_mode        = DATA_EXACT;
    for (int t = 0; t < 16; t++)
      push_config(t, t / 8, 16'($urandom), 40'(random64()));

    for (int round = 0; round < 4; round++) begin
      slow = round % 2;
      busy = 1 - slow;
      ret_port_open[0] = 0;
      ret_port_open[1] = 0;
      bag = push_bag(8 * slow + $urandom_range(7), 2);
      for (int i = 0; i < 4; i++)
        bag = push_bag(8 * busy + $urandom_range(7), 2 + $urandom_range(3));
      wait_requested(2000);

      // Long gaps on the slow port, none on the busy one
      header_gap_pct[slow] = 100;
      beat_gap_pct[slow]   = 100;
      gap_min[slow]        = 15;
      gap_max[slow]        = 40;
      header_gap_pct[busy] = 0;
      beat_gap_pct[busy]   = 0;
      max_other_stall      = '{0, 0};

      // The slow row takes the arbiter first, then the busy port fills up
      ret_port_open[slow] = 1;
      start = cycle;
      while (!(ret_busy[slow] && ret_beat[slow] > 0)) begin
        if (cycle - start > 200)
          fail($sformatf("no header on port %0d", slow));
        @(negedge clk);
      end
      wait_cycles(4);
      ret_port_open[busy] = 1;
      wait_drained(4000);
      if (max_other_stall[slow] < 100)
        fail($sformatf("ret%0d_ready low for only %0d cycles in a row during a row on port %0d",
                       busy, max_other_stall[slow], slow));
      $display("portstall: ret%0d_ready low for %0d cycles in a row while a row on port %0d went on",
               busy, max_other_stall[slow], slow);
    end
  endtask

  // Elements 60 to 63 of a single-row bag with beat 8 taken under a given scale
  function automatic logic [63:0] tail_elements(input logic [63:0] beat, input logic [15:0] scale,
                                                input logic [15:0] bias);
    logic [63:0] tail;
    for (int j = 4; j < 8; j++)
      tail[16*(j-4) +: 16] = bf16_round(fp32_add(fp32_add(32'd0, fp32_product(beat[8*j +: 8], scale)),
                                                 fp32_add(32'd0, fp16_to_fp32(bias))));
    return tail;
  endfunction

  // A row is taken only if its scale and bias are its own and a scale swapped
  // with any row already chosen would change elements 60 to 63 of both rows.
  function automatic bit row_stands_out(input logic [39:0] addr, input logic [39:0] chosen [$]);
    logic [63:0] header;
    logic [63:0] beat;
    logic [63:0] other_header;
    logic [63:0] other_beat;
    header = address_beat(data_mode, nonzero_bias, addr, 0);
    beat   = address_beat(data_mode, nonzero_bias, addr, 8);
    for (int j = 4; j < 8; j++)
      if (beat[8*j +: 8] == 0)
        return 0;
    foreach (chosen[i]) begin
      other_header = address_beat(data_mode, nonzero_bias, chosen[i], 0);
      other_beat   = address_beat(data_mode, nonzero_bias, chosen[i], 8);
      if (header[15:0] == other_header[15:0] || header[31:16] == other_header[31:16])
        return 0;
      if (tail_elements(beat, other_header[15:0], header[31:16]) ==
          tail_elements(beat, header[15:0], header[31:16]))
        return 0;
      if (tail_elements(other_beat, header[15:0], other_header[31:16]) ==
          tail_elements(other_beat, other_header[15:0], other_header[31:16]))
        return 0;
    end
    return 1;
  endfunction

  task automatic run_rowswitch();
    localparam int ROWS = 14;
    int          bag;
    int          table_id;
    int          attempts;
    logic [31:0] row;
    logic [39:0] addr;
    logic [39:0] chosen [$];
    idx_valid_pct    = 100;
    req_ready_pct[0] = 100;
    req_ready_pct[1] = 100;
    ret_mode         = RET_RANDOM;
    ret_same_port    = 1;
    ret_start_pct    = 100;
    ret_gap_pct      = 0;
    latency_min      = 1;
    latency_max      = 1;
    pool_ready_pct   = 100;
    data_mode        = DATA_GENERAL;
    nonzero_bias     = 1;
    for (int t = 0; t < 16; t++)
      push_config(t, t % 2, 16'($urandom) | 16'h0008, 40'(random64()));

    for (int round = 0; round < 2; round++) begin
      // Single-row bags alternating between the ports
      fabric_hold = 1;
      chosen.delete();
      for (int i = 0; i < ROWS; i++) begin
        table_id = 2 * $urandom_range(7) + (i + round) % 2;
        attempts = 0;
        do begin
          row      = random_row();
          addr     = 40'(64'(desc_base[table_id]) + 64'(row) * 64'(desc_stride[table_id]));
          attempts = attempts + 1;
          if (attempts > 1000)
            fail("no row with its own scale and bias");
        end while (!row_stands_out(addr, chosen));
        chosen.push_back(addr);
        bag = new_bag(table_id, 1, -1);
        push_index(bag, row, 1, -1);
      end
      wait_requested(2000);
      wait_cycles(4);

      // Both ports start together, then every header waits in its skid buffer
      grant_watch   = 1;
      grants_seen   = 0;
      grant_gap_min = MAX_CYCLES;
      grant_gap_max = 0;
      fabric_hold   = 0;
      wait_drained(4000);
      grant_watch = 0;
      if (grants_seen != ROWS - 1)
        fail($sformatf("only %0d of %0d headers were granted from a full skid buffer", grants_seen, ROWS - 1));
      if (grant_gap_min != ROW_CYCLES || grant_gap_max != ROW_CYCLES)
        fail($sformatf("grants %0d to %0d cycles apart with no gaps in the returns, expected %0d",
                       grant_gap_min, grant_gap_max, ROW_CYCLES));
      $display("rowswitch: %0d rows alternating between the ports, grants %0d cycles apart",
               ROWS, grant_gap_min);
    end
  endtask

  task automatic run_identity();
    int bag;
    int start;
    int burst;
    int bags [$];
    int tables [$];
    idx_valid_pct    = 100;
    req_ready_pct[0] = 100;
    req_ready_pct[1] = 100;
    ret_mode         = RET_INORDER;
    ret_gap_pct      = 0;
    latency_min      = 1;
    latency_max      = 1;
    pool_ready_pct   = 100;
    data_mode        = DATA_GENERAL;
    nonzero_bias     = 1;
    strict_order     = 1;
    for (int t = 0; t < 16; t++)
      push_config(t, 0, 16'($urandom), 40'(random64()));

    for (int round = 0; round < 3; round++) begin
      // Single-row bags on distinct tables, each with its own sample
      tables.delete();
      for (int t = 0; t < 16; t++)
        tables.push_back(t);
      tables.shuffle();
      bags.delete();
      fabric_hold    = 1;
      pool_force_low = 1;
      for (int i = 0; i < 4 + round; i++) begin
        bag = push_bag(tables[i], 1);
        bags.push_back(bag);
        identity_expect.push_back({16'(bag_sample[bag]), 4'(tables[i])});
      end
      wait_requested(2000);
      fabric_hold = 0;

      // Three vectors hold the 24 credits and the fourth row waits for them
      start = cycle;
      while (bag_returned[bags[2]] == 0) begin
        if (cycle - start > 500)
          fail("third row not returned with pool_ready low");
        @(negedge clk);
      end
      wait_cycles(60);
      if (bag_returned[bags[0]] != 1 || bag_returned[bags[1]] != 1 || bag_returned[bags[3]] != 0 ||
          !(ret_busy[0] && rec_bag[ret_row[0].rec] == bags[3] && ret_beat[0] == 2 && !ret0_ready) || !pool_valid)
        fail("fourth row not held at the arbiter with three vectors waiting");

      // The waiting vectors leave back to back
      burst = 8 * vectors_out + pool_beat;
      pool_force_low = 0;
      wait_cycles(26);
      burst = 8 * vectors_out + pool_beat - burst;
      if (burst < 24)
        fail($sformatf("only %0d pooled beats in the first 26 cycles after pool_ready rose", burst));
      wait_drained(2000);
      if (identity_expect.size() != 0)
        fail($sformatf("%0d vectors of the round never left", identity_expect.size()));
      $display("identity: %0d bags, three vectors waiting, %0d beats in the 26 cycles after pool_ready rose",
               bags.size(), burst);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic settle_run();
    wait_cycles(60);
    if (pool_valid || req0_valid || req1_valid)
      fail("output valid after every bag was drained");
    if (pending_rows.size() != 0 || ret_busy[0] || ret_busy[1])
      fail("rows still pending at the end of the run");
    for (int b = 0; b < bag_count; b++)
      if (bag_epoch[b] == epoch && bag_state[b] != BAG_OUTPUT)
        fail($sformatf("bag of sample %04h never left", 16'(bag_sample[b])));
  endtask

  task automatic finish_run();
    int window_start;
    int window_end;
    int span;
    int hundredths;

    // Nothing more may leave
    settle_run();

    if (test_name == "workload") begin
      window_start = 30;
      window_end   = header_cycles.size() - 40;
      if (window_end - window_start < 150)
        fail("workload window too short");
      span = header_cycles[window_end] - header_cycles[window_start];
      hundredths = (span * 100 + (window_end - window_start) / 2) / (window_end - window_start);
      $display("FIGURE row_cycles %0d.%02d", hundredths / 100, hundredths % 100);
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE latency_cycles %0d", max_latency);
      if (span > ROW_CYCLES * (window_end - window_start))
        fail($sformatf("throughput: %0d rows in %0d cycles, more than %0d cycles a row",
                       window_end - window_start, span, ROW_CYCLES));
      if (latency_samples < 50)
        fail($sformatf("only %0d bags without contention for the latency figure", latency_samples));
      if (max_latency > LATENCY_BOUND)
        fail($sformatf("latency %0d cycles, bound %0d", max_latency, LATENCY_BOUND));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d bags, %0d rows, %0d vectors, %0d idle rows, %0d resets, max %0d tags, %0d rows and %0d bags in flight, %0d cycles, %0t",
             test_name, bag_count, rows_returned, vectors_out, idle_headers, reset_count,
             max_tags_in_flight, max_rows_in_flight, max_open_bags, cycle, $time);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void default_knobs();
    strict_order     = 0;
    idx_valid_pct    = 100;
    req_ready_pct[0] = 100;
    req_ready_pct[1] = 100;
    ret_gap_pct      = 0;
    ret_start_pct    = 100;
    latency_min      = 1;
    latency_max      = 1;
    pool_ready_pct   = 100;
    pool_stall_until = 0;
    pool_force_low   = 0;
    fabric_hold      = 0;
    seq_pause        = 0;
    reset_junk       = 0;
    ret_mode         = RET_RANDOM;
    ret_same_port    = 0;
    data_mode        = DATA_EXACT;
    nonzero_bias     = 0;
    receiver_free    = 0;
    grant_watch      = 0;
    for (int p = 0; p < 2; p++) begin
      ret_port_open[p]  = 1;
      header_gap_pct[p] = 0;
      beat_gap_pct[p]   = 0;
      gap_min[p]        = 1;
      gap_max[p]        = 1;
    end
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload":  run_workload();
      "random":    run_random();
      "full":      run_full();
      "config":    run_config();
      "idletag":   run_idletag();
      "reset":     run_reset();
      "single":    run_single();
      "vectors":   begin strict_order = 1; run_vectors(); end
      "special":   begin strict_order = 1; run_special(); end
      "poolreset": run_poolreset();
      "tagreuse":  run_tagreuse();
      "portstall": run_portstall();
      "rowswitch": run_rowswitch();
      "identity":  run_identity();
      default:     fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string steps [$];
    int    from;

    // Quiet ports and initial reset
    rst_n       = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 8'd0;
    idx_valid   = 1'b0;
    idx_data    = '0;
    req0_ready  = 1'b0;
    req1_ready  = 1'b0;
    ret0_valid  = 1'b0;
    ret0_data   = '0;
    ret0_tag    = '0;
    ret1_valid  = 1'b0;
    ret1_data   = '0;
    ret1_tag    = '0;
    pool_ready  = 1'b0;
    reset_hold  = 12;
    for (int i = 0; i < 3; i++)
      rst_history[i] = 1'b0;

    // Bench state
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    data_salt     = random64();
    sample_offset = $urandom_range(65535);
    cycle              = 0;
    default_knobs();
    idx_first_after_reset = -1;
    post_mode          = 0;
    epoch              = 0;
    release_cycle      = 0;
    reset_fall_cycle   = 0;
    late_last_cycles   = 0;
    reset_count        = 0;
    force_present      = 0;
    bag_count          = 0;
    rec_count          = 0;
    seq_present        = 0;
    seq_word           = '0;
    records_accepted   = 0;
    idx_low_streak     = 0;
    tags_in_flight     = 0;
    open_bags          = 0;
    max_tags_in_flight = 0;
    max_rows_in_flight = 0;
    min_reuse_gap      = MAX_CYCLES;
    max_open_bags      = 0;
    idle_headers       = 0;
    rows_returned      = 0;
    grant_cycle        = 0;
    grants_seen        = 0;
    grant_gap_min      = 0;
    grant_gap_max      = 0;
    pool_hold          = 0;
    pool_hold_value    = '0;
    pool_beat          = 0;
    pool_bag           = 0;
    pool_vec_sample    = '0;
    pool_vec_table     = '0;
    pool_low_cycle     = 0;
    last_vector_end    = -10;
    vectors_out        = 0;
    max_latency        = 0;
    latency_samples    = 0;
    vectors_cut        = 0;
    beats_dropped      = 0;
    reset_cycle_beats  = 0;
    vectors_after_cut  = 0;
    err_state          = ERR_RESET;
    err_deadline       = 0;
    err_low_from       = 0;
    last_progress      = 0;
    vector_bags        = 0;
    reference_checked  = 0;
    for (int p = 0; p < 2; p++) begin
      req_ready_q[p]    = 0;
      req_hold[p]       = 0;
      req_hold_value[p] = '0;
      ret_busy[p]       = 0;
      ret_present[p]    = 0;
      ret_beat[p]       = 0;
      ret_row[p]        = '0;
      ret_word[p]       = '0;
      gap_left[p]       = 0;
      gap_own[p]        = 0;
      beat_wait[p]      = 0;
      other_stall[p]    = 0;
      ready_before[p]   = 0;
    end
    max_other_stall = '{0, 0};
    for (int t = 0; t < 64; t++) begin
      tag_owed[t]       = 0;
      tag_free_cycle[t] = -1000;
    end
    clear_descriptors();

    // Tests joined by '+' run in turn, each from a reset
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        steps.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end

    // The reset run powers up in shift mode, as a tester loads its first pattern
    shift_left = 0;
    if (steps[0] == "reset") begin
      shift_left = SHIFT_CYCLES;
      rst_n      = 1'b1;
      scan_en    = 1'b1;
    end

    // Out of reset
    while (shift_left > 0 || reset_hold > 0 || !rst_n)
      @(negedge clk);

    foreach (steps[i]) begin
      if (i > 0) begin
        settle_run();
        default_knobs();
        request_reset(2);
      end
      run_test(steps[i]);
    end
    finish_run();
  end

endmodule
