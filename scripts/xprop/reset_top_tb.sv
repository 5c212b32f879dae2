// Starts the top from unknown state, resets it and watches its control outputs.
`timescale 1ns/1ps
module reset_top_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_LOW_NS = 200.0;
  // Eight cycles of the receiving clock, the reset length that the specification derives.
  localparam real ACTED_NS = 80.0;
  localparam int QUIET_CYCLES = 3000;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire [3:0] crd;
  wire [3:0] egr_valid;
  wire ring_out_valid;
  wire [15:0] ring_out_data;

  nolina_rde dut (
    .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
    .ing0_valid(1'b0), .ing0_header('0), .ing0_data('0),
    .ing1_valid(1'b0), .ing1_header('0), .ing1_data('0),
    .ing2_valid(1'b0), .ing2_header('0), .ing2_data('0),
    .ing3_valid(1'b0), .ing3_header('0), .ing3_data('0),
    .crd(crd),
    .egr0_valid(egr_valid[0]), .egr0_header(), .egr0_data(),
    .egr1_valid(egr_valid[1]), .egr1_header(), .egr1_data(),
    .egr2_valid(egr_valid[2]), .egr2_header(), .egr2_data(),
    .egr3_valid(egr_valid[3]), .egr3_header(), .egr3_data(),
    .ring_in_valid(1'b0), .ring_in_data('0),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(1'b0), .scan_in('0), .scan_out()
  );

  // CLOCKS
  // The ring clock starts at an odd phase, as the two clocks are asynchronous.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #3.7;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // CONTROL OUTPUTS
  // ring_out_data is zero while ring_out_valid is low, so it is watched as well. The slices'
  // handshake outputs are watched through the hierarchy.
  function automatic string unknown_controls();
    string found = "";
    if ($isunknown(crd)) found = {found, " crd"};
    if ($isunknown(egr_valid)) found = {found, " egr_valid"};
    if ($isunknown(ring_out_valid)) found = {found, " ring_out_valid"};
    if ($isunknown(ring_out_data)) found = {found, " ring_out_data"};
    if ($isunknown(dut.u_slice0.busy) || $isunknown(dut.u_slice1.busy)
        || $isunknown(dut.u_slice2.busy) || $isunknown(dut.u_slice3.busy)) found = {found, " busy"};
    if ($isunknown(dut.u_slice0.rel_valid) || $isunknown(dut.u_slice1.rel_valid)
        || $isunknown(dut.u_slice2.rel_valid) || $isunknown(dut.u_slice3.rel_valid)) found = {found, " rel_valid"};
    if ($isunknown(dut.u_slice0.row_done) || $isunknown(dut.u_slice1.row_done)
        || $isunknown(dut.u_slice2.row_done) || $isunknown(dut.u_slice3.row_done)) found = {found, " row_done"};
    if ($isunknown(dut.u_slice0.egr_valid) || $isunknown(dut.u_slice1.egr_valid)
        || $isunknown(dut.u_slice2.egr_valid) || $isunknown(dut.u_slice3.egr_valid)) found = {found, " slice egr_valid"};
    return found;
  endfunction

  // RUN
  initial begin
    automatic int checked = 0;
    automatic int failed = 0;
    automatic real last_known_ns = -1.0;
    string found;

    // Both resets fall together at the start and rise apart, between clock edges.
    fork
      begin
        #(RESET_LOW_NS + 0.3);
        core_rst_n = 1'b1;
      end
      begin
        #(RESET_LOW_NS + 6.1);
        ring_rst_n = 1'b1;
      end
    join_none

    #(ACTED_NS);
    @(negedge core_clk);
    $display("XPROP watching from %0.1f ns, %0.0f ns after both resets fell; resets rise at %0.1f and %0.1f ns",
      $realtime, ACTED_NS, RESET_LOW_NS + 0.3, RESET_LOW_NS + 6.1);
    while ($realtime < RESET_LOW_NS + QUIET_CYCLES * CORE_PERIOD) begin
      found = unknown_controls();
      checked++;
      if (found != "") begin
        if (failed < 10) $display("XPROP unknown at %0.1f ns:%s", $realtime, found);
        failed++;
      end else begin
        last_known_ns = $realtime;
      end
      @(negedge core_clk);
    end
    $display("XPROP RESULT %0d of %0d samples unknown, from %0.0f ns after the resets fell to %0d core cycles after the release",
      failed, checked, ACTED_NS, QUIET_CYCLES - int'(RESET_LOW_NS / CORE_PERIOD));
    $finish;
  end

endmodule
