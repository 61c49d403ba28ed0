--- a/rtl/ebp_pkg.sv
+++ b/rtl/ebp_pkg.sv
@@ -48,7 +48,8 @@
     logic                   config_record;
     logic [TABLE_BITS-1:0]  table_id;
     logic                   port;
-    logic [1:0]             reserved;
+    logic                   spread;
+    logic                   reserved;
     logic [15:0]            stride;
     logic [ADDR_BITS-1:0]   base;
   } config_record_t;
--- /dev/null
+++ b/rtl/ebp_port_select.sv
@@ -0,0 +1,14 @@
+// ============================================================================
+// ebp_port_select.sv : request port of the head record
+// ============================================================================
+
+module ebp_port_select (
+  input  logic table_port,
+  input  logic flipped_port,
+  input  logic row_parity,
+  output logic port
+);
+
+  assign port = row_parity ? flipped_port : table_port;
+
+endmodule
--- a/rtl/ebp_request_steer.sv
+++ b/rtl/ebp_request_steer.sv
@@ -67,6 +67,7 @@
   logic        config_write;
   descriptor_t config_descriptor;
   descriptor_t descriptor [TABLES];
+  logic        descriptor_flipped [TABLES];
 
   assign config_write = head_valid & config_record.config_record;
 
@@ -95,12 +96,42 @@
         stored <= config_descriptor;
     end
 
-    assign descriptor[t] = stored;
+    // Spread bit
+    // It is kept apart from the descriptor word, so the stored bits keep
+    // their places and names.
+    logic spread;
+
+    always_ff @(posedge descriptor_clk) begin
+      if (reset)
+        spread <= 1'b0;
+      else
+        spread <= config_record.spread;
+    end
+
+    // Port of the table's odd rows, ready before the head record arrives
+    assign descriptor[t]         = stored;
+    assign descriptor_flipped[t] = stored.port ^ spread;
   end
 
   descriptor_t head_descriptor;
+  logic        head_flipped_port;
 
-  assign head_descriptor = descriptor[index_record.table_id];
+  assign head_descriptor   = descriptor[index_record.table_id];
+  assign head_flipped_port = descriptor_flipped[index_record.table_id];
+
+  // Head record's port
+  // A spread table sends odd rows to the other port. The select is a module
+  // of its own, so that the descriptor's port bit stays a net of the
+  // synthesized netlist and the select can be added behind it on the frozen
+  // layout.
+  logic head_port;
+
+  ebp_port_select u_port_select (
+    .table_port   (head_descriptor.port),
+    .flipped_port (head_flipped_port),
+    .row_parity   (index_record.row[0]),
+    .port         (head_port)
+  );
 
   // ==========================================================================
   // Issue decision
@@ -132,7 +163,7 @@
   logic [1:0] port_reserved [2];
   logic       port_room;
 
-  assign port_room = (port_reserved[head_descriptor.port] != 2'd2);
+  assign port_room = (port_reserved[head_port] != 2'd2);
 
   // Decision
   // An issue is followed by one idle cycle. The tag choice and the slot
@@ -199,7 +230,7 @@
   end
 
   always_ff @(posedge clk) begin
-    stage1_port   <= head_descriptor.port;
+    stage1_port   <= head_port;
     stage1_tag    <= free_tag;
     stage1_row    <= index_record.row;
     stage1_stride <= head_descriptor.stride;
@@ -359,7 +390,7 @@
     assign transfer    = request_valid[p] & request_ready[p];
     assign output_free = ~request_valid[p] | request_ready[p];
     assign valid_next  = ~output_free | skid_valid | incoming;
-    assign issue_here  = issue_valid & (head_descriptor.port == p);
+    assign issue_here  = issue_valid & (head_port == p);
 
     // A request loaded into the output register puts its tag in flight.
     assign load_valid[p] = output_free & (skid_valid | incoming);
