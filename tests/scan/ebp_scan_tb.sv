// ============================================================================
// ebp_scan_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module ebp_scan_tb;

  localparam int  CHAINS   = 8;
  localparam int  MAX_BITS = 16384;
  localparam real PERIOD   = 10.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  wire          idx_ready;
  wire          req0_valid;
  wire  [39:0]  req0_addr;
  wire  [5:0]   req0_tag;
  wire          req1_valid;
  wire  [39:0]  req1_addr;
  wire  [5:0]   req1_tag;
  wire          ret0_ready;
  wire          ret1_ready;
  wire          pool_valid;
  wire  [127:0] pool_data;
  wire  [15:0]  pool_sample;
  wire  [3:0]   pool_table;
  wire          pool_last;
  wire          err_tag;

  // Functional inputs are held at 0 and rst_n high, so the macro enables are
  // held low by scan_en alone.
  ebp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .idx_valid   (1'b0),
    .idx_ready   (idx_ready),
    .idx_data    (64'd0),
    .req0_valid  (req0_valid),
    .req0_ready  (1'b0),
    .req0_addr   (req0_addr),
    .req0_tag    (req0_tag),
    .req1_valid  (req1_valid),
    .req1_ready  (1'b0),
    .req1_addr   (req1_addr),
    .req1_tag    (req1_tag),
    .ret0_valid  (1'b0),
    .ret0_ready  (ret0_ready),
    .ret0_data   (64'd0),
    .ret0_tag    (6'd0),
    .ret1_valid  (1'b0),
    .ret1_ready  (ret1_ready),
    .ret1_data   (64'd0),
    .ret1_tag    (6'd0),
    .pool_valid  (pool_valid),
    .pool_ready  (1'b0),
    .pool_data   (pool_data),
    .pool_sample (pool_sample),
    .pool_table  (pool_table),
    .pool_last   (pool_last),
    .err_tag     (err_tag),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Chains
  // ==========================================================================

  int length [CHAINS];
  int longest = 0;
  int pattern_bits;

  bit pattern [CHAINS * MAX_BITS];
  int parity [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int unknown [CHAINS];

  logic [31:0] lfsr [CHAINS];
  int          run_left [CHAINS];
  bit          run_value [CHAINS];

  // Runs of 1 to 32 equal bits, each run the inverse of the last. The random
  // run lengths catch a chain that is a stage short or long at every edge,
  // and the long runs keep the switching in the functional logic, and so
  // the simulation time, low.
  function automatic bit next_bit(input int chain);
    if (run_left[chain] == 0) begin
      for (int step = 0; step < 5; step++)
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      run_left[chain] = 1 + lfsr[chain][4:0];
      run_value[chain] = ~run_value[chain];
    end
    run_left[chain]--;
    return run_value[chain];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_in changes and scan_out is sampled at the falling edge. Bit k enters
  // before rising edge k and leaves the last stage after rising edge
  // k + length - 1, inverted once per stage.
  initial begin
    int failures;
    int cycles;

    for (int i = 0; i < CHAINS; i++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value) || value <= 0) begin
        $display("FAIL  chain %0d        no length given", i);
        $display("SCAN FAIL");
        $finish;
      end
      length[i] = value;
      longest = (length[i] > longest) ? length[i] : longest;
      parity[i] = length[i] % 2;
      lfsr[i] = 32'h9e3779b9 ^ (32'h01000193 * (i + 1));
    end
    pattern_bits = longest + 64;
    cycles = longest + pattern_bits;
    if (cycles > MAX_BITS) begin
      $display("FAIL  chains         longest chain %0d is over the testbench's %0d", longest, MAX_BITS / 2 - 64);
      $display("SCAN FAIL");
      $finish;
    end

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        int k;
        k = n - length[i];
        if (k >= 0 && k < pattern_bits) begin
          logic expected;
          expected = pattern[i * MAX_BITS + k] ^ parity[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            if (mismatches[i] == 0)
              first_mismatch[i] = k;
            mismatches[i]++;
            if ($isunknown(scan_out[i]))
              unknown[i]++;
          end
        end
        pattern[i * MAX_BITS + n] = (n < pattern_bits) ? next_bit(i) : 1'b0;
        scan_in[i] = pattern[i * MAX_BITS + n];
      end
    end

    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0 && checked[i] == pattern_bits && parity[i]) begin
        $display("PASS  chain %0d        length %0d, %0d bits out inverted", i, length[i], checked[i]);
      end else if (mismatches[i] == 0 && checked[i] == pattern_bits) begin
        $display("PASS  chain %0d        length %0d, %0d bits out as shifted in", i, length[i], checked[i]);
      end else begin
        $display("FAIL  chain %0d        length %0d, %0d of %0d bits wrong (%0d unknown), first at bit %0d",
                 i, length[i], mismatches[i], checked[i], unknown[i], first_mismatch[i]);
        failures++;
      end
    end
    $display("SCAN %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
