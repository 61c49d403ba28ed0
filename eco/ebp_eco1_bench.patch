ECO 1 testbench: spread tables (bit 57 of the configuration record).
The shadow descriptors carry spread, and each index record is expected on
port XOR (spread AND row[0]). A request is checked against the port of its
record, and no record may pass one held for a port with two requests
counted. New steps spread, spreadtoggle, spreadstall and spreadreset.

--- a/tb/ebp_tb.sv
+++ b/tb/ebp_tb.sv
@@ -494,6 +494,8 @@
   logic [39:0] desc_base   [16];
   logic [15:0] desc_stride [16];
   int          desc_port   [16];
+  // ECO 1: a spread table sends the rows with row[0] = 1 to the other port
+  int          desc_spread [16];
 
   // Bags
   int          bag_count;
@@ -521,6 +523,18 @@
   int          rec_mode      [MAX_RECORDS];
   bit          rec_nonzero   [MAX_RECORDS];
   int          rec_file_row  [MAX_RECORDS];
+  int          rec_table     [MAX_RECORDS];
+  logic [31:0] rec_row       [MAX_RECORDS];
+  int          rec_port      [MAX_RECORDS];
+  int          rec_desc_port [MAX_RECORDS];
+  int          rec_spread    [MAX_RECORDS];
+  int          rec_req_cycle [MAX_RECORDS];
+
+  // Requests of spread records by descriptor port and row parity, and of
+  // odd rows of tables without spread
+  int          spread_requests [2][2];
+  int          plain_odd_requests;
+  int          configs_pushed;
 
   // Sequencer
   logic [63:0] seq_queue      [$];
@@ -652,12 +666,22 @@
       seq_queue.push_back(word);
   endfunction
 
+  // Bit 57 is spread (ECO 1), bit 56 stays reserved and is ignored
   function automatic void push_config(input int table_id, input int port, input logic [15:0] stride,
-                                      input logic [39:0] base);
-    push_word({1'b1, 4'(table_id), 1'(port), 2'b00, stride, base});
+                                      input logic [39:0] base, input int spread = 0,
+                                      input bit reserved = 0);
+    push_word({1'b1, 4'(table_id), 1'(port), 1'(spread), reserved, stride, base});
     desc_base[table_id]   = base & ~40'h7;
     desc_stride[table_id] = stride & ~16'h7;
     desc_port[table_id]   = port;
