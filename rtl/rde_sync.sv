// Three-flop synchronizer for level signals, one chain for each bit.
module rde_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage [3];  // stage 0 samples the other domain

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage[0] <= '0;
      sync_stage[1] <= '0;
      sync_stage[2] <= '0;
    end else begin
      sync_stage[0] <= d;
      sync_stage[1] <= sync_stage[0];
      sync_stage[2] <= sync_stage[1];
    end
  end

  assign q = sync_stage[2];

endmodule
