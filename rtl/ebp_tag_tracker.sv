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

  input  logic                 header_take,
  input  logic [TAG_BITS-1:0]  header_tag,
  output logic                 header_live,
  output logic [SLOT_BITS-1:0] header_slot
);

  // ==========================================================================
  // In-flight map
  // ==========================================================================

  logic [TAGS-1:0] in_flight;
  logic            release_tag;

  assign header_live = in_flight[header_tag];
  assign release_tag = header_take & header_live;

  always_ff @(posedge clk) begin
    if (reset)
      in_flight <= '0;
    else begin
      if (issue_valid)
        in_flight[issue_tag] <= 1'b1;
      if (release_tag)
        in_flight[header_tag] <= 1'b0;
    end
  end

  // Lowest free tag
  assign tag_available = ~&in_flight;

  always_comb begin
    free_tag = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (!in_flight[t])
        free_tag = TAG_BITS'(t);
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

  // Read on release
  // A tag leaves the in-flight map as its read is registered, so a new
  // issue of that tag writes the macro one cycle after the read at the
  // earliest.
  logic                read_enable;
  logic                read_return;
  logic [TAG_BITS-1:0] read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
      read_return <= 1'b0;
    end else begin
      read_enable <= release_tag;
      read_return <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (release_tag)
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
