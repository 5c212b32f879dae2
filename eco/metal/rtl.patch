--- a/rtl/rde_ring_core.sv
+++ b/rtl/rde_ring_core.sv
@@ -23,6 +23,8 @@
   input  logic [31:0] resp_rdata
 );
 
+  import rde_pkg::*;
+
   logic req_seen;
   logic access_busy;  // request handed to the registers, no response yet
   logic accept;
@@ -63,6 +65,20 @@
     end
   end
 
+  // REFUSED CONTRIB WRITES
+
+  // A CONTRIB write whose bits [6:0], the bits that CONTRIB holds, are 0 or
+  // above 64 is refused, to the top as to one slice. It is taken with target
+  // 5 or 7, where no register is, so the register block writes nothing,
+  // starts no slice access and answers at once with zero data. Its status
+  // bit 0 is set, which turns that answer's 10 into 11. The request fields
+  // hold from before the request until the acknowledge, so both uses see
+  // the request's own fields.
+  logic cross_refused;
+
+  assign cross_refused = cross_write && (cross_target == TARGET_TOP || !cross_target[2])
+    && cross_addr == REG_CONTRIB && (cross_data[6:0] == 7'd0 || cross_data[6:0] > 7'd64);
+
   // HELD FIELDS
 
   // The register block reads these during the whole access, so they are
@@ -70,7 +86,8 @@
   always_ff @(posedge core_clk) begin
     if (accept) begin
       req_write <= cross_write;
-      req_target <= cross_target;
+      req_target <= {cross_target[2] | cross_refused, cross_target[1],
+        cross_target[0] | cross_refused};
       req_addr <= cross_addr;
       req_wdata <= cross_data;
     end
@@ -79,7 +96,7 @@
   // Held from cross_ack to the next request, for the ring side to sample
   always_ff @(posedge core_clk) begin
     if (resp_valid) begin
-      cross_status <= resp_status;
+      cross_status <= {resp_status[1], cross_refused};
       cross_rdata <= resp_rdata;
     end
   end
