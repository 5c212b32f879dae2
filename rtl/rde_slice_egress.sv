// Egress register, row buffer and slot release of the slice.
module rde_slice_egress
  import rde_pkg::KIND_EXP, rde_pkg::EGR_BLOCK_LSB, rde_pkg::EGR_PARITY;
  import rde_pkg::EGR_KIND_LSB, rde_pkg::EGR_BEAT_LSB, rde_pkg::EGR_OVERFLOW;
#(
  parameter int NORM_LANES = rde_pkg::NORM_LANES
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // row of maxima from the input register
  input  logic                     row_load,
  input  logic [255:0]             row_data,
  input  logic [5:0]               row_index,
  input  logic                     row_parity,

  // result beats
  input  logic                     result_valid,
  input  logic                     result_next,
  input  logic                     result_last,
  input  logic [31:0]              result_header,
  input  logic [16*NORM_LANES-1:0] result_data,
  input  logic [5:0]               result_slot,
  output logic                     row_waiting,

  output logic                     egr_valid,
  output logic [31:0]              egr_header,
  output logic [16*NORM_LANES-1:0] egr_data,
  output logic                     rel_valid,
  output logic [5:0]               rel_slot,
  output logic                     row_done,

  output logic                     sent_block,
  output logic                     sent_overflow
);

  localparam int EGRESS_BITS = 16 * NORM_LANES;
  localparam int ROW_BEATS = (NORM_LANES < 16) ? 16 / NORM_LANES : 1;
  localparam int ROW_BITS = 256 / ROW_BEATS;

  // ROW BUFFER
  logic [255:0] row_buffer;
  logic [5:0]   row_buffer_index;
  logic         row_buffer_parity;
  logic         row_full;
  logic [1:0]   row_beat;
  logic         row_last;
  logic         row_send;

  assign row_last = row_beat == 2'(ROW_BEATS - 1);
  assign row_waiting = row_full;

  // A row starts only where no result beat falls on any of its beats.
  if (ROW_BEATS > 1) begin : g_row_gap
    assign row_send = row_full && (row_beat != 2'd0 || (!result_valid && !result_next));
  end else begin : g_row_slot
    assign row_send = row_full && !result_valid;
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      row_buffer <= row_data;
      row_buffer_index <= row_index;
      row_buffer_parity <= row_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_full <= 1'b0;
      row_beat <= 2'd0;
      row_done <= 1'b0;
    end else begin
      row_done <= row_send && row_last;
      if (row_load) begin
        row_full <= 1'b1;
      end else if (row_send && row_last) begin
        row_full <= 1'b0;
      end
      if (row_send && row_last) begin
        row_beat <= 2'd0;
      end else if (row_send) begin
        row_beat <= row_beat + 2'd1;
      end
    end
  end

  logic [ROW_BITS-1:0]    row_part;
  logic [EGRESS_BITS-1:0] row_egress;
  logic [31:0]            row_header;

  if (ROW_BEATS > 1) begin : g_row_parts
    assign row_part = row_buffer[ROW_BITS * row_beat[0] +: ROW_BITS];
  end else begin : g_row_whole
    assign row_part = row_buffer;
  end

  assign row_egress = EGRESS_BITS'(row_part);

  always_comb begin
    row_header = 32'd0;
    row_header[EGR_BLOCK_LSB + 5 +: 6] = row_buffer_index;
    row_header[EGR_PARITY] = row_buffer_parity;
    row_header[EGR_KIND_LSB +: 2] = KIND_EXP;
    row_header[EGR_BEAT_LSB +: 2] = row_beat;
  end

  // EGRESS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
    end else begin
      egr_valid <= result_valid || row_send;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      egr_header <= result_header;
      egr_data <= result_data;
    end else if (row_send) begin
      egr_header <= row_header;
      egr_data <= row_egress;
    end
  end

  // RELEASE
  logic result_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_sent <= 1'b0;
      rel_valid <= 1'b0;
      rel_slot <= 6'd0;
    end else begin
      result_sent <= result_valid && result_last;
      rel_valid <= result_sent;
      if (result_valid && result_last) begin
        rel_slot <= result_slot;
      end
    end
  end

  assign sent_block = result_sent;
  assign sent_overflow = result_sent && egr_header[EGR_OVERFLOW];

endmodule
