// Accumulator register file cut for control proofs: reads return free data.
module rde_regfile (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data
);

  logic [63:0] free;   // left undriven, so the prover picks it

  always_ff @(posedge clk) begin
    if (read) begin
      read_data <= free;
    end
  end

endmodule
