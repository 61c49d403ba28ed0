// ============================================================================
// ebp_index_frontend.sv : index stream queue and head prefetch
// ============================================================================

module ebp_index_frontend
  import ebp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        idx_valid,
  output logic        idx_ready,
  input  logic [63:0] idx_data,

  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  // The input register is also the write stage of the queue macro.
  logic        accept;
  logic        input_valid;
  logic [63:0] input_data;

  assign accept = idx_valid & idx_ready;

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept)
      input_data <= idx_data;
  end

  // ==========================================================================
  // Queue pointers
  // ==========================================================================

  // Pointers carry a wrap bit above the 7-bit word address.
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       queue_has_record;

  assign queue_has_record = (write_pointer != read_pointer);

  always_ff @(posedge clk) begin
    if (reset)
      write_pointer <= 8'd0;
    else if (input_valid)
      write_pointer <= write_pointer + 8'd1;
  end

  // Head credits
  // Two head entries hold the records in the head and the reads in flight
  // between them, so a read is issued only when one of them is free. A pop frees
  // its entry a cycle later, to keep the issue decision off this path.
  logic       read_issue;
  logic       read_enable;
  logic       read_return;
  logic [1:0] head_count;
  logic [1:0] head_reserved;

  assign head_reserved = head_count + {1'b0, read_enable} + {1'b0, read_return};
  assign read_issue    = queue_has_record & (head_reserved < 2'd2);

  always_ff @(posedge clk) begin
    if (reset)
      read_pointer <= 8'd0;
    else if (read_issue)
      read_pointer <= read_pointer + 8'd1;
  end

  // Occupancy and ready
  // A record counts from its acceptance until its read data returns, so the
  // word being read is never the word being written.
  logic [7:0] queue_count;
  logic [7:0] queue_count_next;

  assign queue_count_next = queue_count + {7'd0, accept} - {7'd0, read_return};

  always_ff @(posedge clk) begin
    if (reset)
      queue_count <= 8'd0;
    else
      queue_count <= queue_count_next;
  end

  always_ff @(posedge clk) begin
    idx_ready <= rst_n & ~reset & (queue_count_next != 8'(QUEUE_DEPTH));
  end

  // ==========================================================================
  // Index queue macro
  // ==========================================================================

  logic [6:0]  read_address;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
      read_return <= 1'b0;
    end else begin
      read_enable <= read_issue;
      read_return <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue)
      read_address <= read_pointer[6:0];
  end

  ebp_ram_128x64 u_index_queue_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (input_valid),
    .write_address (write_pointer[6:0]),
    .write_data    (input_data)
  );

  // ==========================================================================
  // Head entries
  // ==========================================================================

  logic [63:0] head_entry [2];
  logic        head_write_index;
  logic        head_read_index;

  always_ff @(posedge clk) begin
    if (read_return)
      head_entry[head_write_index] <= read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_write_index <= 1'b0;
      head_read_index  <= 1'b0;
      head_count       <= 2'd0;
    end else begin
      head_write_index <= head_write_index ^ read_return;
      head_read_index  <= head_read_index ^ head_pop;
      head_count       <= head_count + {1'b0, read_return} - {1'b0, head_pop};
    end
  end

  assign head_valid = (head_count != 2'd0);
  assign head_data  = head_entry[head_read_index];

endmodule
