diff -ruN a/rtl/rde_slice.sv b/rtl/rde_slice.sv
--- a/rtl/rde_slice.sv	2026-12-23 14:19:24.815379866 +0000
+++ b/rtl/rde_slice.sv	2026-12-23 14:20:06.004874913 +0000
@@ -199,6 +199,8 @@
   );
 
   // NORMALIZER
+  logic                     round_mode;
+  logic [31:0]              round_seed;
   logic                     row_waiting;
   logic                     result_valid;
   logic                     result_next;
@@ -225,6 +227,8 @@
     .meta_exponent (meta_exponent),
     .meta_tag      (meta_tag),
     .meta_low      (meta_low),
+    .round_mode    (round_mode),
+    .round_seed    (round_seed),
     .hold          (row_waiting),
     .result_valid  (result_valid),
     .result_next   (result_next),
@@ -276,7 +280,9 @@
     .extra_beat    (extra_beat),
     .sent_block    (sent_block),
     .sent_overflow (sent_overflow),
-    .contrib       (contrib)
+    .contrib       (contrib),
+    .round_mode    (round_mode),
+    .round_seed    (round_seed)
   );
 
   // BUSY
diff -ruN a/rtl/rde_slice_fit.sv b/rtl/rde_slice_fit.sv
--- a/rtl/rde_slice_fit.sv	2026-12-23 14:19:24.815637389 +0000
+++ b/rtl/rde_slice_fit.sv	2026-12-23 14:19:29.789180669 +0000
@@ -1,7 +1,8 @@
-// Fit flags of one lane sum, one flag for each right shift from 0 to 7.
+// Fit flags of one lane sum for both rounding modes, one flag for each right shift from 0 to 7.
 module rde_slice_fit (
   input  logic [23:0] sum,
-  output logic [7:0]  fits
+  output logic [7:0]  fits,
+  output logic [7:0]  fits_stochastic
 );
 
   // Bit s is set when the sum, shifted right by s and rounded to nearest
@@ -9,18 +10,27 @@
   // sum + 2^k fits in s + 16 signed bits, which the window terms test without
   // an adder. The last term is the negative tie that rounds to -32768.
   assign fits[0] = (&sum[23:15]) | ~(|sum[23:15]);
+  assign fits_stochastic[0] = fits[0];
 
   for (genvar s = 1; s < 8; s++) begin : g_shift
     logic zero_high;
     logic ones_high;
     logic ones_above;
     logic ones_window;
+    logic ones_quotient;
+    logic remainder;
 
     assign zero_high = ~(|sum[23:s + 15]);
     assign ones_high = &sum[23:s + 15];
     assign ones_above = &sum[23:s + 16];
     assign ones_window = &sum[s + 14:s - 1];
     assign fits[s] = (zero_high & ~ones_window) | ones_high | (ones_above & ~sum[s + 15] & ones_window);
+
+    // A positive sum must still fit after the largest offset, 2^s - 1, so
+    // the stochastic flag stops it at 2^(s+15) - 2^s.
+    assign ones_quotient = &sum[s + 14:s];
+    assign remainder = |sum[s - 1:0];
+    assign fits_stochastic[s] = (zero_high & ~(ones_quotient & remainder)) | ones_high;
   end
 
 endmodule
diff -ruN a/rtl/rde_slice_hash.sv b/rtl/rde_slice_hash.sv
--- a/rtl/rde_slice_hash.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/rde_slice_hash.sv	2026-12-23 14:19:29.788906060 +0000
@@ -0,0 +1,22 @@
+// Hash of a block index, an element and the seed, which gives the element's stochastic offset.
+module rde_slice_hash (
+  input  logic [10:0] block,
+  input  logic [4:0]  element,
+  input  logic [31:0] seed,
+  output logic [7:0]  hash
+);
+
+  // The two additions carry the mixing. XORs and shifts alone would leave
+  // the offsets depending on only eight bits of the seed.
+  logic [15:0] mixed;
+  logic [15:0] carried;
+  logic [15:0] folded;
+  logic [15:0] spread;
+
+  assign mixed = {element, block} ^ seed[15:0];
+  assign carried = mixed + seed[31:16];
+  assign folded = carried ^ (carried >> 7);
+  assign spread = folded + (folded << 3);
+  assign hash = spread[15:8] ^ spread[7:0];
+
+endmodule
diff -ruN a/rtl/rde_slice_norm.sv b/rtl/rde_slice_norm.sv
--- a/rtl/rde_slice_norm.sv	2026-12-23 14:19:24.815679087 +0000
+++ b/rtl/rde_slice_norm.sv	2026-12-23 14:20:06.003930833 +0000
@@ -30,6 +30,10 @@
   input  logic [3:0]               meta_tag,
   input  logic [1:0]               meta_low,
 
+  // rounding registers
+  input  logic                     round_mode,
+  input  logic [31:0]              round_seed,
+
   // result beats
   input  logic                     hold,          // a row waits for the egress
   output logic                     result_valid,
