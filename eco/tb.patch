diff -ruN a/tb/nolina_rde_tb.sv b/tb/nolina_rde_tb.sv
--- a/tb/nolina_rde_tb.sv	2026-12-23 14:18:14.719246670 +0000
+++ b/tb/nolina_rde_tb.sv	2026-12-23 14:52:54.116114664 +0000
@@ -13,6 +13,7 @@
   real watchdog_ns = 100000.0;
   int errors = 0;
   bit verbose = 1'b0;
+  string round_setting = "nearest";  // +round=stochastic sets the mode on every slice first
 
   // CLOCKS AND RESETS
   logic core_clk = 1'b0;
@@ -26,6 +27,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period));
     verbose = $test$plusargs("verbose");
+    void'($value$plusargs("round=%s", round_setting));
     ring_offset = 1.37 + 1.13 * (seed % 7) + 0.29 * test_name.len();
   end
 
@@ -131,6 +133,33 @@
     finish_run();
   end
 
+  // ROUNDING REGISTERS
+  // ROUND_MODE (index 0) and ROUND_SEED (index 1) of each slice as the slice takes them at its
+  // cfg port: the edge of each write or reset and the value held from that edge on.
+  typedef struct packed {
+    longint      edge_number;
+    logic [31:0] value;
+    logic        written;          // a write, else a reset
+  } round_change_t;
+
+  round_change_t round_history [4][2][$];
+
+  initial
+    for (int s = 0; s < 4; s++)
+      for (int r = 0; r < 2; r++)
+        round_history[s][r].push_back('0);
+
+  function automatic logic [31:0] round_now(int s, int r);
+    return round_history[s][r][round_history[s][r].size() - 1].value;
+  endfunction
+
+  function automatic logic [31:0] round_value_at(int s, int r, longint sample);
+    for (int i = round_history[s][r].size() - 1; i > 0; i--)
+      if (round_history[s][r][i].edge_number <= sample)
+        return round_history[s][r][i].value;
+    return round_history[s][r][0].value;
+  endfunction
+
   // DATA
   int exp_low = 0;
   int exp_high = 255;
@@ -172,11 +201,120 @@
     return mix(mix(mix(mix(seed ^ a) + b) + c) + d);
   endfunction
 
+  // ROUNDING PATTERNS
+  localparam int PATTERN_OFFSETS = 0;
+  localparam int PATTERN_LIMITS = 1;
+  localparam int PATTERN_SATURATION = 2;
+  int pattern_chunk = -1;
+  int pattern_kind = PATTERN_OFFSETS;
+  int pattern_shift = 0;
+
+  // offset of an element under the seed that its slice holds now
+  function automatic int lane_offset(int block, int lane, int shift);
+    return round_offset(round_hash(block, lane, round_now(block & 3, 1)), shift);
+  endfunction
+
+  // first lane from 2 on whose offset at shift 3 is the one wanted, else -1
+  function automatic int offset_lane(int block, int wanted);
+    for (int lane = 2; lane < 32; lane++)
+      if (lane_offset(block, lane, 3) == wanted)
+        return lane;
+    return -1;
+  endfunction
+
+  // Lanes at the negative limit are those whose offset is the smallest or the largest. A block
+  // with neither puts lane 0 there.
+  function automatic bit floor_lane(int block, int lane);
+    int offset;
+    bit any;
+    any = 1'b0;
+    for (int i = 0; i < 32; i++) begin
+      offset = lane_offset(block, i, pattern_shift);
+      if (offset == 0 || offset == (1 << pattern_shift) - 1) begin
+        any = 1'b1;
+        if (i == lane)
+          return 1'b1;
+      end
+    end
+    return !any && lane == 0;
+  endfunction
+
+  function automatic int limit_kind(int block);
+    int kind;
+    kind = block >> 5;
+    // At C = 64 neither limit plus one step can be reached.
+    if (pattern_shift == widest_fit_shift)
+      kind = kind & 2;
+    return kind;
+  endfunction
+
+  function automatic int saturation_shift(int block);
+    if (block < 63)
+      return block / 9;
+    return 2 + (block - 63) % 4;
+  endfunction
+
+  function automatic int pattern_exponent(int block);
+    case (pattern_kind)
+      PATTERN_OFFSETS: return 120;
+      PATTERN_LIMITS: return 10 + hash(14, block, pattern_shift, 0) % 180;
+      default: return block < 63 ? 247 + block % 9 : 255 - saturation_shift(block);
+    endcase
+  endfunction
+
+  // Blocks of the offsets pattern, by slot: 0 and 1 put lanes 0 and 1 at 131,069, 2 and 3 add the
+  // most negative lane at -262,144 with offset 0 or 7 at shift 3, and 4 adds -131,072 on lane 2.
+  function automatic int pattern_sum(int block, int lane);
+    int slot;
+    int shift;
+    int limit;
+    int floor_sum;
+    int drawn;
+    int unsigned draw;
+    draw = hash(13, block, lane, pattern_shift);
+    case (pattern_kind)
+      PATTERN_OFFSETS: begin
+        slot = block >> 2;
+        if (lane < 2)
+          return 131069;
+        if ((slot == 2 || slot == 3) && lane == offset_lane(block, slot == 2 ? 0 : 7))
+          return -262144;
+        if (slot == 4 && lane == 2)
+          return -131072;
+        return int'(draw % 200001) - 100000;
+      end
+      PATTERN_LIMITS: begin
+        shift = pattern_shift;
+        limit = (1 << (shift + 15)) - (1 << shift);
+        floor_sum = -(1 << (shift + 15));
+        drawn = int'(draw % (1 << (shift + 15))) - (1 << (shift + 14));
+        case (limit_kind(block))
+          0: return limit;
+          1: return lane == (block & 31) ? limit + 1 : limit;
+          2: return floor_lane(block, lane) ? floor_sum : drawn;
+          default: return lane == (block & 31) ? floor_sum - 1 : drawn;
+        endcase
+      end
+      default: begin
+        shift = saturation_shift(block);
+        limit = (1 << (shift + 15)) - (1 << shift);
+        // above the stochastic limit and inside the nearest-even one
+        if (block >= 63 && lane == 0)
+          return limit + 1 + int'(draw % ((1 << (shift - 1)) - 1));
+        if (block >= 63)
+          return int'(draw % (1 << (shift + 15))) - (1 << (shift + 14));
+        if (lane == (block & 31))
+          return limit;
+        return int'(draw % (2 * limit + (1 << shift))) - (1 << (shift + 15));
+      end
+    endcase
+  endfunction
+
   function automatic int exponent_of(int contributor, int chunk, int block);
     int exponent;
     int lower;
-    if (chunk == directed_chunk && directed_vector[block] >= 0) begin
-      exponent = vector_exponent[directed_vector[block]];
+    if (chunk == directed_chunk && directed_vector[block] >= 0 || chunk == pattern_chunk) begin
+      exponent = (chunk == pattern_chunk) ? pattern_exponent(block) : vector_exponent[directed_vector[block]];
       lower = hash(7, contributor, chunk, block) % 4;
       return (contributor == 0) ? exponent : (exponent > lower ? exponent - lower : 0);
     end
@@ -258,6 +396,8 @@
                        hash(9, chunk, block, lane));
     if (chunk == fit_chunk)
       return split_sum(fit_lane_sum(block, lane), model.contrib, contributor, hash(9, chunk, block, lane));
