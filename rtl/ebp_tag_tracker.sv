// ============================================================================
// ebp_tag_tracker.sv : in-flight tags and tag-to-slot table
// ============================================================================

module ebp_tag_tracker
  import ebp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 issue_valid,
  input  logic [TAG_BITS-1:0]  issue_tag,
  input  logic [SLOT_BITS-1:0] issue_slot,
  output logic                 tag_available,
  output logic [TAG_BITS-1:0]  free_tag,

  input  logic                 load0_valid,
  input  logic [TAG_BITS-1:0]  load0_tag,
  input  logic                 load1_valid,
  input  logic [TAG_BITS-1:0]  load1_tag,

  input  logic                 header_take,
  input  logic [TAG_BITS-1:0]  header_tag,
  output logic                 header_live,
  output logic [SLOT_BITS-1:0] header_slot,

  input  logic                 row_end
);

  // ==========================================================================
  // Tag allocation
  // ==========================================================================

  // A tag is allocated from its issue until the last data beat of its row
  // is taken. The tag table read at the header comes long before that, so a
  // new write to the entry never overtakes it.
  logic [TAGS-1:0]     allocated;
  logic [TAG_BITS-1:0] row_tag;

  always_ff @(posedge clk) begin
    if (header_take)
      row_tag <= header_tag;
  end

  always_ff @(posedge clk) begin
    if (reset)
      allocated <= '0;
    else begin
      if (row_end)
        allocated[row_tag] <= 1'b0;
      if (issue_valid)
        allocated[issue_tag] <= 1'b1;
    end
  end

  // Lowest free tag
  // The choice is registered, so it misses a tag issued in the cycle before.
  // The steering never issues in two cycles in a row for this reason.
  logic [TAG_BITS-1:0] lowest_free;

  always_comb begin
    lowest_free = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (!allocated[t])
        lowest_free = TAG_BITS'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      tag_available <= 1'b0;
    else
      tag_available <= ~&allocated;
  end

  always_ff @(posedge clk) begin
    free_tag <= lowest_free;
  end

  // ==========================================================================
  // In-flight map
  // ==========================================================================

  // A tag is in flight from the load of its request into a port register
  // until its header is looked up. Every header clears its tag, which
  // changes nothing for a tag not in flight and keeps the lookup off this
  // path. The loads are applied last, so a stray header never clears a tag
  // loaded in the same cycle.
  logic [TAGS-1:0] in_flight;
  logic            header_lookup;

  assign header_live = in_flight[header_tag];
  assign header_lookup = header_take & header_live;

  always_ff @(posedge clk) begin
    if (reset)
      in_flight <= '0;
    else begin
      if (header_take)
        in_flight[header_tag] <= 1'b0;
      if (load0_valid)
        in_flight[load0_tag] <= 1'b1;
      if (load1_valid)
        in_flight[load1_tag] <= 1'b1;
    end
  end

  // ==========================================================================
  // Tag table macro
  // ==========================================================================

  // Write on issue
  logic                 write_enable;
  logic [TAG_BITS-1:0]  write_address;
  logic [SLOT_BITS-1:0] write_slot;

  always_ff @(posedge clk) begin
    if (reset)
      write_enable <= 1'b0;
    else
      write_enable <= issue_valid;
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      write_address <= issue_tag;
      write_slot    <= issue_slot;
    end
  end

  // Read at the header
  logic                read_enable;
  logic [TAG_BITS-1:0] read_address;
  logic                read_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
      read_return <= 1'b0;
    end else begin
      read_enable <= header_lookup;
      read_return <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (header_lookup)
      read_address <= header_tag;
  end

  // Only the slot field of the word is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ebp_ram_64x64 u_tag_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({{(64 - SLOT_BITS){1'b0}}, write_slot})
  );

  always_ff @(posedge clk) begin
    if (read_return)
      header_slot <= read_data[SLOT_BITS-1:0];
  end

endmodule
