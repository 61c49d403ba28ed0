// ============================================================================
// ebp_fourstate_tb.sv : unknown values at the ports after reset
// ============================================================================

`timescale 1ns/1ps

module ebp_fourstate_tb;

  localparam real PERIOD        = 0.943;
  localparam int  RESET_CYCLES  = 6;
  localparam int  BAGS          = 24;
  localparam int  WATCHDOG      = 20000;

  // Ready and valid outputs follow rst_n as sampled at the port, and the
  // other state clears one edge later through the registered reset. The
  // third edge with rst_n low is therefore the first one checked.
  localparam int  SETTLE_EDGES  = 2;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         idx_valid = 1'b0;
  logic         idx_ready;
  logic [63:0]  idx_data = '0;

  logic         req0_valid;
  logic         req0_ready = 1'b0;
  logic [39:0]  req0_addr;
  logic [5:0]   req0_tag;
  logic         req1_valid;
  logic         req1_ready = 1'b0;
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
  logic         pool_ready = 1'b0;
  logic [127:0] pool_data;
  logic [15:0]  pool_sample;
  logic [3:0]   pool_table;
  logic         pool_last;

  logic         err_tag;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ebp dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Record encoding and random numbers
  // ==========================================================================

  logic [31:0] lfsr = 32'h1d872b41;

  function automatic logic [31:0] random32();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    lfsr = lfsr ^ (lfsr << 13) ^ (lfsr >> 7);
    return lfsr;
  endfunction

  function automatic logic [63:0] config_record(input int table_id, input int port,
                                                input logic [15:0] stride, input logic [39:0] base);
    return {1'b1, 4'(table_id), 1'(port), 2'b00, stride, base};
  endfunction

  function automatic logic [63:0] index_record(input int table_id, input int sample,
                                               input bit bag_end, input logic [31:0] row);
    return {1'b0, bag_end, 4'(table_id), 16'(sample), 10'd0, row};
  endfunction

  // ==========================================================================
  // Index stream
  // ==========================================================================

  logic [63:0] records [$];

  task automatic build_stream(input int first_sample);
    for (int t = 0; t < 4; t++)
      records.push_back(config_record(t, t % 2, 16'h0040, 40'h10_0000 * (t + 1)));
    for (int bag = 0; bag < BAGS; bag++) begin
      int rows;
      rows = 1 + random32() % 4;
      for (int r = 0; r < rows; r++)
        records.push_back(index_record(bag % 4, first_sample + bag, r == rows - 1, random32() % 1024));
    end
  endtask

  // The queue is popped at once, so its head is the next record to offer.
  always @(posedge clk) begin
    if (!rst_n) begin
      idx_valid <= 1'b0;
    end else begin
      if (idx_valid && idx_ready)
        void'(records.pop_front());
      if (idx_valid && !idx_ready) begin
        idx_valid <= 1'b1;
      end else if (records.size() > 0 && (random32() % 8 != 0)) begin
        idx_valid <= 1'b1;
        idx_data  <= records[0];
      end else begin
        idx_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Memory fabric
  // ==========================================================================

  logic [5:0] pending [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      req0_ready <= 1'b0;
      req1_ready <= 1'b0;
      pending.delete();
    end else begin
      if (req0_valid && req0_ready)
        pending.push_back(req0_tag);
      if (req1_valid && req1_ready)
        pending.push_back(req1_tag);
      req0_ready <= (random32() % 4 != 0);
      req1_ready <= (random32() % 4 != 0);
    end
  end

  // One row of nine beats at a time on each return port, with gaps
  for (genvar p = 0; p < 2; p++) begin : g_return
    logic       valid = 1'b0;
    logic [63:0] data = '0;
    logic [5:0] tag = '0;
    int         beat = -1;
    logic       ready;

    assign ready = (p == 0) ? ret0_ready : ret1_ready;

    always @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        beat  = -1;
      end else begin
        if (valid && ready) begin
          beat = (beat == 8) ? -1 : beat + 1;
          valid <= 1'b0;
        end
        if (beat < 0 && pending.size() > 0 && (random32() % 2 == p)) begin
          tag  <= pending.pop_front();
          beat = 0;
        end
        if (beat >= 0 && !(valid && !ready) && (random32() % 5 != 0)) begin
          valid <= 1'b1;
          // Header: scale 1.0 and a small bias, then int8 data beats
          data  <= (beat == 0) ? 64'h0000_0000_3000_3c00 : {random32(), random32()};
        end
      end
    end
  end

  assign ret0_valid = g_return[0].valid;
  assign ret0_data  = g_return[0].data;
  assign ret0_tag   = g_return[0].tag;
  assign ret1_valid = g_return[1].valid;
  assign ret1_data  = g_return[1].data;
  assign ret1_tag   = g_return[1].tag;

  // ==========================================================================
  // Pooled output
  // ==========================================================================

  int vectors = 0;

  always @(posedge clk) begin
    pool_ready <= (random32() % 3 != 0);
    if (rst_n && pool_valid === 1'b1 && pool_ready && pool_last === 1'b1)
      vectors++;
  end

  // ==========================================================================
  // Unknown-value checks
  // ==========================================================================

  localparam int CONTROLS = 9;
  localparam int DATA     = 5;

  string control_name [CONTROLS] = '{"idx_ready", "req0_valid", "req1_valid", "ret0_ready",
                                     "ret1_ready", "pool_valid", "pool_last", "err_tag", "scan_out"};
  string data_name [DATA] = '{"req0_addr/tag", "req1_addr/tag", "pool_data", "pool_sample", "pool_table"};

  int  control_bad [CONTROLS];
  int  control_first [CONTROLS];
  int  data_bad [DATA];
  int  data_checked [DATA];
  int  data_first [DATA];
  int  edges_checked = 0;
  int  low_edges = 0;
  bit  checking = 1'b0;

  function automatic bit unknown(input logic [127:0] value);
    return $isunknown(value);
  endfunction

  task automatic note_control(input int i, input bit bad);
    if (bad) begin
      if (control_bad[i] == 0)
        control_first[i] = edges_checked;
      control_bad[i]++;
    end
  endtask

  task automatic note_data(input int i, input logic valid, input logic [127:0] value);
    if (valid === 1'b1) begin
      data_checked[i]++;
      if (unknown(value)) begin
        if (data_bad[i] == 0)
          data_first[i] = edges_checked;
        data_bad[i]++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!checking) begin
      if (!rst_n)
        low_edges++;
      checking = (low_edges > SETTLE_EDGES);
    end
    if (checking) begin
      edges_checked++;
      note_control(0, unknown(idx_ready));
      note_control(1, unknown(req0_valid));
      note_control(2, unknown(req1_valid));
      note_control(3, unknown(ret0_ready));
      note_control(4, unknown(ret1_ready));
      note_control(5, unknown(pool_valid));
      note_control(6, unknown(pool_last));
      note_control(7, unknown(err_tag));
      note_control(8, unknown(scan_out));
      note_data(0, req0_valid, {req0_addr, req0_tag});
      note_data(1, req1_valid, {req1_addr, req1_tag});
      note_data(2, pool_valid, pool_data);
      note_data(3, pool_valid, pool_sample);
      note_data(4, pool_valid, pool_table);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run_traffic(input int target);
    int cycles;
    cycles = 0;
    while (vectors < target && cycles < WATCHDOG) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  initial begin
    int failures;
    int first_vectors;

    // Reset from time 0, then the first stream
    build_stream(0);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    run_traffic(BAGS);
    first_vectors = vectors;

    // Reset in mid-traffic, with the fabric and sequencer models reset too,
    // then a second stream
    build_stream(1000);
    repeat (200) @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    records.delete();
    build_stream(2000);
    vectors = 0;
    rst_n <= 1'b1;
    run_traffic(BAGS);
    repeat (50) @(posedge clk);

    // Results
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_bad[i])
        $display("FAIL  %-14s unknown at %0d of %0d edges, first at checked edge %0d",
                 control_name[i], control_bad[i], edges_checked, control_first[i]);
      else
        $display("PASS  %-14s unknown at 0 of %0d edges", control_name[i], edges_checked);
      failures += (control_bad[i] != 0);
    end
    for (int i = 0; i < DATA; i++) begin
      if (data_bad[i])
        $display("FAIL  %-14s unknown at %0d of %0d valid edges, first at checked edge %0d",
                 data_name[i], data_bad[i], data_checked[i], data_first[i]);
      else
        $display("%s  %-14s unknown at 0 of %0d valid edges", data_checked[i] ? "PASS" : "FAIL",
                 data_name[i], data_checked[i]);
      failures += (data_bad[i] != 0 || data_checked[i] == 0);
    end
    $display("%-4s  %-14s %0d of %0d vectors after the first reset", (first_vectors == BAGS) ? "PASS" : "FAIL",
             "traffic", first_vectors, BAGS);
    failures += (first_vectors != BAGS);
    $display("%-4s  %-14s %0d of %0d vectors after the second reset", (vectors == BAGS) ? "PASS" : "FAIL",
             "traffic", vectors, BAGS);
    failures += (vectors != BAGS);

    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL (%0d items)", failures);
    $finish;
  end

endmodule
