// Fit flags of one landing lane, original against mutant, over the accumulate pipeline.
module fit_check
  import rde_pkg::ROW_WIDTH, rde_pkg::ACC_WIDTH;
#(
  parameter int LANE = 2,
  parameter int MAX_BEATS = 127     // beats a half may take (acc_rules)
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
  input  logic [ROW_WIDTH-1:0] other_data,      // read data of the other rows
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
  logic               norm_grant;

  acc_rules #(.ASSUME (1'b1), .MAX_BEATS (MAX_BEATS)) u_rules (
    .clk, .rst_n, .row, .beat_offer, .beat_read, .beat_valid, .beat_first, .beat_row,
    .norm_request, .norm_row, .live, .beats
  );

  acc_ghost #(.LANE (LANE), .MAX_BEATS (MAX_BEATS)) u_ghost (
    .clk, .rst_n, .row, .beat_valid, .beat_first, .beat_row, .beat_data,
    .live, .beats, .written, .written_valid, .landing
  );

  // PIPELINE AND MACRO
  logic                 ram_read;
  logic [6:0]           ram_read_row;
  logic [ROW_WIDTH-1:0] ram_read_data;
  logic                 ram_write;
  logic [6:0]           ram_write_row;
  logic [ROW_WIDTH-1:0] ram_write_data;
  logic                 land_valid;
  logic [6:0]           land_row;
  logic [ROW_WIDTH-1:0] land_data;
  logic [ACC_WIDTH-1:0] land_lane;

  rde_slice_acc u_acc (
    .clk, .rst_n, .beat_offer, .beat_read, .beat_valid, .beat_first, .beat_row, .beat_data,
    .norm_request, .norm_row, .norm_grant,
    .ram_read, .ram_read_row, .ram_read_data, .ram_write, .ram_write_row, .ram_write_data,
    .land_valid, .land_row, .land_data
  );

  acc_lane #(.LANE (LANE)) u_lane (
    .clk, .rst_n, .row, .ram_read, .ram_read_row, .ram_read_data, .ram_write, .ram_write_row,
    .ram_write_data, .other_data, .land_valid, .land_row, .land_data,
    .written, .written_valid, .landing, .land_lane
  );

  // FIT FLAGS
  // The normalizer samples the flags only with land_valid.
  logic [7:0] fits [2];

  rde_slice_fit u_original (.sum (land_lane), .fits (fits[0]));
  rde_slice_fit_mutant u_mutant (.sum (land_lane), .fits (fits[1]));

  always_comb begin
    if (started && land_valid && land_row == row) begin
      assert (fits[0] == fits[1]);
    end
  end

endmodule
