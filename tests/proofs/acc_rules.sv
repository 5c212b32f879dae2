// Rules that the slot state and normalizer keep at the accumulate pipeline's inputs, for one row.
module acc_rules #(
  parameter bit ASSUME = 1'b1,
  parameter int MAX_BEATS = 127     // beats a half may take: C, at most 127 (64 where C is held to 64)
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [6:0] row,
  input  logic       beat_offer,
  input  logic       beat_read,
  input  logic       beat_valid,
  input  logic       beat_first,
  input  logic [6:0] beat_row,
  input  logic       norm_request,
  input  logic [6:0] norm_row,
  output logic       live,          // the row took a first beat since the reset
  output logic [7:0] beats          // beats of the row since its last first beat
);

  logic this_row;

  assign this_row = beat_valid && beat_row == row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
      beats <= 8'd0;
    end else if (this_row) begin
      live <= 1'b1;
      beats <= beat_first ? 8'd1 : beats + 8'd1;
    end
  end

  // RULES
  // A beat or read in a reset cycle is dropped at S1, so the rules hold out of reset.
  logic [5:0] holds;

  assign holds[0] = !beat_valid || beat_offer;
  assign holds[1] = !beat_read || beat_offer;
  assign holds[2] = !beat_valid || beat_first || beat_read;
  assign holds[3] = !this_row || beat_first || live;
  assign holds[4] = !(norm_request && norm_row == row) || live;
  assign holds[5] = !this_row || beat_first || beats < 8'(MAX_BEATS);

  for (genvar rule = 0; rule < 6; rule++) begin : g_rule
    if (ASSUME) begin : g_assume
      always_comb if (rst_n) assume (holds[rule]);
    end else begin : g_assert
      always_comb if (rst_n) assert (holds[rule]);
    end
  end

endmodule
