// Starts the slice from unknown state, resets it and watches its control outputs.
`timescale 1ns/1ps
module reset_slice_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam int RESET_CYCLES = 16;
  // The slice reset is synchronous behind the top's forced-open gates: one edge reaches every
  // register, and a second lets the outputs settle.
  localparam int ACTED_CYCLES = 2;
  localparam int QUIET_CYCLES = 2000;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  wire busy;
  wire rel_valid;
  wire row_done;
  wire egr_valid;

  rde_slice dut (
    .core_clk(core_clk), .rst_n(rst_n),
    .xb_valid(1'b0), .xb_data('0), .xb_tag('0),
    .rel_valid(rel_valid), .rel_slot(), .row_done(row_done), .busy(busy),
    .cfg_write(1'b0), .cfg_read(1'b0), .cfg_addr('0), .cfg_wdata('0), .cfg_rdata(),
    .scan_en(1'b0), .scan_in('0), .scan_out(),
    .egr_valid(egr_valid), .egr_header(), .egr_data()
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // RUN
  initial begin
    automatic int checked = 0;
    automatic int failed = 0;
    string found;
    repeat (ACTED_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    $display("XPROP watching from %0.1f ns, %0d edges after rst_n fell; rst_n rises after %0d edges",
      $realtime, ACTED_CYCLES, RESET_CYCLES);
    for (int cycle = ACTED_CYCLES; cycle < RESET_CYCLES + QUIET_CYCLES; cycle++) begin
      if (cycle == RESET_CYCLES) rst_n = 1'b1;
      found = "";
      if ($isunknown(busy)) found = {found, " busy"};
      if ($isunknown(rel_valid)) found = {found, " rel_valid"};
      if ($isunknown(row_done)) found = {found, " row_done"};
      if ($isunknown(egr_valid)) found = {found, " egr_valid"};
      checked++;
      if (found != "") begin
        if (failed < 10) $display("XPROP unknown at %0.1f ns:%s", $realtime, found);
        failed++;
      end
      @(negedge core_clk);
    end
    $display("XPROP RESULT %0d of %0d samples unknown, from %0d edges after rst_n fell to %0d cycles after the release",
      failed, checked, ACTED_CYCLES, QUIET_CYCLES);
    $finish;
  end

endmodule