+    if (chunk == pattern_chunk)
+      return split_sum(pattern_sum(block, lane), model.contrib, contributor, hash(9, chunk, block, lane));
     amplitude = amp_low + hash(2, chunk, block, 0) % (amp_high - amp_low + 1);
     value = hash(3, contributor, chunk * 2048 + block, lane);
     if (amplitude >= 16) begin
@@ -341,9 +481,16 @@
 
   // CYCLE COUNT
   longint edge_count = 0;            // rising core edges so far; a value driven now is sampled at edge_count + 1
+  realtime last_core_edge_time = 0.0;
 
-  always @(posedge core_clk)
+  always @(posedge core_clk) begin
     edge_count++;
+    last_core_edge_time = $realtime;
+  end
+
+  function automatic realtime core_edge_time(longint number);
+    return last_core_edge_time + core_period * (number - edge_count);
+  endfunction
 
   // RESET BOOKKEEPING
   bit core_in_reset = 1'b1;
@@ -384,6 +531,7 @@
   int block_link [4096];
   bit block_single [4096];
   longint block_last_edge [4096];
+  int block_last_half [4096];
   int row_order [4][$];
   int block_order [4][$];
   longint worst_latency = 0;
@@ -462,6 +610,7 @@
       if (outcome == 2) begin
         block_order[block & 3].push_back(key);
         block_last_edge[key] = sample;
+        block_last_half[key] = half;
         pending_blocks++;
       end
       mant_beats_sent++;
@@ -548,6 +697,153 @@
     end
   endtask
 
