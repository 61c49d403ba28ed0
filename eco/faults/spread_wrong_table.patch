Deliberate test bug: the head record's spread bit is read from the
descriptor of table (table XOR 1), while its port, base and stride still
come from its own table (ECO 1, spread tables). A spread table whose
neighbour has spread 0 then requests its odd rows on the descriptor's port,
and a table without spread whose neighbour spreads sends odd rows to the
other port. The bench's step spread, the first of run
test=spread+spreadtoggle+spreadstall+spreadreset, must see a request on the
wrong port. The bench of release 1.1 never sets spread and passes.

--- a/build/eco1/source/rtl/ebp_request_steer.sv
+++ b/build/eco1/source/rtl/ebp_request_steer.sv
@@ -117,7 +117,8 @@
   logic        head_flipped_port;
 
   assign head_descriptor   = descriptor[index_record.table_id];
-  assign head_flipped_port = descriptor_flipped[index_record.table_id];
+  assign head_flipped_port = head_descriptor.port ^ descriptor_flipped[index_record.table_id ^ 4'd1]
+                           ^ descriptor[index_record.table_id ^ 4'd1].port;
 
   // Head record's port
   // A spread table sends odd rows to the other port. The select is a module
