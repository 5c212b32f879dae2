diff -ruN a/model/rde_model.sv b/model/rde_model.sv
--- a/model/rde_model.sv	2026-12-23 12:34:18.430309307 +0000
+++ b/model/rde_model.sv	2026-12-23 12:34:18.432470729 +0000
@@ -6,6 +6,10 @@
 
   int contrib = 1;
 
+  // ROUNDING REGISTERS, one pair for each slice
+  bit round_mode [4];
+  bit [31:0] round_seed [4];
+
   // PASS 1
   int row_reports [2][64];
   logic [255:0] row_partial [2][64];
@@ -44,6 +48,8 @@
       blocks_done[s] = 0;
       overflows[s] = 0;
       extra_beats[s] = 0;
+      round_mode[s] = 1'b0;
+      round_seed[s] = '0;
     end
   endtask
 
@@ -73,10 +79,6 @@
                                input logic [255:0] data, output int outcome);
     int row;
     logic [15:0] lane;
-    lane_values_t block_sums;
-    lane_values_t lanes;
-    int exponent;
-    bit overflow;
     row = block >> 5;
     if (half_reports[parity][block][half] >= contrib) begin
       extra_beats[block & 3]++;
@@ -97,18 +99,32 @@
     if (half_reports[parity][block][0] == contrib && half_reports[parity][block][1] == contrib) begin
       half_reports[parity][block][0] = 0;
       half_reports[parity][block][1] = 0;
-      for (int i = 0; i < 32; i++)
-        block_sums[i] = sums[parity][block][i];
-      normalize(block_exponent[parity][block], block_sums, lanes, exponent, overflow);
-      for (int i = 0; i < 32; i++)
-        result_lanes[parity][block][16*i +: 16] = lanes[i][15:0];
-      result_exponent[parity][block] = exponent;
-      result_overflow[parity][block] = overflow;
+      round_block(parity, block, round_mode[block & 3], round_seed[block & 3]);
       block_pending[parity][block] = 1'b1;
       outcome = 2;
     end
   endtask
 
+  // RESULT OF A COMPLETED BLOCK
+  // The sums stay until the block's next claim, so a block whose result has
+  // not left can be rounded again with the (mode, seed) pair that the slice
+  // sampled for it.
+  task automatic round_block(input int parity, input int block, input bit mode,
+                             input logic [31:0] seed);
+    lane_values_t block_sums;
+    lane_values_t lanes;
+    int exponent;
+    bit overflow;
+    for (int i = 0; i < 32; i++)
+      block_sums[i] = sums[parity][block][i];
+    normalize_mode(block_exponent[parity][block], block_sums, block, mode, seed, lanes, exponent,
+                   overflow);
+    for (int i = 0; i < 32; i++)
+      result_lanes[parity][block][16*i +: 16] = lanes[i][15:0];
+    result_exponent[parity][block] = exponent;
+    result_overflow[parity][block] = overflow;
+  endtask
+
   // EGRESS BOOKKEEPING
   task automatic result_sent(input int parity, input int block);
     block_pending[parity][block] = 1'b0;
diff -ruN a/model/rde_model_pkg.sv b/model/rde_model_pkg.sv
--- a/model/rde_model_pkg.sv	2026-12-23 12:34:18.430387253 +0000
+++ b/model/rde_model_pkg.sv	2026-12-23 12:34:18.432407982 +0000
@@ -68,6 +68,73 @@
     end
   endfunction
 
+  // STOCHASTIC ROUNDING
+  function automatic logic [7:0] round_hash(int block, int lane, logic [31:0] seed);
+    logic [15:0] mixed;
+    mixed = {lane[4:0], block[10:0]} ^ seed[15:0];
+    mixed = mixed + seed[31:16];
+    mixed = mixed ^ (mixed >> 7);
+    mixed = mixed + (mixed << 3);
+    return mixed[15:8] ^ mixed[7:0];
+  endfunction
+
+  // top shift bits of the hash
+  function automatic int round_offset(logic [7:0] hash, int shift);
+    if (shift == 0)
+      return 0;
+    return int'(hash >> (8 - shift));
+  endfunction
+
+  function automatic int round_down(int value, int shift);
+    return value >>> shift;
+  endfunction
+
+  // The most positive lane must fit with the largest offset, 2^s - 1, and the
+  // most negative with none, so no offset can carry a lane past 16 bits.
+  function automatic int choose_shift_stochastic(lane_values_t sums);
+    int largest;
+    int smallest;
+    largest = sums[0];
+    smallest = sums[0];
+    for (int i = 1; i < 32; i++) begin
+      if (sums[i] > largest)
+        largest = sums[i];
+      if (sums[i] < smallest)
+        smallest = sums[i];
+    end
+    for (int shift = 0; shift <= 8; shift++)
+      if (round_down(largest + (1 << shift) - 1, shift) <= 32767 &&
+          round_down(smallest, shift) >= -32768)
+        return shift;
+    return 8;
+  endfunction
+
+  // NORMALIZER WITH ROUND_MODE AND ROUND_SEED
+  function automatic void normalize_mode(input int exponent, input lane_values_t sums,
+                                         input int block, input bit mode, input logic [31:0] seed,
+                                         output lane_values_t lanes, output int result_exponent,
+                                         output bit overflow);
+    int shift;
+    int offset;
+    if (!mode) begin
+      normalize(exponent, sums, lanes, result_exponent, overflow);
+      return;
+    end
+    shift = choose_shift_stochastic(sums);
+    if (exponent + shift <= 255) begin
+      result_exponent = exponent + shift;
+      overflow = 1'b0;
+    end else begin
+      shift = 255 - exponent;
+      result_exponent = 255;
+      overflow = 1'b1;
+    end
+    for (int i = 0; i < 32; i++) begin
+      offset = round_offset(round_hash(block, i, seed), shift);
+      lanes[i] = clamp16(round_down(sums[i] + offset, shift));
+    end
+  endfunction
+
   // EGRESS FORMATS
   function automatic logic [31:0] result_header(int block, int parity, int beat, bit overflow,
                                                 int exponent);
