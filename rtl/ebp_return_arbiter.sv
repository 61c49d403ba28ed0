// ============================================================================
// ebp_return_arbiter.sv : row return skid buffers and row arbiter
// ============================================================================

module ebp_return_arbiter
  import ebp_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                rst_n,

  input  logic                ret0_valid,
  output logic                ret0_ready,
  input  logic [63:0]         ret0_data,
  input  logic [TAG_BITS-1:0] ret0_tag,

  input  logic                ret1_valid,
  output logic                ret1_ready,
  input  logic [63:0]         ret1_data,
  input  logic [TAG_BITS-1:0] ret1_tag,

  input  logic                output_credit,
  output logic                row_start,

  output logic                header_take,
  output logic [TAG_BITS-1:0] header_tag,
  input  logic                header_live,
  output logic                row_end,

  output logic                beat_valid,
  output logic                beat_header,
  output logic [2:0]          beat_index,
  output logic                beat_phase,
  output logic [8*LANES-1:0]  beat_elements,

  output logic                err_tag
);

  // ==========================================================================
  // Skid buffers
  // ==========================================================================

  logic                port_in_valid [2];
  logic                port_in_ready [2];
  logic [63:0]         port_in_data [2];
  logic [TAG_BITS-1:0] port_in_tag [2];
  logic                port_valid [2];
  logic [63:0]         port_data [2];
  logic [TAG_BITS-1:0] port_tag [2];
  logic                port_pop [2];

  assign port_in_valid[0] = ret0_valid;
  assign port_in_data[0]  = ret0_data;
  assign port_in_tag[0]   = ret0_tag;
  assign port_in_valid[1] = ret1_valid;
  assign port_in_data[1]  = ret1_data;
  assign port_in_tag[1]   = ret1_tag;
  assign ret0_ready       = port_in_ready[0];
  assign ret1_ready       = port_in_ready[1];

  for (genvar p = 0; p < 2; p++) begin : g_skid
    logic [63:0]         entry_data [2];
    logic [TAG_BITS-1:0] entry_tag [2];
    logic                write_index;
    logic                read_index;
    logic [1:0]          count;
    logic [1:0]          count_next;
    logic                push;

    assign push       = port_in_valid[p] & port_in_ready[p];
    assign count_next = count + {1'b0, push} - {1'b0, port_pop[p]};

    always_ff @(posedge clk) begin
      if (push) begin
        entry_data[write_index] <= port_in_data[p];
        entry_tag[write_index]  <= port_in_tag[p];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_index <= 1'b0;
        read_index  <= 1'b0;
        count       <= 2'd0;
      end else begin
        write_index <= write_index ^ push;
        read_index  <= read_index ^ port_pop[p];
        count       <= count_next;
      end
    end

    // Ready stays high while a second entry is free for the next beat.
    always_ff @(posedge clk) begin
      port_in_ready[p] <= rst_n & ~reset & (count_next != 2'd2);
    end

    assign port_valid[p] = (count != 2'd0);
    assign port_data[p]  = entry_data[read_index];
    assign port_tag[p]   = entry_tag[read_index];
  end

  // ==========================================================================
  // Row arbiter
  // ==========================================================================

  // A row holds the arbiter from its header to its eighth data beat, and
  // the port with the older grant wins when both hold a header.
  logic       busy;
  logic       row_port;
  logic       row_live;
  logic       last_port;
  logic [2:0] beat_count;
  logic       start_port;
  logic       start;
  logic       beat_hold;
  logic       data_take;
  logic       take_port;

  assign start_port = (port_valid[0] & port_valid[1]) ? ~last_port : port_valid[1];
  assign start      = ~busy & ~beat_hold & (port_valid[0] | port_valid[1]) & output_credit;
  assign data_take  = busy & port_valid[row_port] & ~beat_hold;
  assign take_port  = busy ? row_port : start_port;

  assign port_pop[0] = (start | data_take) & ~take_port;
  assign port_pop[1] = (start | data_take) & take_port;

  assign header_take = start;
  assign header_tag  = port_tag[start_port];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy       <= 1'b0;
      last_port  <= 1'b1;
      beat_count <= 3'd0;
    end else if (start) begin
      busy       <= 1'b1;
      last_port  <= start_port;
      beat_count <= 3'd0;
    end else if (data_take) begin
      busy       <= (beat_count != 3'd7);
      beat_count <= beat_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row_port <= start_port;
      row_live <= header_live;
    end
  end

  // The row's tag stays allocated until its eighth data beat is taken,
  // because the fabric may hold the tag's entry until then.
  assign row_end = data_take & row_live & (beat_count == 3'd7);

  // Output credits
  // The take is registered to keep the tag lookup off the credit counter.
  // Rows start at least 9 cycles apart, so the next start sees it.
  always_ff @(posedge clk) begin
    if (reset)
      row_start <= 1'b0;
    else
      row_start <= start & header_live;
  end

  // Tag error
  always_ff @(posedge clk) begin
    if (reset)
      err_tag <= 1'b0;
    else if (start & ~header_live)
      err_tag <= 1'b1;
  end

  // ==========================================================================
  // Arbiter register
  // ==========================================================================

  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (start | data_take)
      beat_data <= port_data[take_port];
  end

  always_ff @(posedge clk) begin
    if (start)
      beat_header <= 1'b1;
    else if (data_take)
      beat_header <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (data_take)
      beat_index <= beat_count;
  end

  if (BEAT_CYCLES == 2) begin : g_half_beats
    // Each data beat stays two cycles, four elements a cycle.
    always_ff @(posedge clk) begin
      if (reset) begin
        beat_valid <= 1'b0;
        beat_phase <= 1'b0;
      end else if (beat_hold) begin
        beat_phase <= 1'b1;
      end else begin
        beat_valid <= start ? header_live : (data_take & row_live);
        beat_phase <= 1'b0;
      end
    end

    assign beat_hold     = beat_valid & ~beat_header & ~beat_phase;
    assign beat_elements = beat_phase ? beat_data[63:32] : beat_data[31:0];
  end else begin : g_full_beats
    always_ff @(posedge clk) begin
      if (reset)
        beat_valid <= 1'b0;
      else
        beat_valid <= start ? header_live : (data_take & row_live);
    end

    assign beat_hold     = 1'b0;
    assign beat_phase    = 1'b0;
    assign beat_elements = beat_data;
  end

endmodule