+    desc_spread[table_id] = spread;
+    configs_pushed        = configs_pushed + 1;
+  endfunction
+
+  // The port of an index record: the descriptor's port, and with spread the
+  // other port for an odd row
+  function automatic int expected_port(input int table_id, input logic [31:0] row);
+    return desc_port[table_id] ^ (desc_spread[table_id] & int'(row[0]));
   endfunction
 
   function automatic void clear_descriptors();
@@ -665,6 +689,7 @@
       desc_base[t]   = '0;
       desc_stride[t] = '0;
       desc_port[t]   = 0;
+      desc_spread[t] = 0;
     end
   endfunction
 
@@ -709,11 +734,17 @@
     rec_mode[rec]      = (file_row >= 0) ? DATA_FILE : data_mode;
     rec_nonzero[rec]   = nonzero_bias;
     rec_file_row[rec]  = file_row;
+    rec_table[rec]     = table_id;
+    rec_row[rec]       = row;
+    rec_port[rec]      = expected_port(table_id, row);
+    rec_desc_port[rec] = desc_port[table_id];
+    rec_spread[rec]    = desc_spread[table_id];
+    rec_req_cycle[rec] = -1;
     push_word({1'b0, last, 4'(table_id), 16'(bag_sample[bag]), 10'd0, row});
     if (post_mode)
-      post_expect_queue[desc_port[table_id]].push_back(rec);
+      post_expect_queue[rec_port[rec]].push_back(rec);
     else
-      expect_queue[desc_port[table_id]].push_back(rec);
+      expect_queue[rec_port[rec]].push_back(rec);
   endfunction
 
   function automatic logic [31:0] random_row();
@@ -942,16 +973,33 @@
     int       rec;
     int       bag;
     pending_t entry;
-    if (expect_queue[port].size() == 0) begin
-      if (expect_queue[1-port].size() > 0 && rec_addr[expect_queue[1-port][0]] == addr)
-        fail($sformatf("request for address %010h on port %0d, its table's descriptor names port %0d",
-                       addr, port, 1 - port));
-      fail($sformatf("unexpected request on port %0d: address %010h tag %0d", port, addr, tag));
+    // A request that belongs to a record expected on the other port
+    if (expect_queue[port].size() == 0 || rec_addr[expect_queue[port][0]] != addr) begin
+      foreach (expect_queue[1-port][i]) begin
+        rec = expect_queue[1-port][i];
+        if (rec_addr[rec] == addr)
+          fail($sformatf("request for address %010h on port %0d, its record is expected on port %0d (table %0d, descriptor port %0d, spread %0d, row %08h)",
+                         addr, port, 1 - port, rec_table[rec], rec_desc_port[rec], rec_spread[rec], rec_row[rec]));
+      end
     end
+    if (expect_queue[port].size() == 0)
+      fail($sformatf("unexpected request on port %0d: address %010h tag %0d", port, addr, tag));
     rec = expect_queue[port].pop_front();
     if (addr != rec_addr[rec])
       fail($sformatf("request on port %0d: expected address %010h, got %010h (tag %0d)",
                      port, rec_addr[rec], addr, tag));
+    // Issue in stream order: a port counts at most two issued requests, so a
+    // record third or later in the other port's queue is not issued yet, and
+    // no later record may pass it (interface specification, section 11.1).
+    if (expect_queue[1-port].size() > 2 && expect_queue[1-port][2] < rec)
+      fail($sformatf("request for row %08h of table %0d on port %0d overtook row %08h of table %0d, held for port %0d behind two requests",
+                     rec_row[rec], rec_table[rec], port, rec_row[expect_queue[1-port][2]],
+                     rec_table[expect_queue[1-port][2]], 1 - port));
+    rec_req_cycle[rec] = cycle;
+    if (rec_spread[rec] != 0)
+      spread_requests[rec_desc_port[rec]][rec_row[rec][0]] = spread_requests[rec_desc_port[rec]][rec_row[rec][0]] + 1;
+    else if (rec_row[rec][0])
+      plain_odd_requests = plain_odd_requests + 1;
     if (tag_owed[tag] == 9)
       fail($sformatf("request on port %0d reuses tag %0d before its row has returned", port, tag));
     if (tag_owed[tag] > 0)
@@ -2335,6 +2383,347 @@
   endtask
 
   // ==========================================================================
+  // ECO 1: spread tables
+  // ==========================================================================
+
+  // A descriptor for spread tests: a stride that is not zero keeps the rows
+  // of a table at distinct addresses, so a request names its record.
+  function automatic void spread_config(input int table_id, input int port, input int spread);
+    logic [39:0] base;
+    base = 40'(random64());
+    if ($urandom_range(7) == 0)
+      base = 40'hFF_FFFF_FF00 | 40'($urandom_range(255));
+    push_config(table_id, port, 16'($urandom) | 16'h0008, base, spread);
+  endfunction
+
+  function automatic int push_single(input int table_id, input logic [31:0] row);
+    int bag;
+    bag = new_bag(table_id, 1, -1);
+    push_index(bag, row, 1, -1);
+    return rec_count - 1;
+  endfunction
+
+  // A row of a given parity, bit 1 random so that row[1] differs from row[0]
+  function automatic logic [31:0] parity_row(input int parity);
+    logic [31:0] row;
+    row = random_row();
+    row[0] = 1'(parity);
+    return row;
+  endfunction
+
+  task automatic wait_request_of(input int rec, input int limit, input string what);
+    int start;
+    start = cycle;
+    while (rec_req_cycle[rec] < 0) begin
+      if (cycle - start > limit)
+        fail($sformatf("%s: row %08h of table %0d not requested on port %0d within %0d cycles",
+                       what, rec_row[rec], rec_table[rec], rec_port[rec], limit));
+      @(negedge clk);
+    end
+  endtask
+
+  // (a) Rows of spread tables with both port values and both row parities,
+  // every request checked against its expected port and address
+  task automatic run_spread();
+    int bag;
+    int requests_before [2][2];
+    int odd_before;
+    set_random_knobs();
+    ret_mode    = RET_RANDOM;
+    latency_min = 2;
+    latency_max = 40;
+    data_mode   = DATA_EXACT;
+    requests_before = spread_requests;
+    odd_before = plain_odd_requests;
+
+    // Neighbouring tables differ in spread, port 0 and port 1 both spread
+    for (int t = 0; t < 8; t++)
+      spread_config(t, t / 2 % 2, (t % 2 == 0) ? 1 : 0);
+    // The reserved bit 56 is ignored: set on tables without spread
+    for (int t = 8; t < 16; t++)
+      push_config(t, t % 2, 16'($urandom) | 16'h0008, 40'(random64()), 0, 1);
+
+    // Single rows of each kind one at a time, then streams of bags
+    for (int t = 0; t < 8; t++)
+      for (int parity = 0; parity < 2; parity++) begin
+        int rec;
+        rec = push_single(t, parity_row(parity));
+        wait_request_of(rec, 300, "spread");
+      end
+    for (int i = 0; i < 24; i++) begin
+      if ($urandom_range(5) == 0)
+        spread_config($urandom_range(15), $urandom_range(1), $urandom_range(1));
+      bag = push_bag($urandom_range(15), random_length());
+      if (i % 12 == 11) begin
+        wait_requested(5000);
+        set_random_knobs();
+      end
+    end
+    wait_drained(20000);
+    for (int port = 0; port < 2; port++)
+      for (int parity = 0; parity < 2; parity++)
+        if (spread_requests[port][parity] - requests_before[port][parity] < 2)
+          fail($sformatf("only %0d requests of spread tables with port %0d and row parity %0d",
+                         spread_requests[port][parity] - requests_before[port][parity], port, parity));
+    if (plain_odd_requests - odd_before < 2)
+      fail("too few odd rows of tables without spread");
+    $display("spread: requests of spread tables, port 0 even/odd %0d/%0d, port 1 even/odd %0d/%0d; %0d odd rows without spread",
+             spread_requests[0][0] - requests_before[0][0], spread_requests[0][1] - requests_before[0][1],
+             spread_requests[1][0] - requests_before[1][0], spread_requests[1][1] - requests_before[1][1],
+             plain_odd_requests - odd_before);
+  endtask
+
+  // (b) spread toggled by configuration records between rows of one bag
+  task automatic run_spreadtoggle();
+    int bag;
+    int table_id;
+    int other;
+    int port;
+    int rows;
+    int held;
+    int rec_old;
+    int rec_new;
+    int configs_before;
+    logic [39:0] base;
+    logic [15:0] stride;
+    configs_before = configs_pushed;
+
+    // Fast stream: each configuration record right behind the row before it
+    ret_mode    = RET_RANDOM;
+    latency_min = 1;
+    latency_max = 20;
+    data_mode   = DATA_EXACT;
+    for (int round = 0; round < 4; round++) begin
+      table_id = $urandom_range(15);
+      other    = table_id ^ (1 + $urandom_range(14));
+      port     = round % 2;
+      base     = 40'(random64());
+      stride   = 16'($urandom) | 16'h0008;
+      push_config(table_id, port, stride, base, 0);
+      spread_config(other, port, 1);
+      // Odd rows, spread 0, 1, 0, then 1 and 0 back to back, then both parities
+      bag = new_bag(table_id, 8, -1);
+      push_index(bag, parity_row(1), 0, -1);
+      push_config(table_id, port, stride, base, 1);
+      push_index(bag, parity_row(1), 0, -1);
+      push_config(table_id, port, stride, base, 0);
+      push_index(bag, parity_row(1), 0, -1);
+      push_config(table_id, port, stride, base, 1);
+      push_config(table_id, port, stride, base, 0);
+      push_index(bag, parity_row(1), 0, -1);
+      push_config(table_id, port, stride, base, 1);
+      push_index(bag, parity_row(0), 0, -1);
+      push_index(bag, parity_row(1), 0, -1);
+      // Another table's spread changes, this table's rows stay spread
+      push_config(other, port, 16'($urandom) | 16'h0008, 40'(random64()), 0);
+      push_index(bag, parity_row(1), 0, -1);
+      // Spread and port changed together
+      push_config(table_id, 1 - port, stride, base, 0);
+      push_index(bag, parity_row(1), 1, -1);
+      bag = push_bag(other, 3);
+    end
+    wait_drained(5000);
+
+    // The record ahead of the configuration record waits at the queue head
+    // while its port is full: it keeps the old descriptor, the row behind
+    // the configuration record takes the new one.
+    for (int round = 0; round < 2; round++) begin
+      held     = round;
+      table_id = $urandom_range(15);
+      other    = (table_id + 1 + $urandom_range(14)) % 16;
+      base     = 40'(random64());
+      stride   = 16'($urandom) | 16'h0008;
+      spread_config(other, held, 0);
+      push_config(table_id, held, stride, base, round);
+      wait_requested(1000);
+      req_ready_pct[held] = 0;
+      for (int i = 0; i < 2; i++)
+        void'(push_single(other, random_row()));
+      bag = new_bag(table_id, 2, -1);
+      // round 0: spread 0, odd row on the held port, then spread 1, odd row to the free port
+      // round 1: spread 1, even row on the held port, then spread 0 and port flipped, even row to the free port
+      push_index(bag, parity_row(round == 0 ? 1 : 0), 0, -1);
+      rec_old = rec_count - 1;
+      if (round == 0)
+        push_config(table_id, held, stride, base, 1);
+      else
+        push_config(table_id, 1 - held, stride, base, 0);
+      push_index(bag, parity_row(round == 0 ? 1 : 0), 1, -1);
+      rec_new = rec_count - 1;
+      if (rec_port[rec_old] != held || rec_port[rec_new] != 1 - held)
+        fail("spreadtoggle: bench ports wrong");
+      wait_cycles(80);
+      if (rec_req_cycle[rec_old] >= 0 || rec_req_cycle[rec_new] >= 0)
+        fail($sformatf("spreadtoggle: a row of table %0d was requested while port %0d held two requests",
+                       table_id, held));
+      req_ready_pct[held] = 100;
+      wait_drained(3000);
+    end
+
+    // Random toggles inside bags with random port behaviour
+    set_random_knobs();
+    latency_min = 2;
+    latency_max = 30;
+    for (int t = 0; t < 4; t++)
+      spread_config(t, $urandom_range(1), $urandom_range(1));
+    for (int i = 0; i < 14; i++) begin
+      table_id = $urandom_range(3);
+      rows     = 2 + $urandom_range(6);
+      bag      = new_bag(table_id, rows, -1);
+      for (int r = 0; r < rows; r++) begin
+        if (r > 0 && $urandom_range(2) == 0)
+          push_config(table_id, desc_port[table_id], desc_stride[table_id], desc_base[table_id],
+                      1 - desc_spread[table_id]);
+        push_index(bag, random_row(), r == rows - 1, -1);
+      end
+    end
+    wait_drained(20000);
+    $display("spreadtoggle: %0d configuration records", configs_pushed - configs_before);
+  endtask
+
+  // (c) The head stall of section 11.1 on the computed port
+  task automatic run_spreadstall();
+    int held;
+    int free;
+    int kind;
+    int start;
+    int tab_plain;
+    int tab_other;
+    int tab_same;
+    int r [6];
+    int bag;
+    ret_mode    = RET_RANDOM;
+    latency_min = 1;
+    latency_max = 10;
+    data_mode   = DATA_EXACT;
+
+    for (int round = 0; round < 4; round++) begin
+      held = round % 2;
+      free = 1 - held;
+      kind = round / 2;
+      tab_plain = 4 * round;
+      tab_other = 4 * round + 1;
+      tab_same  = 4 * round + 2;
+      spread_config(tab_plain, held, 0);      // every row on the held port
+      spread_config(tab_other, free, 1);      // odd rows on the held port
+      spread_config(tab_same, held, 1);       // odd rows on the free port
+      wait_requested(1000);
+      wait_cycles(4);
+      req_ready_pct[held] = 0;
+
+      r[0] = push_single(tab_plain, random_row());          // held port, 1 counted
+      r[1] = push_single(tab_other, parity_row(1));         // held port, 2 counted
+      r[2] = push_single(tab_same, parity_row(1));          // free port: goes on
+      if (kind == 0)
+        r[3] = push_single(tab_other, parity_row(1));       // descriptor names the free port
+      else
+        r[3] = push_single(tab_same, parity_row(0));        // spread table, even row
+      r[4] = push_single(tab_same, parity_row(1));          // free port, behind the head
+      r[5] = push_single(tab_other, parity_row(0));         // free port, behind the head
+      for (int i = 0; i < 6; i++)
+        if (rec_port[r[i]] != ((i == 0 || i == 1 || i == 3) ? held : free))
+          fail("spreadstall: bench ports wrong");
+
+      // The record for the free port behind two held requests goes on
+      wait_request_of(r[2], 100, "spreadstall");
+      wait_cycles(60);
+      if (!((held == 0) ? req0_valid : req1_valid))
+        fail($sformatf("spreadstall: req%0d_valid low with its requests not taken", held));
+      for (int i = 3; i < 6; i++)
+        if (rec_req_cycle[r[i]] >= 0)
+          fail($sformatf("spreadstall: row %08h of table %0d requested on port %0d while the head waited for port %0d",
+                         rec_row[r[i]], rec_table[r[i]], rec_port[r[i]], held));
+
+      // The head goes on when the port drains, the rows behind follow it
+      req_ready_pct[held] = 100;
+      wait_request_of(r[3], 40, "spreadstall after the port drained");
+      wait_request_of(r[5], 40, "spreadstall after the port drained");
+      for (int i = 4; i < 6; i++)
+        if (rec_req_cycle[r[i]] <= rec_req_cycle[r[0]])
+          fail($sformatf("spreadstall: row of table %0d on port %0d transferred in cycle %0d, not after the held port's first request in cycle %0d",
+                         rec_table[r[i]], free, rec_req_cycle[r[i]], rec_req_cycle[r[0]]));
+      wait_drained(3000);
+    end
+
+    // A slow port with spread tables on both ports
+    for (int t = 0; t < 16; t++)
+      spread_config(t, t % 2, (t % 4 < 2) ? 1 : 0);
+    set_random_knobs();
+    latency_min = 2;
+    latency_max = 20;
+    for (int round = 0; round < 2; round++) begin
+      req_ready_pct[round]     = 10;
+      req_ready_pct[1 - round] = 100;
+      for (int i = 0; i < 8; i++)
+        bag = push_bag($urandom_range(15), random_length());
+      wait_drained(10000);
+    end
+    $display("spreadstall: head stall on the computed port in 4 rounds");
+  endtask
+
+  // (d) Reset in mid-traffic with spread set, records in the first cycle after it
+  task automatic run_spreadreset();
+    int bag;
+    int table_id;
+    int first;
+    set_random_knobs();
+    ret_mode    = RET_RANDOM;
+    latency_min = 2;
+    latency_max = 30;
+    data_mode   = DATA_EXACT;
+
+    for (int round = 0; round < 2; round++) begin
+      // Spread on every table, rows held and both ports busy at the reset
+      for (int t = 0; t < 16; t++)
+        spread_config(t, $urandom_range(1), 1);
+      fabric_hold = 1;
+      for (int i = 0; i < 16; i++)
+        bag = push_bag(i, 2 + $urandom_range(2));
+      wait_in_flight(24, 8, 2000);
+      req_ready_pct[round] = 0;
+      for (int i = 0; i < 10; i++)
+        bag = push_bag($urandom_range(15), random_length());
+      fabric_hold = 0;
+      wait_cycles(60);
+
+      // Behind the reset every descriptor reads spread 0, port 0, address 0
+      reset_prepare();
+      table_id = $urandom_range(15);
+      if (round == 0) begin
+        // An odd row of a table that had spread, as the first record
+        first = push_single(table_id, parity_row(1));
+        for (int i = 0; i < 6; i++)
+          void'(push_single($urandom_range(15), parity_row(i % 2)));
+      end else begin
+        // A configuration record first, then rows that use it at once
+        spread_config(table_id, 0, 1);
+        first = push_single(table_id, parity_row(1));
+        void'(push_single(table_id, parity_row(0)));
+        void'(push_single(table_id ^ 1, parity_row(1)));
+      end
+      // Spread written again after the reset
+      spread_config(table_id, 1 - round, 1);
+      for (int i = 0; i < 6; i++)
+        void'(push_single(table_id, parity_row(i % 2)));
+      if (rec_port[first] != round)
+        fail("spreadreset: bench port wrong");
+      reset_junk = 1;
+      request_reset(round == 0 ? 1 : 3);
+      reset_junk = 0;
+      req_ready_pct[0] = 100;
+      req_ready_pct[1] = 100;
+      wait_cycles(4);
+      if (idx_first_after_reset != release_cycle + 2)
+        fail($sformatf("spreadreset: first index record after reset transferred in cycle %0d, not %0d",
+                       idx_first_after_reset, release_cycle + 2));
+      wait_request_of(first, 100, "spreadreset");
+      wait_drained(5000);
+      set_random_knobs();
+    end
+    $display("spreadreset: 2 resets with spread set, reset descriptors checked");
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -2430,6 +2819,10 @@
       "portstall": run_portstall();
       "rowswitch": run_rowswitch();
       "identity":  run_identity();
+      "spread":      run_spread();
+      "spreadtoggle": run_spreadtoggle();
+      "spreadstall": run_spreadstall();
+      "spreadreset": run_spreadreset();
       default:     fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2515,6 +2908,9 @@
     last_progress      = 0;
     vector_bags        = 0;
     reference_checked  = 0;
+    spread_requests    = '{'{0, 0}, '{0, 0}};
+    plain_odd_requests = 0;
+    configs_pushed     = 0;
     for (int p = 0; p < 2; p++) begin
       req_ready_q[p]    = 0;
       req_hold[p]       = 0;
