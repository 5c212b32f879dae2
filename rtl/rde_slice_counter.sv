// Saturating 32-bit event counter, cleared by a register write.
module rde_slice_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        count,
  output logic [31:0] value
);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      value <= 32'd0;
    end else if (count && value != 32'hffff_ffff) begin
      value <= value + 32'd1;
    end
  end

endmodule
