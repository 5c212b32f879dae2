// Reference sum of one row and lane, staged like the accumulate pipeline.
module acc_ghost #(
  parameter int LANE = 0,
  parameter int MAX_BEATS = 127
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [6:0]         row,
  input  logic               beat_valid,
  input  logic               beat_first,
  input  logic [6:0]         beat_row,
  input  logic [255:0]       beat_data,
  input  logic               live,
  input  logic [7:0]         beats,
  output logic signed [31:0] written,       // value of the last write of the row
  output logic               written_valid, // a write of the row since the reset
  output logic signed [31:0] landing        // value that a land of the row must carry
);

  // S0 SUM
  logic               this_row;
  logic signed [31:0] mant;
  logic signed [31:0] total;
  logic signed [31:0] total_next;

  assign this_row = beat_valid && beat_row == row;
  assign mant = 32'(signed'(beat_data[16 * LANE +: 16]));
  assign total_next = beat_first ? mant : total + mant;

  always_ff @(posedge clk) begin
    if (rst_n && this_row) begin
      total <= total_next;
    end
  end

  // STAGES
  logic               stage_valid [3];
  logic signed [31:0] stage_value [3];

  always_ff @(posedge clk) begin
    stage_valid[0] <= rst_n && this_row;
    stage_valid[1] <= rst_n && stage_valid[0];
    stage_valid[2] <= rst_n && stage_valid[1];
    stage_value[0] <= total_next;
    stage_value[1] <= stage_value[0];
    stage_value[2] <= stage_value[1];
    if (stage_valid[2]) begin
      written <= stage_value[2];
    end
    written_valid <= rst_n && (written_valid || stage_valid[2]);
  end

  // LANDING
  logic signed [31:0] granted;

  always_ff @(posedge clk) begin
    granted <= total;
    landing <= granted;
  end

  // INVARIANTS
  // Power-up state is free until the first reset edge.
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  logic in_flight;

  assign in_flight = stage_valid[0] || stage_valid[1] || stage_valid[2];

  always_comb begin
    if (started && rst_n && live) begin
      assert (beats >= 8'd1 && beats <= 8'(MAX_BEATS));
      assert (total >= -32'sd32768 * signed'({24'd0, beats}));
      assert (total <= 32'sd32767 * signed'({24'd0, beats}));
    end
    if (started && live && !in_flight) begin
      assert (written_valid && written == total);
    end
  end

endmodule
