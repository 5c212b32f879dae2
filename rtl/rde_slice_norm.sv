// Normalizer: reads completed blocks, picks the shift and rounds the lanes.
module rde_slice_norm
  import rde_pkg::LANES, rde_pkg::ACC_WIDTH, rde_pkg::ROW_WIDTH, rde_pkg::KIND_MANT;
  import rde_pkg::EGR_BLOCK_LSB, rde_pkg::EGR_PARITY, rde_pkg::EGR_KIND_LSB;
  import rde_pkg::EGR_BEAT_LSB, rde_pkg::EGR_OVERFLOW, rde_pkg::EGR_EXP_LSB;
#(
  parameter int NORM_LANES = rde_pkg::NORM_LANES
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // completion queue
  input  logic                     head_valid,
  input  logic [5:0]               head_slot,
  output logic                     pop,

  // read port
  output logic                     read_request,
  output logic [6:0]               read_row,
  input  logic                     read_grant,

  // halves from the accumulate pipeline
  input  logic                     land_valid,
  input  logic [6:0]               land_row,
  input  logic [ROW_WIDTH-1:0]     land_data,

  // block data
  output logic [5:0]               meta_slot,
  input  logic [7:0]               meta_exponent,
  input  logic [3:0]               meta_tag,
  input  logic [1:0]               meta_low,

  // result beats
  input  logic                     hold,          // a row waits for the egress
  output logic                     result_valid,
  output logic                     result_next,   // a result beat follows next cycle
  output logic                     result_last,
  output logic [31:0]              result_header,
  output logic [16*NORM_LANES-1:0] result_data,
  output logic [5:0]               result_slot
);

  localparam int BEATS = 32 / NORM_LANES;
  localparam int HALF_BEATS = (BEATS > 1) ? BEATS / 2 : 1;
  localparam int ROUND_LANES = (NORM_LANES > LANES) ? NORM_LANES : LANES;

  // ISSUE
  // Half 1 is read only when the round stage will be free for the whole
  // result, so a block never waits once its last half is read. The egress
  // timing is then fixed from that read on.
  logic half_next;
  logic spacing_ok;

  assign read_request = head_valid && (!half_next || (!hold && spacing_ok));
  assign read_row = {head_slot, half_next};
  assign pop = read_request && read_grant && half_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_next <= 1'b0;
    end else if (read_request && read_grant) begin
      half_next <= !half_next;
    end
  end

  if (BEATS > 2) begin : g_spacing
    logic [1:0] spacing;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spacing <= 2'd0;
      end else if (pop) begin
        spacing <= 2'(BEATS - 1);
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end

    assign spacing_ok = spacing == 2'd0;
  end else begin : g_no_spacing
    assign spacing_ok = 1'b1;
  end

  // LANDING
  logic [ROW_WIDTH-1:0] half0;
  logic [ROW_WIDTH-1:0] half1;
  logic [7:0]           lane_fits [LANES];
  logic [7:0]           land_fits;
  logic [7:0]           fits0;
  logic [7:0]           fits1;
  logic                 landed;
  logic [7:0]           land_exponent;
  logic [3:0]           land_tag;
  logic [1:0]           land_low;
  logic [5:0]           land_slot;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fit
    rde_slice_fit u_fit (
      .sum  (land_data[ACC_WIDTH * lane +: ACC_WIDTH]),
      .fits (lane_fits[lane])
    );
  end

  always_comb begin
    land_fits = 8'hff;
    for (int lane = 0; lane < LANES; lane++) begin
      land_fits = land_fits & lane_fits[lane];
    end
  end

  assign meta_slot = land_row[6:1];

  always_ff @(posedge clk) begin
    if (land_valid && !land_row[0]) begin
      half0 <= land_data;
      fits0 <= land_fits;
    end
    if (land_valid && land_row[0]) begin
      half1 <= land_data;
      fits1 <= land_fits;
      land_exponent <= meta_exponent;
      land_tag <= meta_tag;
      land_low <= meta_low;
      land_slot <= land_row[6:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= 1'b0;
    end else begin
      landed <= land_valid && land_row[0];
    end
  end

  // SHIFT CHOICE
  logic [7:0] block_fits;
  logic [3:0] shift;
  logic [8:0] exponent_sum;
  logic       overflow;
  logic [3:0] shift_used;

  assign block_fits = fits0 & fits1;

  // Sums of at most 127 contributors always fit at shift 8.
  always_comb begin
    shift = 4'd8;
    for (int s = 7; s >= 0; s--) begin
      if (block_fits[s]) begin
        shift = 4'(s);
      end
    end
  end

  // Past exponent 255 the shift is 255 - E, which is below 8 there.
  assign exponent_sum = {1'b0, land_exponent} + {5'd0, shift};
  assign overflow = exponent_sum[8];
  assign shift_used = overflow ? {1'b0, ~land_exponent[2:0]} : shift;

  logic [7:0] block_exponent;
  logic       block_overflow;
  logic [8:0] block_shift;
  logic [3:0] block_tag;
  logic [1:0] block_low;
  logic [5:0] block_slot;

  always_ff @(posedge clk) begin
    if (landed) begin
      block_exponent <= overflow ? 8'hff : exponent_sum[7:0];
      block_overflow <= overflow;
      block_shift <= 9'd1 << shift_used;
      block_tag <= land_tag;
      block_low <= land_low;
      block_slot <= land_slot;
    end
  end

  // ROUND STAGE
  logic       rounding;
  logic [1:0] beat;

  assign result_valid = rounding;
  assign result_last = beat == 2'(BEATS - 1);
  assign result_next = (rounding && !result_last) || landed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounding <= 1'b0;
      beat <= 2'd0;
    end else if (landed) begin
      rounding <= 1'b1;
      beat <= 2'd0;
    end else if (rounding) begin
      if (result_last) begin
        rounding <= 1'b0;
      end else begin
        beat <= beat + 2'd1;
      end
    end
  end

  logic [ACC_WIDTH*ROUND_LANES-1:0] round_data;

  if (NORM_LANES > LANES) begin : g_round_block
    always_ff @(posedge clk) begin
      if (landed) begin
        round_data <= {half1, half0};
      end
    end
  end else if (HALF_BEATS > 1) begin : g_round_steps
    always_ff @(posedge clk) begin
      if (landed) begin
        round_data <= half0;
      end else if (rounding && beat == 2'(HALF_BEATS - 1)) begin
        round_data <= half1;
      end else if (rounding && !result_last) begin
        round_data <= round_data >> (ACC_WIDTH * NORM_LANES);
      end
    end
  end else begin : g_round_halves
    always_ff @(posedge clk) begin
      if (landed) begin
        round_data <= half0;
      end else if (rounding && !result_last) begin
        round_data <= half1;
      end
    end
  end

  for (genvar lane = 0; lane < NORM_LANES; lane++) begin : g_round
    rde_slice_round u_round (
      .sum    (round_data[ACC_WIDTH * lane +: ACC_WIDTH]),
      .shift  (block_shift),
      .result (result_data[16 * lane +: 16])
    );
  end

  always_comb begin
    result_header = 32'd0;
    result_header[EGR_BLOCK_LSB +: 11] = {block_tag[2:0], block_slot, block_low};
    result_header[EGR_PARITY] = block_tag[3];
    result_header[EGR_KIND_LSB +: 2] = KIND_MANT;
    result_header[EGR_BEAT_LSB +: 2] = beat;
    result_header[EGR_OVERFLOW] = block_overflow;
    result_header[EGR_EXP_LSB +: 8] = block_exponent;
  end

  assign result_slot = block_slot;

endmodule
