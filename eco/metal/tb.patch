--- a/tb/nolina_rde_tb.sv
+++ b/tb/nolina_rde_tb.sv
@@ -1297,7 +1297,8 @@
     // fit window edges of shifts 1 to 6, each at the least C whose sums reach them
     exp_high = 200;
     for (int shift = 1; shift <= widest_fit_shift; shift++) begin
-      set_contrib((1 << shift) + 1);
+      // C = 65 is refused, so shift 6 takes C = 64, the largest that is accepted
+      set_contrib(shift == widest_fit_shift ? 64 : (1 << shift) + 1);
       window_base = 2048 * (2 + shift);
       begin_chunk(2 + shift);
       fit_chunk = 2 + shift;
@@ -1413,6 +1414,182 @@
       fail($sformatf("STATUS %h, expected links %b holding beats", status, links_holding));
   endtask
 
+  // RUN: CONTRIB REFUSED
+  // A write of CONTRIB whose bits [6:0] are 0 or above 64 is refused, to the top as to one slice:
+  // status 11, zero data, and no CONTRIB changes anywhere. Directed words to every target, each
+  // followed by a read of every CONTRIB; such writes in a core reset, answered 01; then on the top
+  // and on one slice a refused write between two accepted ones while beats flow. C is left at the
+  // traffic's value.
+  logic [31:0] contrib_words [8] = '{32'h0000_0000, 32'h0000_0001, 32'h0000_0040, 32'h0000_0041,
+                                     32'h0000_007F, 32'h0000_0081, 32'h0000_0080, 32'h8000_0040};
+  int contrib_answers [4];           // writes answered with each status
+
+  // The model gives the status; the bench follows the value of each slice.
+  task automatic contrib_write_checked(int target, logic [31:0] data, bit discriminating = 1'b1);
+    bit got;
+    bit lands;
+    logic [1:0] status;
+    logic [1:0] expected;
+    logic [31:0] read_data;
+    // a write that would change no value if it landed shows nothing
+    lands = target == TARGET_TOP && contrib != data[6:0];
+    for (int s = 0; s < slice_count; s++)
+      if ((target == TARGET_TOP || target == s) && slice_contrib[s] != data[6:0])
+        lands = 1'b1;
+    if (discriminating && target <= TARGET_TOP && !lands)
+      fail($sformatf("CONTRIB write %h to target %0d would change nothing", data, target));
+    host.access(1'b1, target, REG_CONTRIB, data, got, status, read_data);
+    model.contrib_write(target, data, expected);
+    if (got && status !== expected)
+      fail($sformatf("CONTRIB write %h to target %0d answered status %b, expected %b", data, target,
+                     status, expected));
+    if (got && read_data !== 32'h0)
+      fail($sformatf("CONTRIB write %h to target %0d answered data %h", data, target, read_data));
+    contrib_answers[expected]++;
+    if (expected == STATUS_DONE && target == TARGET_TOP) begin
+      contrib = model.contrib;
+      slice_contrib = '{contrib, contrib, contrib, contrib};
+    end else if (expected == STATUS_DONE) begin
+      slice_contrib[target] = data[6:0];
+    end
+  endtask
+
+  task automatic check_contrib_values(string when);
+    host.expect_read(TARGET_TOP, REG_CONTRIB, contrib, {"CONTRIB (", when, ")"});
+    for (int s = 0; s < slice_count; s++)
+      host.expect_read(s, SREG_CONTRIB, slice_contrib[s], {"CONTRIB (", when, ")"});
+  endtask
+
+  // A write while beats flow, with the reads after it.
+  task automatic contrib_write_in_traffic(int target, logic [31:0] data);
+    int sent;
+    sent = mant_beats_sent;
+    contrib_write_checked(target, data, 1'b0);
+    check_contrib_values($sformatf("after %h to target %0d in traffic", data, target));
+    if (mant_beats_sent == sent || queues_empty())
+      fail($sformatf("beats did not flow all through the write of %h to target %0d", data, target));
+  endtask
+
+  task automatic run_contrib_refused();
+    int traffic_contrib;
+    int slice;
+    int sent_before;
+    bit got;
+    logic [1:0] status;
+    logic [31:0] data;
+    traffic_contrib = 3 + seed % 4;
+    slice = seed % 4;
+    contrib_answers = '{0, 0, 0, 0};
+
+    // values that differ between the top and every slice, so that a write that lands shows
+    contrib_write_checked(TARGET_TOP, 32'd23);
+    for (int s = 0; s < slice_count; s++)
+      contrib_write_checked(s, 32'd30 + s);
+    check_contrib_values("at the start");
+    for (int target = 0; target < 8; target++)
+      foreach (contrib_words[i])
+        if (target <= TARGET_TOP || i < 2) begin
+          contrib_write_checked(target, contrib_words[i]);
+          check_contrib_values($sformatf("after %h to target %0d", contrib_words[i], target));
+        end
+    // 25 accepted, 20 refused and 6 to no register, as the model counts them
+    if (contrib_answers[STATUS_DONE] != 25 || contrib_answers[STATUS_CONTRIB_REFUSED] != 20
+        || contrib_answers[STATUS_NO_REGISTER] != 6)
+      fail($sformatf("directed writes: %0d accepted, %0d refused, %0d to no register",
+                     contrib_answers[STATUS_DONE], contrib_answers[STATUS_CONTRIB_REFUSED],
+                     contrib_answers[STATUS_NO_REGISTER]));
+
+    // in a core reset, writes that would be refused are answered 01 as any other
+    between_edges();
+    core_rst_n = 1'b0;
+    host.idle_cycles(6);
+    for (int target = 2; target <= TARGET_TOP; target += 2) begin
+      data = target == TARGET_TOP ? 32'h0 : 32'h41;
+      host.access(1'b1, target, REG_CONTRIB, data, got, status, data);
+      if (status !== STATUS_NOT_READY)
+        fail($sformatf("CONTRIB write to target %0d in a core reset answered %b", target, status));
+    end
+    between_edges();
+    core_rst_n = 1'b1;
+    #0.01;
+    settle_after_core_reset();
+    check_contrib_values("after the core reset");
+
+    // in traffic, with C unchanged by the accepted writes
+    set_contrib(traffic_contrib);
+    begin_chunk(0);
+    queue_rows(0, 0, 31);
+    queue_blocks(0, 0, 1023, 6);
+    while (mant_beats_sent < 100)
+      @(posedge core_clk);
+    sent_before = mant_beats_sent;
+    contrib_write_in_traffic(TARGET_TOP, 32'h0000_0080 | traffic_contrib);
+    contrib_write_in_traffic(TARGET_TOP, 32'h0000_0100);
+    contrib_write_in_traffic(TARGET_TOP, 32'hFFFF_FF80 | traffic_contrib);
+    contrib_write_in_traffic(slice, traffic_contrib);
+    contrib_write_in_traffic(slice, 32'h0000_0041);
+    contrib_write_in_traffic(slice, 32'h8000_0000 | traffic_contrib);
+    $display("CONTRIB writes in traffic at C = %0d, top and slice %0d: beats %0d to %0d of %0d",
+             traffic_contrib, slice, sent_before, mant_beats_sent, 2 * 1024 * traffic_contrib);
+    drain(20000);
+    check_registers(1'b0);
+  endtask
+
+  // METAL ECO TESTS
+  // The tests of the metal ECO are taken out of the +test= list here, since the base and the final
+  // revision's benches pick their tests in code that differs between them, which this patch
+  // leaves alone so that it applies to both. They run first, with the start that every test
+  // gets. The rest of the list, if any, follows after a core reset, as the final revision's bench
+  // runs a list; the watchdog then allows each of those tests the largest time that any test has.
+  task automatic run_metal_tests();
+    string list;
+    string rest;
+    string name;
+    int first;
+    int others;
+    bit selected;
+    if (!$value$plusargs("test=%s", list))
+      return;
+    rest = "";
+    others = 0;
+    selected = 1'b0;
+    first = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        name = list.substr(first, i - 1);
+        first = i + 1;
+        if (name == "contrib_refused") begin
+          selected = 1'b1;
+        end else begin
+          rest = others == 0 ? name : {rest, ",", name};
+          others++;
+        end
+      end
+    if (!selected)
+      return;
+    watchdog_ns = 150000.0 + 400000.0 * others;
+    forget_engine_state();
+    #0.02;
+    #(100.0 + ring_offset);
+    between_edges();
+    core_rst_n = 1'b1;
+    #3.0;
+    clear_of_edges();
+    ring_rst_n = 1'b1;
+    #0.01;
+    settle_after_core_reset();
+    host.idle_cycles(4);
+    run_contrib_refused();
+    drain(10000);
+    if (others == 0) begin
+      finish_run();
+    end else begin
+      test_name = rest;
+      between_edges();
+      core_rst_n = 1'b0;
+    end
+  endtask
+
   // RESET CHECKS
   // Right after a core reset, one contributor sends a row on every link with the first credit.
   task automatic queue_first_beats();
@@ -1951,6 +2128,7 @@
       have_last[link] = 1'b0;
       item_left[link] = 0;
     end
+    run_metal_tests();
     for (int b = 0; b < 2048; b++)
       directed_vector[b] = -1;
     forget_engine_state();
