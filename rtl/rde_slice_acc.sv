// Accumulate pipeline: read, forward, add and write back one row a cycle.
module rde_slice_acc
  import rde_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // beat at S0
  input  logic                 beat_offer,    // a mantissa beat, accepted or not
  input  logic                 beat_read,     // needs the read port
  input  logic                 beat_valid,
  input  logic                 beat_first,
  input  logic [6:0]           beat_row,
  input  logic [255:0]         beat_data,

  // normalizer read at S0
  input  logic                 norm_request,
  input  logic [6:0]           norm_row,
  output logic                 norm_grant,

  // accumulator macros
  output logic                 ram_read,
  output logic [6:0]           ram_read_row,
  input  logic [ROW_WIDTH-1:0] ram_read_data,
  output logic                 ram_write,
  output logic [6:0]           ram_write_row,
  output logic [ROW_WIDTH-1:0] ram_write_data,

  // half read for the normalizer
  output logic                 land_valid,
  output logic [6:0]           land_row,
  output logic [ROW_WIDTH-1:0] land_data
);

  // S0 READ PORT
  assign norm_grant = norm_request && !beat_read;
  assign ram_read = beat_read || norm_request;
  assign ram_read_row = beat_read ? beat_row : norm_row;

  // S1
  logic         s1_add;
  logic         s1_first;
  logic [6:0]   s1_add_row;
  logic [255:0] s1_mant;
  logic         s1_read;
  logic         s1_norm;
  logic [6:0]   s1_read_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_add <= 1'b0;
      s1_read <= 1'b0;
      s1_norm <= 1'b0;
    end else begin
      s1_add <= beat_valid;
      s1_read <= ram_read;
      s1_norm <= norm_grant;
    end
  end

  // The data load on any mantissa beat, so the accept decision drives only the valid.
  always_ff @(posedge clk) begin
    if (beat_offer) begin
      s1_first <= beat_first;
      s1_add_row <= beat_row;
      s1_mant <= beat_data;
    end
    if (ram_read) begin
      s1_read_row <= ram_read_row;
    end
  end

  // FORWARD SELECT
  // Sums reach the macros one cycle after the sum register, and a read at the
  // edge of a write returns the old row, so the three youngest sums are taken
  // from registers. The select is settled here to keep the add loop short.
  logic         s2_add;
  logic [6:0]   s2_add_row;
  logic         sum_valid;
  logic [6:0]   sum_row;
  logic         delay1_valid;
  logic [6:0]   delay1_row;
  logic         hit1;
  logic         hit2;
  logic         hit3;

  assign hit1 = s2_add && s2_add_row == s1_read_row;
  assign hit2 = sum_valid && sum_row == s1_read_row;
  assign hit3 = delay1_valid && delay1_row == s1_read_row;

  // S2
  logic                 s2_norm;
  logic [6:0]           s2_norm_row;
  logic [255:0]         s2_mant;
  logic [ROW_WIDTH-1:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_add <= 1'b0;
      s2_norm <= 1'b0;
    end else begin
      s2_add <= s1_add;
      s2_norm <= s1_norm;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_add) begin
      s2_add_row <= s1_add_row;
      s2_mant <= s1_mant;
    end
    if (s1_norm) begin
      s2_norm_row <= s1_read_row;
    end
    if (s1_read) begin
      read_data <= ram_read_data;
    end
  end

  // LANES
  // Each lane holds its own copy of the operand select to keep the fan-out
  // out of the add loop. A first beat and a normalizer read can share S2,
  // and the first beat adds to zero, so the adder masks its operand apart
  // from the normalizer's.
  logic [ROW_WIDTH-1:0] sum;
  logic [ROW_WIDTH-1:0] sum_next;
  logic [ROW_WIDTH-1:0] delay1;
  logic [ROW_WIDTH-1:0] delay2;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                 select_sum;
    logic                 select_delay1;
    logic                 select_delay2;
    logic                 select_read;
    logic                 add_sum;
    logic                 add_other;
    logic [ACC_WIDTH-1:0] other;
    logic [ACC_WIDTH-1:0] operand;
    logic [ACC_WIDTH-1:0] mant;

    always_ff @(posedge clk) begin
      if (s1_add) begin
        add_sum <= s1_read && hit1 && !s1_first;
        add_other <= !s1_first;
      end
      select_sum <= s1_read && hit1;
      select_delay1 <= s1_read && !hit1 && hit2;
      select_delay2 <= s1_read && !hit1 && !hit2 && hit3;
      select_read <= s1_read && !hit1 && !hit2 && !hit3;
    end

    assign other = ({ACC_WIDTH{select_delay1}} & delay1[ACC_WIDTH * lane +: ACC_WIDTH])
                 | ({ACC_WIDTH{select_delay2}} & delay2[ACC_WIDTH * lane +: ACC_WIDTH])
                 | ({ACC_WIDTH{select_read}} & read_data[ACC_WIDTH * lane +: ACC_WIDTH]);
    assign operand = ({ACC_WIDTH{add_sum}} & sum[ACC_WIDTH * lane +: ACC_WIDTH])
                   | ({ACC_WIDTH{add_other}} & other);
    assign land_data[ACC_WIDTH * lane +: ACC_WIDTH] = ({ACC_WIDTH{select_sum}} & sum[ACC_WIDTH * lane +: ACC_WIDTH]) | other;

    assign mant = {{(ACC_WIDTH - 16){s2_mant[16 * lane + 15]}}, s2_mant[16 * lane +: 16]};
    assign sum_next[ACC_WIDTH * lane +: ACC_WIDTH] = operand + mant;
  end

  assign land_valid = s2_norm;
  assign land_row = s2_norm_row;

  // SUM AND DELAY REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      delay1_valid <= 1'b0;
    end else begin
      sum_valid <= s2_add;
      delay1_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_add) begin
      sum <= sum_next;
      sum_row <= s2_add_row;
    end
    if (sum_valid) begin
      delay1 <= sum;
      delay1_row <= sum_row;
    end
    if (delay1_valid) begin
      delay2 <= delay1;
    end
  end

  assign ram_write = sum_valid;
  assign ram_write_row = sum_row;
  assign ram_write_data = sum;

endmodule
