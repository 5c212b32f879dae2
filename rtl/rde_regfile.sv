// One accumulator register file, both ports on the slice clock.
module rde_regfile (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write),
    .ren_in    (read),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
