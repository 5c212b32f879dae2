--- a/model/rde_model.sv
+++ b/model/rde_model.sv
@@ -121,6 +121,24 @@
     row_pending[parity][row] = 1'b0;
   endtask
 
+  // CONTRIB WRITE
+  // The status of the response to a write of CONTRIB. An accepted write to the top sets C, as it
+  // sets CONTRIB of every slice. The model keeps one C for all slices, so the value of a slice
+  // written alone is the bench's to follow. A refused write changes nothing, and targets 5 to 7
+  // name no register.
+  task automatic contrib_write(input int target, input logic [31:0] data,
+                               output logic [1:0] status);
+    if (target > TARGET_TOP) begin
+      status = STATUS_NO_REGISTER;
+    end else if (contrib_refused(data)) begin
+      status = STATUS_CONTRIB_REFUSED;
+    end else begin
+      status = STATUS_DONE;
+      if (target == TARGET_TOP)
+        contrib = data[6:0];
+    end
+  endtask
+
   function automatic lane_values_t result_values(int parity, int block);
     lane_values_t lanes;
     for (int i = 0; i < 32; i++)
--- a/model/rde_model_pkg.sv
+++ b/model/rde_model_pkg.sv
@@ -8,6 +8,16 @@
   localparam int RESULT_BEATS = 32 / NORM_LANES;
   localparam int ROW_BEATS = (16 / NORM_LANES > 1) ? 16 / NORM_LANES : 1;
 
+  // CONTRIB WRITES
+  // A write of CONTRIB, to the top or to one slice, whose bits [6:0] are 0 or above 64 is
+  // refused: nothing is written anywhere, and the response has status 11 and zero data. Bits
+  // [31:7] are ignored, as before.
+  localparam logic [1:0] STATUS_CONTRIB_REFUSED = 2'b11;
+
+  function automatic bit contrib_refused(logic [31:0] data);
+    return data[6:0] == 7'd0 || data[6:0] > MAX_CONTRIB;
+  endfunction
+
   // ROUNDING
   function automatic int rne(int value, int shift);
     int quotient;
