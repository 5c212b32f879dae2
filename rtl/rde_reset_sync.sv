// Reset synchronizer with assertion and release both delayed by three flops.
module rde_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_en,
  output logic rst_n_sync
);

  logic [2:0] sync_stage;  // stage 0 samples the pin

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[1:0], rst_n_async};
  end

  // Hold the reset inactive while shifting, so scan flops keep their data.
  assign rst_n_sync = sync_stage[2] | scan_en;

endmodule