@@ -85,43 +89,58 @@
   logic [ROW_WIDTH-1:0] half0;
   logic [ROW_WIDTH-1:0] half1;
   logic [7:0]           lane_fits [LANES];
+  logic [7:0]           lane_fits_stochastic [LANES];
   logic [7:0]           land_fits;
+  logic [7:0]           land_fits_stochastic;
   logic [7:0]           fits0;
   logic [7:0]           fits1;
+  logic [7:0]           fits0_stochastic;
+  logic [7:0]           fits1_stochastic;
   logic                 landed;
   logic [7:0]           land_exponent;
   logic [3:0]           land_tag;
   logic [1:0]           land_low;
   logic [5:0]           land_slot;
+  logic                 land_mode;
+  logic [31:0]          land_seed;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_fit
     rde_slice_fit u_fit (
-      .sum  (land_data[ACC_WIDTH * lane +: ACC_WIDTH]),
-      .fits (lane_fits[lane])
+      .sum             (land_data[ACC_WIDTH * lane +: ACC_WIDTH]),
+      .fits            (lane_fits[lane]),
+      .fits_stochastic (lane_fits_stochastic[lane])
     );
   end
 
   always_comb begin
     land_fits = 8'hff;
+    land_fits_stochastic = 8'hff;
     for (int lane = 0; lane < LANES; lane++) begin
       land_fits = land_fits & lane_fits[lane];
+      land_fits_stochastic = land_fits_stochastic & lane_fits_stochastic[lane];
     end
   end
 
   assign meta_slot = land_row[6:1];
 
+  // Each half keeps both sets of fit flags, because the mode can change
+  // between the two landings and the block takes the one sampled with half 1.
   always_ff @(posedge clk) begin
     if (land_valid && !land_row[0]) begin
       half0 <= land_data;
       fits0 <= land_fits;
+      fits0_stochastic <= land_fits_stochastic;
     end
     if (land_valid && land_row[0]) begin
       half1 <= land_data;
       fits1 <= land_fits;
+      fits1_stochastic <= land_fits_stochastic;
       land_exponent <= meta_exponent;
       land_tag <= meta_tag;
       land_low <= meta_low;
       land_slot <= land_row[6:1];
+      land_mode <= round_mode;
+      land_seed <= round_seed;
     end
   end
 
@@ -140,7 +159,7 @@
   logic       overflow;
   logic [3:0] shift_used;
 
-  assign block_fits = fits0 & fits1;
+  assign block_fits = land_mode ? fits0_stochastic & fits1_stochastic : fits0 & fits1;
 
   // Sums of at most 127 contributors always fit at shift 8.
   always_comb begin
@@ -163,6 +182,7 @@
   logic [3:0] block_tag;
   logic [1:0] block_low;
   logic [5:0] block_slot;
+  logic       block_mode;
 
   always_ff @(posedge clk) begin
     if (landed) begin
@@ -172,6 +192,7 @@
       block_tag <= land_tag;
       block_low <= land_low;
       block_slot <= land_slot;
+      block_mode <= land_mode;
     end
   end
 
@@ -227,11 +248,43 @@
     end
   end
 
+  // OFFSETS
+  // The hashes of a beat are registered in the cycle before it is rounded,
+  // those of beat 0 while the shift is chosen. Every beat hashes from the
+  // landing registers, which the spacing of half-1 reads holds until the
+  // last beat's hashes are taken, so the seed needs no second copy.
+  logic [1:0]  hash_beat;
+  logic [10:0] hash_block;
+  logic [7:0]  lane_hash [NORM_LANES];
+  logic [7:0]  round_hash [NORM_LANES];
+
+  assign hash_beat = landed ? 2'd0 : beat + 2'd1;
+  assign hash_block = {land_tag[2:0], land_slot, land_low};
+
+  for (genvar lane = 0; lane < NORM_LANES; lane++) begin : g_hash
+    rde_slice_hash u_hash (
+      .block   (hash_block),
+      .element (5'(hash_beat * NORM_LANES + lane)),
+      .seed    (land_seed),
+      .hash    (lane_hash[lane])
+    );
+  end
+
+  always_ff @(posedge clk) begin
+    if (landed || (rounding && !result_last)) begin
+      for (int lane = 0; lane < NORM_LANES; lane++) begin
+        round_hash[lane] <= lane_hash[lane];
+      end
+    end
+  end
+
   for (genvar lane = 0; lane < NORM_LANES; lane++) begin : g_round
     rde_slice_round u_round (
-      .sum    (round_data[ACC_WIDTH * lane +: ACC_WIDTH]),
-      .shift  (block_shift),
-      .result (result_data[16 * lane +: 16])
+      .sum        (round_data[ACC_WIDTH * lane +: ACC_WIDTH]),
+      .shift      (block_shift),
+      .stochastic (block_mode),
+      .hash       (round_hash[lane]),
+      .result     (result_data[16 * lane +: 16])
     );
   end
 
diff -ruN a/rtl/rde_slice_regs.sv b/rtl/rde_slice_regs.sv
--- a/rtl/rde_slice_regs.sv	2026-12-23 14:19:24.815751092 +0000
+++ b/rtl/rde_slice_regs.sv	2026-12-23 14:20:06.004413548 +0000
@@ -14,7 +14,9 @@
   input  logic        extra_beat,
   input  logic        sent_block,
   input  logic        sent_overflow,
-  output logic [6:0]  contrib
+  output logic [6:0]  contrib,
+  output logic        round_mode,
+  output logic [31:0] round_seed
 );
 
   // CONTRIB
