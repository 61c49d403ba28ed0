// ============================================================================
// ebp_request_steer.sv : descriptors, slot and tag issue, row requests
// ============================================================================

module ebp_request_steer
  import ebp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   head_valid,
  input  logic [63:0]            head_data,
  output logic                   head_pop,

  input  logic                   tag_available,
  input  logic [TAG_BITS-1:0]    free_tag,
  output logic                   issue_valid,
  output logic [TAG_BITS-1:0]    issue_tag,
  output logic [SLOT_BITS-1:0]   issue_slot,
  output logic                   load0_valid,
  output logic [TAG_BITS-1:0]    load0_tag,
  output logic                   load1_valid,
  output logic [TAG_BITS-1:0]    load1_tag,

  input  logic [SLOTS-1:0]       slot_busy,
  output logic                   bag_issue_valid,
  output logic [SLOT_BITS-1:0]   bag_issue_slot,
  output logic                   bag_issue_new,
  output logic                   bag_issue_end,
  output logic [SAMPLE_BITS-1:0] bag_issue_sample,
  output logic [TABLE_BITS-1:0]  bag_issue_table,

  output logic                   req0_valid,
  input  logic                   req0_ready,
  output logic [ADDR_BITS-1:0]   req0_addr,
  output logic [TAG_BITS-1:0]    req0_tag,

  output logic                   req1_valid,
  input  logic                   req1_ready,
  output logic [ADDR_BITS-1:0]   req1_addr,
  output logic [TAG_BITS-1:0]    req1_tag
);

  localparam int WORD_ADDR_BITS = ADDR_BITS - 3;

  // ==========================================================================
  // Head record
  // ==========================================================================

  // Reserved fields are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  index_record_t  index_record;
  config_record_t config_record;
  /* verilator lint_on UNUSEDSIGNAL */

  assign index_record  = head_data;
  assign config_record = head_data;

  // ==========================================================================
  // Table descriptors
  // ==========================================================================

  // A configuration record is written at the head, where every index record
  // reads its descriptor, so it acts on the records behind it only.
  logic        config_write;
  descriptor_t config_descriptor;
  descriptor_t descriptor [TABLES];

  assign config_write = head_valid & config_record.config_record;

  assign config_descriptor.port   = config_record.port;
  assign config_descriptor.stride = config_record.stride[15:3];
  assign config_descriptor.base   = config_record.base[ADDR_BITS-1:3];

  for (genvar t = 0; t < TABLES; t++) begin : g_descriptor
    logic        descriptor_enable;
    logic        descriptor_clk;
    descriptor_t stored;

    assign descriptor_enable = reset | (config_write & (config_record.table_id == t));

    ebp_clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (descriptor_enable),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      if (reset)
        stored <= '0;
      else
        stored <= config_descriptor;
    end

    assign descriptor[t] = stored;
  end

  descriptor_t head_descriptor;

  assign head_descriptor = descriptor[index_record.table_id];

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  // Bag state
  logic                 bag_open;
  logic [SLOT_BITS-1:0] bag_slot;

  // Free slot
  logic [SLOTS-1:0]     slot_free;
  logic                 slot_available;
  logic [SLOT_BITS-1:0] first_free_slot;

  assign slot_free      = ~slot_busy;
  assign slot_available = |slot_free;

  always_comb begin
    first_free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s])
        first_free_slot = SLOT_BITS'(s);
    end
  end

  // Port room
  // Each port holds two requests at its output, and a request counts from
  // its issue until it leaves, so the address stages never stall.
  logic [1:0] port_reserved [2];
  logic       port_room;

  assign port_room = (port_reserved[head_descriptor.port] != 2'd2);

  // Decision
  // An issue is followed by one idle cycle. The tag choice and the slot
  // table then both show it, so neither needs a bypass.
  logic                 index_head;
  logic [SLOT_BITS-1:0] slot_choice;

  assign index_head  = head_valid & ~index_record.config_record;
  assign issue_valid = index_head & ~bag_issue_valid & tag_available
                     & (bag_open | slot_available) & port_room;
  assign head_pop    = config_write | issue_valid;
  assign slot_choice = bag_open ? bag_slot : first_free_slot;

  assign issue_tag  = free_tag;
  assign issue_slot = slot_choice;

  always_ff @(posedge clk) begin
    if (reset)
      bag_open <= 1'b0;
    else if (issue_valid)
      bag_open <= ~index_record.bag_end;
  end

  always_ff @(posedge clk) begin
    if (issue_valid)
      bag_slot <= slot_choice;
  end

  // Issue to the bag tracker
  always_ff @(posedge clk) begin
    if (reset)
      bag_issue_valid <= 1'b0;
    else
      bag_issue_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      bag_issue_slot   <= slot_choice;
      bag_issue_new    <= ~bag_open;
      bag_issue_end    <= index_record.bag_end;
      bag_issue_sample <= index_record.sample;
      bag_issue_table  <= index_record.table_id;
    end
  end

  // ==========================================================================
  // Address pipeline
  // ==========================================================================

  // Stage 1: operands
  logic                      stage1_valid;
  logic                      stage1_port;
  logic [TAG_BITS-1:0]       stage1_tag;
  logic [31:0]               stage1_row;
  logic [12:0]               stage1_stride;
  logic [WORD_ADDR_BITS-1:0] stage1_base;

  always_ff @(posedge clk) begin
    if (reset)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    stage1_port   <= head_descriptor.port;
    stage1_tag    <= free_tag;
    stage1_row    <= index_record.row;
    stage1_stride <= head_descriptor.stride;
    stage1_base   <= head_descriptor.base;
  end

  // Partial products
  // The address counts 8-byte words, so row x stride and base are summed
  // modulo 2^37 in a carry-save tree, and base joins at the last level.
  function automatic logic [WORD_ADDR_BITS-1:0] save_sum(
    input logic [WORD_ADDR_BITS-1:0] a,
    input logic [WORD_ADDR_BITS-1:0] b,
    input logic [WORD_ADDR_BITS-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  // The carry out of the top bit falls outside the address.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [WORD_ADDR_BITS-1:0] save_carry(
    input logic [WORD_ADDR_BITS-1:0] a,
    input logic [WORD_ADDR_BITS-1:0] b,
    input logic [WORD_ADDR_BITS-1:0] c
  );
    logic [WORD_ADDR_BITS-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[WORD_ADDR_BITS-2:0], 1'b0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [WORD_ADDR_BITS-1:0] partial [13];

  for (genvar j = 0; j < 13; j++) begin : g_partial
    assign partial[j] = stage1_stride[j] ? (WORD_ADDR_BITS'(stage1_row) << j) : '0;
  end

  // Carry-save tree, 13 products and base to two terms in six levels
  logic [WORD_ADDR_BITS-1:0] level1_sum [4];
  logic [WORD_ADDR_BITS-1:0] level1_carry [4];
  logic [WORD_ADDR_BITS-1:0] level2_sum [3];
  logic [WORD_ADDR_BITS-1:0] level2_carry [3];
  logic [WORD_ADDR_BITS-1:0] level3_sum [2];
  logic [WORD_ADDR_BITS-1:0] level3_carry [2];
  logic [WORD_ADDR_BITS-1:0] level4_sum;
  logic [WORD_ADDR_BITS-1:0] level4_carry;
  logic [WORD_ADDR_BITS-1:0] level5_sum;
  logic [WORD_ADDR_BITS-1:0] level5_carry;
  logic [WORD_ADDR_BITS-1:0] level6_sum;
  logic [WORD_ADDR_BITS-1:0] level6_carry;

  for (genvar g = 0; g < 4; g++) begin : g_level1
    assign level1_sum[g]   = save_sum(partial[3*g], partial[3*g+1], partial[3*g+2]);
    assign level1_carry[g] = save_carry(partial[3*g], partial[3*g+1], partial[3*g+2]);
  end

  assign level2_sum[0]   = save_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = save_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1]   = save_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level2_carry[1] = save_carry(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level2_sum[2]   = save_sum(level1_sum[3], level1_carry[3], partial[12]);
  assign level2_carry[2] = save_carry(level1_sum[3], level1_carry[3], partial[12]);

  assign level3_sum[0]   = save_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry[0] = save_carry(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_sum[1]   = save_sum(level2_carry[1], level2_sum[2], level2_carry[2]);
  assign level3_carry[1] = save_carry(level2_carry[1], level2_sum[2], level2_carry[2]);

  assign level4_sum   = save_sum(level3_sum[0], level3_carry[0], level3_sum[1]);
  assign level4_carry = save_carry(level3_sum[0], level3_carry[0], level3_sum[1]);

  assign level5_sum   = save_sum(level4_sum, level4_carry, level3_carry[1]);
  assign level5_carry = save_carry(level4_sum, level4_carry, level3_carry[1]);

  assign level6_sum   = save_sum(level5_sum, level5_carry, stage1_base);
  assign level6_carry = save_carry(level5_sum, level5_carry, stage1_base);

  // Stage 2: carry-save terms, low half of the final add
  localparam int LOW_BITS  = 19;
  localparam int HIGH_BITS = WORD_ADDR_BITS - LOW_BITS;

  logic                      stage2_valid;
  logic                      stage2_port;
  logic [TAG_BITS-1:0]       stage2_tag;
  logic [WORD_ADDR_BITS-1:0] stage2_sum;
  logic [WORD_ADDR_BITS-1:0] stage2_carry;
  logic [LOW_BITS:0]         stage2_low;

  always_ff @(posedge clk) begin
    if (reset)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    stage2_port  <= stage1_port;
    stage2_tag   <= stage1_tag;
    stage2_sum   <= level6_sum;
    stage2_carry <= level6_carry;
  end

  assign stage2_low = {1'b0, stage2_sum[LOW_BITS-1:0]} + {1'b0, stage2_carry[LOW_BITS-1:0]};

  // Stage 3: high half of the final add
  logic                 stage3_valid;
  logic                 stage3_port;
  logic [TAG_BITS-1:0]  stage3_tag;
  logic [LOW_BITS:0]    stage3_low;
  logic [HIGH_BITS-1:0] stage3_high_sum;
  logic [HIGH_BITS-1:0] stage3_high_carry;
  logic [HIGH_BITS-1:0] stage3_high;
  logic [ADDR_BITS-1:0] stage3_address;

  always_ff @(posedge clk) begin
    if (reset)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge clk) begin
    stage3_port       <= stage2_port;
    stage3_tag        <= stage2_tag;
    stage3_low        <= stage2_low;
    stage3_high_sum   <= stage2_sum[WORD_ADDR_BITS-1:LOW_BITS];
    stage3_high_carry <= stage2_carry[WORD_ADDR_BITS-1:LOW_BITS];
  end

  assign stage3_high    = stage3_high_sum + stage3_high_carry + {{(HIGH_BITS - 1){1'b0}}, stage3_low[LOW_BITS]};
  assign stage3_address = {stage3_high, stage3_low[LOW_BITS-1:0], 3'b000};

  // ==========================================================================
  // Request ports
  // ==========================================================================

  logic                 request_valid [2];
  logic                 request_ready [2];
  logic [ADDR_BITS-1:0] request_addr [2];
  logic [TAG_BITS-1:0]  request_tag [2];
  logic                 load_valid [2];
  logic [TAG_BITS-1:0]  load_tag [2];

  assign request_ready[0] = req0_ready;
  assign request_ready[1] = req1_ready;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic                 incoming;
    logic                 transfer;
    logic                 output_free;
    logic                 valid_next;
    logic                 skid_valid;
    logic [ADDR_BITS-1:0] skid_addr;
    logic [TAG_BITS-1:0]  skid_tag;
    logic                 issue_here;

    assign incoming    = stage3_valid & (stage3_port == p);
    assign transfer    = request_valid[p] & request_ready[p];
    assign output_free = ~request_valid[p] | request_ready[p];
    assign valid_next  = ~output_free | skid_valid | incoming;
    assign issue_here  = issue_valid & (head_descriptor.port == p);

    // A request loaded into the output register puts its tag in flight.
    assign load_valid[p] = output_free & (skid_valid | incoming);
    assign load_tag[p]   = skid_valid ? skid_tag : stage3_tag;

    // Reservation count
    always_ff @(posedge clk) begin
      if (reset)
        port_reserved[p] <= 2'd0;
      else
        port_reserved[p] <= port_reserved[p] + {1'b0, issue_here} - {1'b0, transfer};
    end

    // Output register
    always_ff @(posedge clk) begin
      request_valid[p] <= rst_n & ~reset & valid_next;
    end

    always_ff @(posedge clk) begin
      if (output_free) begin
        request_addr[p] <= skid_valid ? skid_addr : stage3_address;
        request_tag[p]  <= load_tag[p];
      end
    end

    // Skid register
    always_ff @(posedge clk) begin
      if (reset)
        skid_valid <= 1'b0;
      else if (output_free)
        skid_valid <= skid_valid & incoming;
      else
        skid_valid <= skid_valid | incoming;
    end

    always_ff @(posedge clk) begin
      if (incoming & (skid_valid | ~output_free)) begin
        skid_addr <= stage3_address;
        skid_tag  <= stage3_tag;
      end
    end
  end

  assign load0_valid = load_valid[0];
  assign load0_tag   = load_tag[0];
  assign load1_valid = load_valid[1];
  assign load1_tag   = load_tag[1];

  assign req0_valid = request_valid[0];
  assign req0_addr  = request_addr[0];
  assign req0_tag   = request_tag[0];
  assign req1_valid = request_valid[1];
  assign req1_addr  = request_addr[1];
  assign req1_tag   = request_tag[1];

endmodule
