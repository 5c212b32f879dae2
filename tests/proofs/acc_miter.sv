// Accumulate pipeline and its macros for one row, original against mutant.
module acc_miter
  import rde_pkg::ROW_WIDTH, rde_pkg::ACC_WIDTH;
#(
  parameter bit COMPARE_PINS = 1'b0,
  parameter bit CHECK_MUTANT = 1'b1,
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 beat_offer,
  input  logic                 beat_read,
  input  logic                 beat_valid,
  input  logic                 beat_first,
  input  logic [6:0]           beat_row,
  input  logic [255:0]         beat_data,
  input  logic                 norm_request,
  input  logic [6:0]           norm_row,
  input  logic [ROW_WIDTH-1:0] other_data [2],  // read data of the other rows
  input  logic [6:0]           row              // the row under test, held
);

  logic       started = 1'b0;
  logic [6:0] first_row;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    first_row <= row;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (started) assume (row == first_row);
  end

  // ENVIRONMENT
  logic               live;
  logic [7:0]         beats;
  logic signed [31:0] written;
  logic               written_valid;
  logic signed [31:0] landing;

  acc_rules #(.ASSUME (1'b1)) u_rules (
    .clk, .rst_n, .row, .beat_offer, .beat_read, .beat_valid, .beat_first, .beat_row,
    .norm_request, .norm_row, .live, .beats
  );

  acc_ghost #(.LANE (LANE)) u_ghost (
    .clk, .rst_n, .row, .beat_valid, .beat_first, .beat_row, .beat_data,
    .live, .beats, .written, .written_valid, .landing
  );

  // COPIES
  logic                 norm_grant [2];
  logic                 ram_read [2];
  logic [6:0]           ram_read_row [2];
  logic [ROW_WIDTH-1:0] ram_read_data [2];
  logic                 ram_write [2];
  logic [6:0]           ram_write_row [2];
  logic [ROW_WIDTH-1:0] ram_write_data [2];
  logic                 land_valid [2];
  logic [6:0]           land_row [2];
  logic [ROW_WIDTH-1:0] land_data [2];
  logic [ACC_WIDTH-1:0] land_lane [2];

  rde_slice_acc u_original (
    .clk, .rst_n, .beat_offer, .beat_read, .beat_valid, .beat_first, .beat_row, .beat_data,
    .norm_request, .norm_row, .norm_grant (norm_grant[0]),
    .ram_read (ram_read[0]), .ram_read_row (ram_read_row[0]), .ram_read_data (ram_read_data[0]),
    .ram_write (ram_write[0]), .ram_write_row (ram_write_row[0]), .ram_write_data (ram_write_data[0]),
    .land_valid (land_valid[0]), .land_row (land_row[0]), .land_data (land_data[0])
  );

  rde_slice_acc_mutant u_mutant (
    .clk, .rst_n, .beat_offer, .beat_read, .beat_valid, .beat_first, .beat_row, .beat_data,
    .norm_request, .norm_row, .norm_grant (norm_grant[1]),
    .ram_read (ram_read[1]), .ram_read_row (ram_read_row[1]), .ram_read_data (ram_read_data[1]),
    .ram_write (ram_write[1]), .ram_write_row (ram_write_row[1]), .ram_write_data (ram_write_data[1]),
    .land_valid (land_valid[1]), .land_row (land_row[1]), .land_data (land_data[1])
  );

  // MACROS
  // Reads of other rows and lanes return free data, which reaches no value of
  // the chosen row and lane.
  for (genvar copy = 0; copy < 2; copy++) begin : g_macro
    acc_lane #(.LANE (LANE), .CHECK (copy == 0 || CHECK_MUTANT)) u_lane (
      .clk, .rst_n, .row,
      .ram_read (ram_read[copy]), .ram_read_row (ram_read_row[copy]), .ram_read_data (ram_read_data[copy]),
      .ram_write (ram_write[copy]), .ram_write_row (ram_write_row[copy]),
      .ram_write_data (ram_write_data[copy]), .other_data (other_data[copy]),
      .land_valid (land_valid[copy]), .land_row (land_row[copy]), .land_data (land_data[copy]),
      .written, .written_valid, .landing, .land_lane (land_lane[copy])
    );
  end

  // PORTS
  always_comb begin
    if (started) begin
      assert (norm_grant[0] == norm_grant[1]);
      assert (land_valid[0] == land_valid[1]);
      assert (!land_valid[0] || land_row[0] == land_row[1]);
      assert (!(land_valid[0] && land_row[0] == row) || land_lane[0] == land_lane[1]);
    end
  end

  // Pin checks show the mutants that change only the macro pins.
  if (COMPARE_PINS) begin : g_pins
    always_comb begin
      if (started) begin
        assert (ram_read[0] == ram_read[1]);
        assert (!ram_read[0] || ram_read_row[0] == ram_read_row[1]);
        assert (ram_write[0] == ram_write[1]);
        assert (!ram_write[0] || ram_write_row[0] == ram_write_row[1]);
      end
    end
  end

endmodule