@@ -26,6 +28,21 @@
     end
   end
 
+  // ROUNDING
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      round_mode <= 1'b0;
+      round_seed <= 32'd0;
+    end else begin
+      if (cfg_write && cfg_addr == SREG_ROUND_MODE) begin
+        round_mode <= cfg_wdata[0];
+      end
+      if (cfg_write && cfg_addr == SREG_ROUND_SEED) begin
+        round_seed <= cfg_wdata;
+      end
+    end
+  end
+
   // COUNTERS
   logic [31:0] blocks_done;
   logic [31:0] overflows;
@@ -56,13 +73,14 @@
   );
 
   // READ DATA
-  // ROUND_MODE and ROUND_SEED belong to the final revision and read as zero here.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_rdata <= 32'd0;
     end else if (cfg_read) begin
       case (cfg_addr)
         SREG_CONTRIB: cfg_rdata <= {25'd0, contrib};
+        SREG_ROUND_MODE: cfg_rdata <= {31'd0, round_mode};
+        SREG_ROUND_SEED: cfg_rdata <= round_seed;
         SREG_BLOCKS_DONE: cfg_rdata <= blocks_done;
         SREG_OVERFLOWS: cfg_rdata <= overflows;
         SREG_EXTRA_BEATS: cfg_rdata <= extra_beats;
diff -ruN a/rtl/rde_slice_round.sv b/rtl/rde_slice_round.sv
--- a/rtl/rde_slice_round.sv	2026-12-23 14:19:24.815785737 +0000
+++ b/rtl/rde_slice_round.sv	2026-12-23 14:32:18.192466267 +0000
@@ -1,7 +1,9 @@
-// Rounds one lane sum to nearest even at a right shift of 0 to 8, clamped to 16 bits.
+// Rounds one lane sum at a right shift of 0 to 8, to nearest even or stochastically, clamped to 16 bits.
 module rde_slice_round (
   input  logic [23:0] sum,
-  input  logic [8:0]  shift,     // one-hot
+  input  logic [8:0]  shift,       // one-hot
+  input  logic        stochastic,
+  input  logic [7:0]  hash,
   output logic [15:0] result
 );
 
@@ -9,15 +11,18 @@
   logic [23:0] shifted [9];
   logic [8:0]  guard_bits;
   logic [8:0]  sticky_bits;
+  logic [7:0]  fractions [9];
 
   assign shifted[0] = sum;
   assign guard_bits[0] = 1'b0;
   assign sticky_bits[0] = 1'b0;
   assign sticky_bits[1] = 1'b0;
+  assign fractions[0] = 8'd0;
 
   for (genvar k = 1; k < 9; k++) begin : g_shift
     assign shifted[k] = {{k{sum[23]}}, sum[23:k]};
     assign guard_bits[k] = sum[k - 1];
+    assign fractions[k] = 8'(sum[k - 1:0]) << (8 - k);
   end
 
   for (genvar k = 2; k < 9; k++) begin : g_sticky
@@ -27,23 +32,36 @@
   logic [23:0] quotient;
   logic        guard;
   logic        sticky;
+  logic [7:0]  fraction;
 
   always_comb begin
     quotient = 24'd0;
+    fraction = 8'd0;
     for (int k = 0; k < 9; k++) begin
       quotient = quotient | ({24{shift[k]}} & shifted[k]);
+      fraction = fraction | ({8{shift[k]}} & fractions[k]);
     end
   end
 
   assign guard = |(shift & guard_bits);
   assign sticky = |(shift & sticky_bits);
 
+  // STOCHASTIC CARRY
+  // The offset is the top s bits of the hash. With the bits shifted out
+  // placed at the top of a byte, the whole hash carries out of that byte
+  // exactly when the offset carries into the quotient, so no mask is needed.
+  logic [8:0] offset_sum;
+  logic       carry;
+
+  assign offset_sum = {1'b0, fraction} + {1'b0, hash};
+  assign carry = offset_sum[8];
+
   // ROUND AND CLAMP
   logic round_up;
   logic too_high;
   logic too_low;
 
-  assign round_up = guard & (sticky | quotient[0]);
+  assign round_up = stochastic ? carry : guard & (sticky | quotient[0]);
   assign too_high = ~quotient[23] & ((|quotient[22:15]) | ((&quotient[14:0]) & round_up));
   assign too_low = quotient[23] & ~(&quotient[22:15]);
 
