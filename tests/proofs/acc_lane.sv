// Macro contents of one row and lane for one pipeline copy, checked against the reference sum.
module acc_lane
  import rde_pkg::ROW_WIDTH, rde_pkg::ACC_WIDTH;
#(
  parameter int LANE = 0,
  parameter bit CHECK = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [6:0]           row,
  input  logic                 ram_read,
  input  logic [6:0]           ram_read_row,
  output logic [ROW_WIDTH-1:0] ram_read_data,
  input  logic                 ram_write,
  input  logic [6:0]           ram_write_row,
  input  logic [ROW_WIDTH-1:0] ram_write_data,
  input  logic [ROW_WIDTH-1:0] other_data,     // read data of the other rows and lanes
  input  logic                 land_valid,
  input  logic [6:0]           land_row,
  input  logic [ROW_WIDTH-1:0] land_data,
  input  logic signed [31:0]   written,
  input  logic                 written_valid,
  input  logic signed [31:0]   landing,
  output logic [ACC_WIDTH-1:0] land_lane
);

  // MACRO
  // Contents are free at power-up, with the read and write timing of the
  // register file model.
  localparam int LSB = ACC_WIDTH * LANE;

  logic [ACC_WIDTH-1:0] contents;
  logic [ACC_WIDTH-1:0] read_lane;

  always_ff @(posedge clk) begin
    if (ram_read) begin
      read_lane <= (ram_read_row == row) ? contents : other_data[LSB +: ACC_WIDTH];
    end
    if (ram_write && ram_write_row == row) begin
      contents <= ram_write_data[LSB +: ACC_WIDTH];
    end
  end

  always_comb begin
    ram_read_data = other_data;
    ram_read_data[LSB +: ACC_WIDTH] = read_lane;
  end

  assign land_lane = land_data[LSB +: ACC_WIDTH];

  // CHECKS
  // Power-up state is free until the first reset edge. A copy that must
  // differ at a port keeps only the port checks of its miter.
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  if (CHECK) begin : g_check
    always_comb begin
      if (started && written_valid) begin
        assert (contents == written[ACC_WIDTH-1:0]);
      end
      if (started && land_valid && land_row == row) begin
        assert (land_lane == landing[ACC_WIDTH-1:0]);
      end
    end
  end

endmodule