+  // SLICE CFG PORTS
+  logic        slice_rst_n [4];
+  logic        slice_write [4];
+  logic [7:0]  slice_addr [4];
+  logic [31:0] slice_wdata [4];
+
+  assign slice_rst_n[0] = dut.u_slice0.rst_n;
+  assign slice_rst_n[1] = dut.u_slice1.rst_n;
+  assign slice_rst_n[2] = dut.u_slice2.rst_n;
+  assign slice_rst_n[3] = dut.u_slice3.rst_n;
+  assign slice_write[0] = dut.u_slice0.cfg_write;
+  assign slice_write[1] = dut.u_slice1.cfg_write;
+  assign slice_write[2] = dut.u_slice2.cfg_write;
+  assign slice_write[3] = dut.u_slice3.cfg_write;
+  assign slice_addr[0] = dut.u_slice0.cfg_addr;
+  assign slice_addr[1] = dut.u_slice1.cfg_addr;
+  assign slice_addr[2] = dut.u_slice2.cfg_addr;
+  assign slice_addr[3] = dut.u_slice3.cfg_addr;
+  assign slice_wdata[0] = dut.u_slice0.cfg_wdata;
+  assign slice_wdata[1] = dut.u_slice1.cfg_wdata;
+  assign slice_wdata[2] = dut.u_slice2.cfg_wdata;
+  assign slice_wdata[3] = dut.u_slice3.cfg_wdata;
+
+  // ROUNDING REGISTER TRACKING
+  bit round_watch = 1'b0;            // count blocks at the write boundaries
+  int boundary_blocks [2][2];        // [register][first beat at W + 3, at W + 4]
+  int boundary_differs [2][2];       // of those, blocks whose old and new results differ
+  int boundary_half0 [2][2];         // of those, blocks whose last beat was half 0
+  int boundary_after_row [2][2];     // of those, blocks whose first beat follows a row's last
+  longint last_row_edge [4] = '{-1, -1, -1, -1};
+  int mixed_blocks = 0;              // new mode with the seed from before it
+  int stochastic_blocks = 0;
+  int nearest_differs = 0;           // stochastic results unlike the nearest-even ones
+
+  task automatic record_round(int s, int r, longint sample, logic [31:0] value, bit written);
+    round_change_t change;
+    if (!written && round_now(s, r) == value)
+      return;
+    change.edge_number = sample;
+    change.value = value;
+    change.written = written;
+    round_history[s][r].push_back(change);
+    if (r == 0)
+      model.round_mode[s] = value[0];
+    else
+      model.round_seed[s] = value;
+  endtask
+
+  task automatic watch_round_registers();
+    longint sample;
+    sample = edge_count + 1;
+    for (int s = 0; s < slice_count; s++)
+      if (slice_rst_n[s] === 1'b0) begin
+        record_round(s, 0, sample, '0, 1'b0);
+        record_round(s, 1, sample, '0, 1'b0);
+      end else if (slice_write[s] === 1'b1 && slice_addr[s] === SREG_ROUND_MODE) begin
+        record_round(s, 0, sample, {31'd0, slice_wdata[s][0]}, 1'b1);
+      end else if (slice_write[s] === 1'b1 && slice_addr[s] === SREG_ROUND_SEED) begin
+        record_round(s, 1, sample, slice_wdata[s], 1'b1);
+      end
+  endtask
+
+  function automatic bit results_differ(int parity, int block, bit mode, logic [31:0] seed,
+                                        bit other_mode, logic [31:0] other_seed);
+    lane_values_t sums;
+    lane_values_t lanes;
+    lane_values_t other_lanes;
+    int exponent;
+    int other_exponent;
+    bit overflow;
+    bit other_overflow;
+    for (int i = 0; i < 32; i++)
+      sums[i] = model.sums[parity][block][i];
+    normalize_mode(model.block_exponent[parity][block], sums, block, mode, seed, lanes, exponent, overflow);
+    normalize_mode(model.block_exponent[parity][block], sums, block, other_mode, other_seed, other_lanes,
+                   other_exponent, other_overflow);
+    if (exponent != other_exponent || overflow != other_overflow)
+      return 1'b1;
+    for (int i = 0; i < 32; i++)
+      if (lanes[i] != other_lanes[i])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Blocks whose first beat falls three or four edges after a write, with the result that the
+  // other side of the boundary would give.
+  task automatic watch_boundary(int parity, int block, longint first_beat, bit mode, logic [31:0] seed);
+    int s;
+    int side;
+    round_change_t change;
+    logic [31:0] older;
+    bit other_mode;
+    logic [31:0] other_seed;
+    s = block & 3;
+    for (int r = 0; r < 2; r++)
+      for (int i = round_history[s][r].size() - 1; i > 0; i--) begin
+        change = round_history[s][r][i];
+        if (change.edge_number < first_beat - 4)
+          break;
+        side = first_beat - change.edge_number - 3;
+        if (!change.written || side < 0 || side > 1)
+          continue;
+        older = round_history[s][r][i - 1].value;
+        other_mode = mode;
+        other_seed = seed;
+        if (r == 0)
+          other_mode = side ? older[0] : change.value[0];
+        else
+          other_seed = side ? older : change.value;
+        boundary_blocks[r][side]++;
+        if (results_differ(parity, block, mode, seed, other_mode, other_seed)) begin
+          boundary_differs[r][side]++;
+          if (block_last_half[2048 * parity + block] == 0)
+            boundary_half0[r][side]++;
+          if (last_row_edge[s] == first_beat - 1)
+            boundary_after_row[r][side]++;
+        end
+      end
+  endtask
+
+  function automatic longint last_write_edge(int s, int r, longint sample);
+    for (int i = round_history[s][r].size() - 1; i > 0; i--)
+      if (round_history[s][r][i].edge_number <= sample)
+        return round_history[s][r][i].written ? round_history[s][r][i].edge_number : -1;
+    return -1;
+  endfunction
+
+  // A block uses the values of edge F - 4, F being the edge of its first result beat.
+  task automatic round_with_pair(int parity, int block, longint first_beat);
+    int s;
+    logic [31:0] mode_value;
+    logic [31:0] seed;
+    s = block & 3;
+    mode_value = round_value_at(s, 0, first_beat - 4);
+    seed = round_value_at(s, 1, first_beat - 4);
+    if (round_watch)
+      watch_boundary(parity, block, first_beat, mode_value[0], seed);
+    if (mode_value[0]) begin
+      stochastic_blocks++;
+      if (results_differ(parity, block, 1'b1, seed, 1'b0, seed))
+        nearest_differs++;
+      if (last_write_edge(s, 0, first_beat - 4) > last_write_edge(s, 1, first_beat - 4))
+        mixed_blocks++;
+    end
+    model.round_block(parity, block, mode_value[0], seed);
+  endtask
+
   // EGRESS SCOREBOARD
   logic [31:0] last_header [4];
   logic [EGR_WIDTH-1:0] last_data [4];
@@ -657,6 +953,7 @@
         return;
       end
       check_order(link, key, 1'b0);
+      round_with_pair(parity, index, sample);
       latency = sample - block_last_edge[key];
       if (latency > worst_latency)
         worst_latency = latency;
@@ -727,6 +1024,8 @@
       last_header[link] = header;
       last_data[link] = data;
       have_last[link] = 1'b1;
+      if (header[EGR_KIND_LSB +: 2] == KIND_EXP)
+        last_row_edge[link] = sample;
     end else begin
       if (valid !== 1'b0)
         fail($sformatf("egr%0d_valid is %b", link, valid));
@@ -749,6 +1048,7 @@
   real edge_time [$];
 
   always @(negedge core_clk) begin
+    watch_round_registers();
     for (int link = 0; link < link_count; link++)
       drive_link(link);
     for (int link = 0; link < link_count; link++) begin
@@ -1032,6 +1332,8 @@
     end else begin
       elements = 16.0 * (mant_history[end_index] - mant_history[begin_index]) / (end_index - begin_index);
       $display("FIGURE elements_per_cycle %0.2f", elements);
+      if (elements < 64.0)
+        fail($sformatf("%0.2f elements a cycle, fewer than 64", elements));
       $display("FIGURE busy_start_ns %0.1f", edge_time[begin_index]);
       $display("FIGURE busy_end_ns %0.1f", edge_time[end_index]);
     end
@@ -1041,6 +1343,7 @@
     $display("FIGURE idle_start_ns %0.1f", idle_start);
     $display("FIGURE idle_end_ns %0.1f", $realtime);
     check_registers(1'b0);
+    check_round_use();
   endtask
 
   // RUN: LATENCY
@@ -1088,7 +1391,10 @@
     end
     strict_credit = 1'b0;
     $display("FIGURE latency_cycles %0d", worst_latency);
+    if (worst_latency > 13)
+      fail($sformatf("latency of %0d cycles, more than 13", worst_latency));
     check_registers(1'b1);
+    check_round_use();
   endtask
 
   // RUN: C = 1
@@ -1467,11 +1773,12 @@
   // cycle, then core cycles. Which: 0 core, 1 ring, 2 both.
   task automatic access_with_reset(input bit write, input logic [31:0] data, input int ring_delay,
                                    input int core_delay, input int which, output bit got,
-                                   output logic [1:0] status, output logic [31:0] read_data);
+                                   output logic [1:0] status, output logic [31:0] read_data,
+                                   input int target = TARGET_TOP, input int address = REG_CONTRIB);
     longint sent;
     sent = host.idle_edge;
     fork
-      host.access(write, TARGET_TOP, REG_CONTRIB, data, got, status, read_data, 1'b1);
+      host.access(write, target, address, data, got, status, read_data, 1'b1);
       begin
         while (host.idle_edge == sent)
           @(negedge ring_clk);
@@ -1862,6 +2169,10 @@
       model.extra_beats[s] = 0;
       host.write(s, SREG_ROUND_MODE, 32'hFFFF_FFFF);
       host.write(s, SREG_ROUND_SEED, 32'hFFFF_FFFF);
+      host.expect_read(s, SREG_ROUND_MODE, 1, "ROUND_MODE");
+      host.expect_read(s, SREG_ROUND_SEED, 32'hFFFF_FFFF, "ROUND_SEED");
+      host.write(s, SREG_ROUND_MODE, 32'hFFFF_FFFE);
+      host.write(s, SREG_ROUND_SEED, 32'h0);
       host.expect_read(s, SREG_ROUND_MODE, 0, "ROUND_MODE");
       host.expect_read(s, SREG_ROUND_SEED, 0, "ROUND_SEED");
     end
@@ -1938,6 +2249,498 @@
     check_registers(1'b0);
   endtask
 
+  // ROUNDING HELPERS
+  function automatic logic [31:0] draw_seed(int s, int round);
+    logic [31:0] value;
+    value = hash(15, s, round, 0);
+    return value == 0 ? 32'h1 : value;
+  endfunction
+
+  function automatic string round_name(int r);
+    return r ? "ROUND_SEED" : "ROUND_MODE";
+  endfunction
+
+  // The slice must take the write once, after the request's first word and before the
+  // response's first word.
+  task automatic round_write(int s, int r, logic [31:0] value);
+    bit got;
+    logic [1:0] status;
+    logic [31:0] unused;
+    int history_size;
+    round_change_t change;
+    realtime taken;
+    history_size = round_history[s][r].size();
+    host.access(1'b1, s, r ? SREG_ROUND_SEED : SREG_ROUND_MODE, value, got, status, unused);
+    if (!got || status !== STATUS_DONE) begin
+      fail($sformatf("write of %s on slice %0d answered %0d %b", round_name(r), s, got, status));
+      return;
+    end
+    if (round_history[s][r].size() != history_size + 1) begin
+      fail($sformatf("slice %0d took %0d writes of %s for one request", s,
+                     round_history[s][r].size() - history_size, round_name(r)));
+      return;
+    end
+    change = round_history[s][r][history_size];
+    taken = core_edge_time(change.edge_number);
+    if (change.value !== (r ? value : {31'd0, value[0]}))
+      fail($sformatf("slice %0d took %s %h for a write of %h", s, round_name(r), change.value, value));
+    if (taken <= host.edge_time(host.request_edge) || taken >= host.edge_time(host.response_edge))
+      fail($sformatf("slice %0d took %s at %0.2f ns, outside its request at %0.2f and response at %0.2f",
+                     s, round_name(r), taken, host.edge_time(host.request_edge),
+                     host.edge_time(host.response_edge)));
+  endtask
+
+  task automatic set_round_all(bit mode, int round);
+    for (int s = 0; s < slice_count; s++) begin
+      round_write(s, 1, draw_seed(s, round));
+      round_write(s, 0, mode);
+    end
+  endtask
+
+  task automatic check_round_registers(string when);
+    for (int s = 0; s < slice_count; s++) begin
+      host.expect_read(s, SREG_ROUND_MODE, round_now(s, 0), {"ROUND_MODE ", when});
+      host.expect_read(s, SREG_ROUND_SEED, round_now(s, 1), {"ROUND_SEED ", when});
+    end
+  endtask
+
+  task automatic check_round_use();
+    $display("blocks rounded stochastically: %0d, %0d of them unlike nearest even", stochastic_blocks,
+             nearest_differs);
+    if (round_setting == "stochastic" && nearest_differs == 0)
+      fail("no result told stochastic rounding from nearest even");
+    if (round_setting == "nearest" && stochastic_blocks != 0)
+      fail("blocks were rounded stochastically with the mode off");
+    check_round_registers("at the end");
+  endtask
+
+  // Checks the model's result against figures worked out by hand, so that the reference
+  // itself is held to the rule.
+  task automatic expect_result(int parity, int block, int exponent, bit overflow, int lane, int value,
+                               string what);
+    lane_values_t lanes;
+    lanes = model.result_values(parity, block);
+    if (model.result_exponent[parity][block] != exponent || model.result_overflow[parity][block] != overflow)
+      fail($sformatf("%s: block %0d:%0d has exponent %0d overflow %0d, expected %0d %0d", what, parity, block,
+                     model.result_exponent[parity][block], model.result_overflow[parity][block], exponent,
+                     overflow));
+    if (lane >= 0 && lanes[lane] != value)
+      fail($sformatf("%s: block %0d:%0d lane %0d is %0d, expected %0d", what, parity, block, lane,
+                     lanes[lane], value));
+  endtask
+
+  // RUN: ROUNDING OFFSETS
+  // Row R2-3 at C = 8: lanes 0 and 1 sum to 131,069, one drawing the largest offset and the other
+  // none. With these seeds the hash gives, for lanes 0 and 1 (offsets at shift 3):
+  //   slice 0, seed 2F6BE230: block 0 h = E7, 0E (7, 0); block 4 h = 03, EB (0, 7)
+  //   slice 1, seed 2F7560A2: block 1 h = E2, 0A (7, 0); block 5 h = 07, EE (0, 7)
+  //   slice 2, seed 2F7760A3: block 2 h = E2, 0A (7, 0); block 6 h = 07, EE (0, 7)
+  //   slice 3, seed 2F77B7EC: block 3 h = F3, 1C (7, 0); block 7 h = 10, F8 (0, 7)
+  // At shift 2 the same lanes take offsets 3 and 0. Stochastic mode must pick shift 3, where the
+  // lanes give (131,069 + 7) >> 3 = 16,384 and 131,069 >> 3 = 16,383; nearest even keeps shift 2
+  // and 32,767.
+  logic [31:0] offset_seeds [4] = '{32'h2F6B_E230, 32'h2F75_60A2, 32'h2F77_60A3, 32'h2F77_B7EC};
+
+  task automatic run_round_shift();
+    int slot;
+    int lane;
+    bit stochastic;
+    int exponent;
+    for (int s = 0; s < slice_count; s++) begin
+      round_write(s, 1, offset_seeds[s]);
+      round_write(s, 0, 1);
+      if (lane_offset(s, 0, 3) != 7 || lane_offset(s, 1, 3) != 0 || lane_offset(s + 4, 0, 3) != 0
+          || lane_offset(s + 4, 1, 3) != 7 || lane_offset(s, 0, 2) != 3 || lane_offset(s, 1, 2) != 0)
+        fail($sformatf("seed %h does not give slice %0d the offsets of its blocks", offset_seeds[s], s));
+    end
+    set_contrib(8);
+    pattern_kind = PATTERN_OFFSETS;
+
+    // stochastic, then the same sums in nearest even
+    for (int chunk = 0; chunk < 2; chunk++) begin
+      stochastic = (chunk == 0);
+      if (!stochastic)
+        for (int s = 0; s < slice_count; s++)
+          round_write(s, 0, 0);
+      window_base = 2048 * chunk;
+      begin_chunk(chunk);
+      pattern_chunk = chunk;
+      queue_rows(chunk, 0, 0);
+      queue_blocks(chunk, 0, 19);
+      drain(10000);
+      for (int block = 0; block < 20; block++) begin
+        slot = block >> 2;
+        exponent = stochastic || slot == 2 || slot == 3 ? 123 : 122;
+        case (slot)
+          0, 1: begin
+            for (lane = 0; lane < 2; lane++)
+              expect_result(chunk, block, exponent, 1'b0, lane,
+                            !stochastic ? 32767 : (lane == slot ? 16384 : 16383), "R2-3 lanes");
+          end
+          2, 3: begin
+            lane = offset_lane(block, slot == 2 ? 0 : 7);
+            if (lane < 0)
+              fail($sformatf("block %0d has no lane with offset %0d", block, slot == 2 ? 0 : 7));
+            else
+              expect_result(chunk, block, exponent, 1'b0, lane, -32768, "most negative lane at its limit");
+          end
+          default: expect_result(chunk, block, exponent, 1'b0, 2, stochastic ? -16384 : -32768,
+                                 "lower limit of shift 2");
+        endcase
+      end
+    end
+    pattern_chunk = -1;
+    check_registers(1'b1);
+    check_round_registers("after the offsets");
+  endtask
+
+  // RUN: ROUNDING LIMITS
+  // For each shift s from 0 to 6, at the least C that reaches it: blocks with every lane at
+  // 2^(s+15) - 2^s, the same with one lane a step above, lanes at -2^(s+15) with the smallest and
+  // the largest offset, and one lane a step below. New seeds for each shift.
+  task automatic run_round_limits();
+    bit seen [64];
+    bit floor_smallest;
+    bit floor_largest;
+    int offset;
+    int parity;
+    int kind;
+    int exponent;
+    lane_values_t lanes;
+    pattern_kind = PATTERN_LIMITS;
+    for (int shift = 0; shift <= widest_fit_shift; shift++) begin
+      set_contrib(shift == widest_fit_shift ? 64 : (1 << shift) + 1);
+      set_round_all(1'b1, shift + 1);
+      pattern_shift = shift;
+      pattern_chunk = shift;
+      window_base = 2048 * shift;
+      begin_chunk(shift);
+      queue_rows(shift, 0, 3);
+      queue_blocks(shift, 0, 127);
+      drain(40000);
+
+      parity = shift & 1;
+      for (int u = 0; u < 64; u++)
+        seen[u] = 1'b0;
+      floor_smallest = 1'b0;
+      floor_largest = 1'b0;
+      for (int block = 0; block < 128; block++) begin
+        kind = limit_kind(block);
+        exponent = pattern_exponent(block) + shift + (kind & 1);
+        expect_result(parity, block, exponent, 1'b0, -1, 0, $sformatf("limits of shift %0d", shift));
+        lanes = model.result_values(parity, block);
+        for (int lane = 0; lane < 32; lane++) begin
+          offset = lane_offset(block, lane, shift);
+          if (kind == 0) begin
+            seen[offset] = 1'b1;
+            if (lanes[lane] != 32767)
+              fail($sformatf("block %0d lane %0d at the limit of shift %0d gives %0d", block, lane, shift,
+                             lanes[lane]));
+          end
+          if (kind == 2 && floor_lane(block, lane)) begin
+            floor_smallest |= (offset == 0);
+            floor_largest |= (offset == (1 << shift) - 1);
+            if (lanes[lane] != -32768)
+              fail($sformatf("block %0d lane %0d at the negative limit of shift %0d gives %0d", block, lane,
+                             shift, lanes[lane]));
+          end
+        end
+      end
+      for (int u = 0; u < (1 << shift); u++)
+        if (!seen[u])
+          fail($sformatf("no lane at the limit of shift %0d drew offset %0d", shift, u));
+      if (!floor_smallest || !floor_largest)
+        fail($sformatf("the negative limit of shift %0d lacks the smallest or the largest offset", shift));
+      $display("limits of shift %0d checked at C = %0d", shift, contrib);
+    end
+    pattern_chunk = -1;
+    check_registers(1'b1);
+    check_round_registers("after the limits");
+  endtask
+
+  // RUN: ROUNDING WITH EXPONENT SATURATION
+  // C = 64, exponents 247 to 255 with shifts 0 to 6, then blocks whose lane 0 lies just above the
+  // stochastic limit of shift t and inside the nearest-even one, at exponent 255 - t. Those
+  // overflow in stochastic mode only. The same sums go through both modes.
+  task automatic run_round_saturation();
+    int shift;
+    int exponent;
+    int overflowed;
+    bit stochastic;
+    set_contrib(64);
+    pattern_kind = PATTERN_SATURATION;
+    for (int chunk = 0; chunk < 2; chunk++) begin
+      stochastic = (chunk == 0);
+      set_round_all(stochastic, chunk + 1);
+      window_base = 2048 * chunk;
+      begin_chunk(chunk);
+      pattern_chunk = chunk;
+      queue_rows(chunk, 0, 2);
+      queue_blocks(chunk, 0, 70);
+      drain(40000);
+      overflowed = 0;
+      for (int block = 0; block < 71; block++) begin
+        shift = saturation_shift(block);
+        exponent = pattern_exponent(block);
+        if (block < 63)
+          expect_result(chunk, block, exponent + shift > 255 ? 255 : exponent + shift, exponent + shift > 255,
+                        -1, 0, "saturation");
+        else
+          expect_result(chunk, block, 255, stochastic, 0, 32767, "overflow in stochastic mode only");
+        overflowed += model.result_overflow[chunk][block];
+      end
+      $display("%s: %0d of 71 blocks overflowed", stochastic ? "stochastic" : "nearest even", overflowed);
+    end
+    pattern_chunk = -1;
+    check_registers(1'b1);
+    check_round_registers("after saturation");
+  endtask
+
+  // RUN: ROUNDING WRITES IN FLIGHT
+  // Mode and seed are written in turn on every slice while traffic flows, until blocks whose
+  // first beat falls at W + 3 and at W + 4 have told the old value from the new for both
+  // registers, with half 1 and with half 0 last. Chunks go in pairs at C = 2 and at C = 8, and
+  // the rows of the second chunk of a pair enter amid the first one's blocks. C = 1 is left out:
+  // its sums need no shift, so no result can tell the values apart.
+  function automatic bit boundaries_covered();
+    for (int r = 0; r < 2; r++)
+      for (int side = 0; side < 2; side++)
+        if (boundary_half0[r][side] == 0 || boundary_differs[r][side] == boundary_half0[r][side])
+          return 1'b0;
+    return 1'b1;
+  endfunction
+
+  task automatic run_round_writes();
+    int writes;
+    int chunk;
+    int last_row;
+    int s;
+    logic [31:0] mode_value;
+    round_watch = 1'b1;
+    exp_high = 200;
+    writes = 0;
+    chunk = 0;
+    while (chunk < 4 || !boundaries_covered() && chunk < 24) begin
+      last_row = (chunk / 2) % 2 ? 15 : 63;
+      if (chunk % 2 == 0) begin
+        set_contrib((chunk / 2) % 2 ? 8 : 2);
+        amp_low = (chunk / 2) % 2 ? 12 : 15;
+        begin_chunk(chunk);
+        queue_rows(chunk, 0, last_row);
+      end
+      window_base = 2048 * chunk;
+      queue_blocks_random(chunk, 0, 16 * last_row + 15);
+      if (chunk % 2 == 0) begin
+        begin_chunk(chunk + 1);
+        queue_rows(chunk + 1, 0, last_row);
+      end
+      queue_blocks_random(chunk, 16 * last_row + 16, 32 * last_row + 31);
+      while (!queues_empty()) begin
+        s = (writes / 2) % slice_count;
+        if (writes % 2 == 0) begin
+          mode_value = round_now(s, 0);
+          round_write(s, 0, !mode_value[0]);
+        end else begin
+          round_write(s, 1, draw_seed(s, 100 + writes));
+        end
+        writes++;
+      end
+      drain(20000);
+      chunk++;
+    end
+    round_watch = 1'b0;
+    for (int r = 0; r < 2; r++)
+      for (int side = 0; side < 2; side++)
+        $display("%s, %0d writes: %0d first beats at W + %0d, %0d telling old from new (%0d %s, %0d %s)",
+                 round_name(r), writes / 2, boundary_blocks[r][side], side + 3, boundary_differs[r][side],
+                 boundary_half0[r][side], "half 0 last", boundary_after_row[r][side], "after a row");
+    $display("%0d chunks, %0d blocks with the new mode and the old seed", chunk, mixed_blocks);
+    if (!boundaries_covered())
+      fail("the boundary of a write was not reached with results that tell old from new");
+    if (mixed_blocks == 0)
+      fail("no block fell between a write of ROUND_MODE and one of ROUND_SEED");
+    check_registers(1'b0);
+    check_round_registers("after the writes");
+  endtask
+
+  // RUN: ROUNDING REGISTERS ACROSS RESETS
+  longint core_rise_ring_edge = 0;
+
+  always @(posedge core_rst_n)
+    core_rise_ring_edge = host.ring_edge;
+
+  // The first read after a reset: status 00 with the value that the slice holds, or 01 while the
+  // core is still in reset.
+  task automatic first_read(int s, int r, longint start_edge, bit core_reset, string when);
+    bit got;
+    logic [1:0] status;
+    logic [31:0] data;
+    host.access(1'b0, s, r ? SREG_ROUND_SEED : SREG_ROUND_MODE, '0, got, status, data, 1'b0, start_edge);
+    $display("first read of %s %s, at ring edge %0d: status %b, data %h", round_name(r), when,
+             host.request_edge, status, data);
+    if (core_reset && round_now(s, r) !== '0)
+      fail($sformatf("slice %0d kept %s through a core reset", s, round_name(r)));
+    if (!got)
+      return;
+    if (status === STATUS_DONE && data !== round_now(s, r) || status === STATUS_NOT_READY && !core_reset
+        || status !== STATUS_DONE && status !== STATUS_NOT_READY)
+      fail($sformatf("first read of %s %s answered %b %h, the slice holds %h", round_name(r), when, status, data,
+                     round_now(s, r)));
+  endtask
+
+  // Traffic that needs shifts, to show which rounding the slices use.
+  task automatic shifted_traffic(int chunk, int last_row);
+    set_contrib(2);
+    amp_low = 15;
+    queue_traffic(chunk, 0, last_row);
+    drain(10000);
+  endtask
+
+  // A reset in every ring cycle of a write of ROUND_SEED. Which: 0 core, 1 ring, 2 both.
+  task automatic seed_write_sweep(int which);
+    logic [31:0] old_seed;
+    logic [31:0] new_seed;
+    bit got;
+    logic [1:0] status;
+    logic [31:0] data;
+    int kept;
+    int taken;
+    int cleared;
+    old_seed = 32'h1357_9BDF;
+    new_seed = 32'hECA8_6420;
+    kept = 0;
+    taken = 0;
+    cleared = 0;
+    round_write(1, 1, old_seed);
+    for (int delay = 0; delay <= host.response_delay + 2; delay++) begin
+      round_write(1, 1, old_seed);
+      access_with_reset(1'b1, new_seed, delay, (delay * 3) % 10, which, got, status, data, 1, SREG_ROUND_SEED);
+      settle_after_core_reset();
+      host.idle_cycles(6);
+      host.read(1, SREG_ROUND_SEED, data);
+      if (data !== round_now(1, 1))
+        fail($sformatf("ROUND_SEED reads %h, the slice took %h", data, round_now(1, 1)));
+      if (which != 1 && data !== '0 || which == 1 && data !== old_seed && data !== new_seed
+          || which == 1 && got && status === STATUS_DONE && data !== new_seed)
+        fail($sformatf("ROUND_SEED is %h after a write cut by reset %0d at %0d", data, which, delay));
+      kept += (data === old_seed);
+      taken += (data === new_seed);
+      cleared += (data === '0);
+    end
+    $display("seed writes cut by reset %0d: %0d kept the old seed, %0d took the new one, %0d cleared", which, kept,
+             taken, cleared);
+  endtask
+
+  task automatic run_round_resets();
+    bit got;
+    logic [1:0] status;
+    logic [31:0] data;
+    int answered [4];
+    int blocks_before;
+    int beats_before;
+    longint fall_ring_edge;
+    longint write_edge;
+    int s;
+
+    // core reset with the mode set and blocks in flight
+    set_contrib(8);
+    amp_low = 12;
+    set_round_all(1'b1, 1);
+    queue_traffic(0, 0, 7);
+    while (mant_beats_sent < 400)
+      @(posedge core_clk);
+    between_edges();
+    core_reset_pulse(80.0);
+    queue_first_beats();
+    first_read(1, 0, 0, 1'b1, "after a core reset");
+    check_first_beats();
+    settle_after_core_reset();
+    check_reset_values();
+    blocks_before = stochastic_blocks;
+    shifted_traffic(1, 1);
+    if (stochastic_blocks != blocks_before)
+      fail("blocks after a core reset were rounded stochastically");
+
+    // ring reset: the values stay, and blocks across it keep stochastic rounding
+    set_contrib(8);
+    amp_low = 12;
+    set_round_all(1'b1, 2);
+    beats_before = mant_beats_sent;
+    blocks_before = stochastic_blocks;
+    queue_traffic(2, 0, 7);
+    while (mant_beats_sent < beats_before + 400)
+      @(posedge core_clk);
+    host.idle_cycles(3);
+    #0.3;
+    ring_reset_pulse(80.0);
+    first_read(2, 0, host.ring_rise_edge + 4, 1'b0, "after a ring reset");
+    host.expect_read(2, SREG_ROUND_SEED, round_now(2, 1), "ROUND_SEED after a ring reset");
+    drain(20000);
+    if (stochastic_blocks == blocks_before)
+      fail("no block crossed the ring reset in stochastic mode");
+    check_round_registers("after a ring reset");
+
+    // both resets
+    set_round_all(1'b1, 3);
+    beats_before = mant_beats_sent;
+    queue_traffic(3, 0, 3);
+    while (mant_beats_sent < beats_before + 200)
+      @(posedge core_clk);
+    between_edges();
+    fork
+      begin
+        core_reset_pulse(80.0);
+        queue_first_beats();
+      end
+      ring_reset_pulse(80.0);
+    join
+    first_read(3, 1, host.ring_rise_edge + 4, 1'b1, "after both resets");
+    check_first_beats();
+    settle_after_core_reset();
+    check_reset_values();
+
+    // resets cut a write of ROUND_SEED
+    seed_write_sweep(1);
+    seed_write_sweep(2);
+
+    // the first request after a core reset writes ROUND_MODE, from inside the reset to the tenth
+    // ring cycle after the release
+    for (int i = 0; i < 4; i++)
+      answered[i] = 0;
+    for (int offset = -5; offset <= 10; offset++) begin
+      s = (offset + 5) % slice_count;
+      between_edges();
+      fork
+        core_reset_pulse(80.0);
+        begin
+          wait (core_rst_n === 1'b0);
+          fall_ring_edge = host.ring_edge;
+          host.access(1'b1, s, SREG_ROUND_MODE, 32'h1, got, status, data, 1'b0, fall_ring_edge + 8 + offset);
+          write_edge = host.request_edge;
+        end
+      join
+      settle_after_core_reset();
+      host.read(s, SREG_ROUND_MODE, data);
+      $display("first write of ROUND_MODE at ring edge %0d from the release: status %b, reads %h",
+               write_edge - core_rise_ring_edge, status, data);
+      if (got)
+        answered[status]++;
+      if (data !== round_now(s, 0) || status === STATUS_DONE && data !== 32'h1
+          || status === STATUS_NOT_READY && data !== 32'h0)
+        fail($sformatf("ROUND_MODE reads %h after a first write answered %b, the slice holds %h", data, status,
+                       round_now(s, 0)));
+      blocks_before = stochastic_blocks;
+      shifted_traffic(0, 0);
+      if ((stochastic_blocks != blocks_before) != (data === 32'h1))
+        fail("blocks after the first write did not follow its status");
+    end
+    $display("first writes after a core reset: %0d answered 00, %0d answered 01", answered[0], answered[1]);
+    if (answered[0] == 0 || answered[1] == 0)
+      fail("the first writes after a core reset were not answered both 00 and 01");
+    check_registers(1'b0);
+    check_round_registers("after the resets");
+  endtask
+
   // MAIN
   initial begin
     for (int link = 0; link < 4; link++) begin
@@ -1967,6 +2770,11 @@
       "ring_reset": watchdog_ns = 300000;
       "resets_min": watchdog_ns = 300000;
       "errors":     watchdog_ns = 80000;
+      "round_shift": watchdog_ns = 60000;
+      "round_limits": watchdog_ns = 200000;
+      "round_saturation": watchdog_ns = 80000;
+      "round_writes": watchdog_ns = 400000;
+      "round_resets": watchdog_ns = 400000;
       default: begin
         fail($sformatf("unknown test '%s'", test_name));
         finish_run();
@@ -1981,6 +2789,10 @@
     #0.01;
     settle_after_core_reset();
     host.idle_cycles(4);
+    if (round_setting == "stochastic")
+      set_round_all(1'b1, 0);
+    else if (round_setting != "nearest")
+      fail($sformatf("unknown rounding '%s'", round_setting));
     case (test_name)
       "workload":   run_workload();
       "latency":    run_latency();
@@ -1993,6 +2805,11 @@
       "ring_reset": run_ring_reset();
       "resets_min": run_resets_min();
       "errors":     run_errors();
+      "round_shift": run_round_shift();
+      "round_limits": run_round_limits();
+      "round_saturation": run_round_saturation();
+      "round_writes": run_round_writes();
+      "round_resets": run_round_resets();
       default: ;
     endcase
     drain(10000);
diff -ruN a/tb/rde_ring_host.sv b/tb/rde_ring_host.sv
--- a/tb/rde_ring_host.sv	2026-12-23 14:18:14.719586888 +0000
+++ b/tb/rde_ring_host.sv	2026-12-23 14:28:34.412279489 +0000
@@ -15,6 +15,9 @@
   longint ring_edge = 0;               // rising edges so far
   longint idle_edge = 0;               // edge that sampled the idle cycle after the last run
   longint response_delay = 0;          // cycles from that idle cycle to the last response
+  longint request_edge = 0;            // edge that sampled the first word of the last request
+  longint response_edge = 0;           // edge that sampled the first word of its response
+  realtime last_edge_time = 0.0;
   int unsigned noise = 32'h1234_5678;
 
   logic [47:0] frames [$];             // {word2, word1, word0}
@@ -30,8 +33,15 @@
     in_data = '0;
   end
 
-  always @(posedge ring_clk)
+  always @(posedge ring_clk) begin
     ring_edge++;
+    last_edge_time = $realtime;
+  end
+
+  // The bench's ring clock has a period of 10 ns.
+  function automatic realtime edge_time(longint number);
+    return last_edge_time + 10.0 * (number - ring_edge);
+  endfunction
 
   // OUTPUT MONITOR
   logic [15:0] run_words [$];
@@ -94,6 +104,8 @@
         @(negedge ring_clk);
       in_valid = 1'b1;
       in_data = words[i];
+      if (i == 0)
+        request_edge = ring_edge + 1;
     end
     @(negedge ring_clk);
     idle_word();
@@ -186,6 +198,7 @@
                          job_address));
       end else begin
         response_delay = first_edge - idle_edge;
+        response_edge = first_edge;
         if (response_delay > 40)
           fail($sformatf("response %0d cycles after the request", response_delay));
         job_status = frame[13:12];
