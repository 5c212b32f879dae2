// Input register and per-slot report counts and block data of the slice.
module rde_slice_state
  import rde_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 xb_valid,
  input  logic [255:0]         xb_data,
  input  logic [TAG_WIDTH-1:0] xb_tag,
  input  logic [6:0]           contrib,

  // slot release
  input  logic                 release_valid,
  input  logic [5:0]           release_slot,

  // registered beat
  output logic                 in_valid,
  output logic                 in_mant,
  output logic [255:0]         in_data,
  output logic                 row_load,
  output logic [5:0]           row_index,
  output logic                 row_parity,

  // accumulate pipeline
  output logic                 beat_read,
  output logic                 beat_valid,
  output logic                 beat_first,
  output logic [6:0]           beat_row,

  // completed block
  output logic                 done_valid,
  output logic [5:0]           done_slot,

  // block data
  input  logic [5:0]           meta_slot,
  output logic [7:0]           meta_exponent,
  output logic [3:0]           meta_tag,
  output logic [1:0]           meta_low,

  output logic                 extra_beat,
  output logic                 open_blocks
);

  // INPUT REGISTER
  logic [23:0] in_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= xb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (xb_valid) begin
      in_data <= xb_data;
      in_tag <= xb_tag[23:0];
    end
  end

  // DECODE
  logic       in_claim;
  logic [5:0] slot;
  logic       half;

  assign in_mant = in_valid && in_tag[TAG_KIND_LSB +: 2] == KIND_MANT;
  assign in_claim = in_tag[TAG_CLAIM];
  assign slot = in_tag[TAG_BLOCK_LSB + 2 +: 6];
  assign half = in_tag[TAG_HALF];

  assign row_load = in_valid && in_tag[TAG_KIND_LSB +: 2] == KIND_EXP;
  assign row_index = in_tag[TAG_BLOCK_LSB + 5 +: 6];
  assign row_parity = in_tag[TAG_PARITY];

  // REPORT COUNTS
  logic [6:0] count [SLOTS][2];
  logic [6:0] count_this;
  logic [6:0] count_other;
  logic [6:0] count_next;
  logic [6:0] contrib_less;
  logic       this_full;
  logic       other_full;
  logic       accept;

  assign count_this = count[slot][half];
  assign count_other = count[slot][!half];
  assign count_next = count_this + 7'd1;
  assign this_full = count_this >= contrib;
  assign other_full = count_other >= contrib;
  assign accept = in_mant && !this_full;

  assign beat_valid = accept;
  assign beat_first = count_this == 7'd0;
  assign beat_row = {slot, half};
  assign contrib_less = contrib - 7'd1;
  assign done_valid = accept && count_this == contrib_less && other_full;
  assign done_slot = slot;

  // The read port is taken from a one-bit lookup, ahead of the comparison
  // with C. A dropped beat may then read once for nothing.
  logic [1:0] count_nonzero [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int h = 0; h < 2; h++) begin
        count_nonzero[s][h] = count[s][h] != 7'd0;
      end
    end
  end

  assign beat_read = in_mant && count_nonzero[slot][half];

  // The entry enable comes from the slot alone, early enough for a clock
  // gate. A dropped beat writes back the count that it read.
  logic [6:0] count_write;

  assign count_write = this_full ? count_this : count_next;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int h = 0; h < 2; h++) begin
        if (!rst_n || (release_valid && release_slot == 6'(s))) begin
          count[s][h] <= 7'd0;
        end else if (in_mant && slot == 6'(s) && half == 1'(h)) begin
          count[s][h] <= count_write;
        end
      end
    end
  end

  // BLOCK DATA
  logic [7:0] exponent [SLOTS];
  logic [3:0] tag [SLOTS];
  logic [1:0] low [SLOTS];

  always_ff @(posedge clk) begin
    if (in_mant && in_claim) begin
      exponent[slot] <= in_tag[TAG_EXP_LSB +: 8];
      tag[slot] <= {in_tag[TAG_PARITY], in_tag[TAG_BLOCK_LSB + 8 +: 3]};
      low[slot] <= in_tag[TAG_BLOCK_LSB +: 2];
    end
  end

  assign meta_exponent = exponent[meta_slot];
  assign meta_tag = tag[meta_slot];
  assign meta_low = low[meta_slot];

  // The counter takes dropped beats a cycle late, off the count lookup path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extra_beat <= 1'b0;
    end else begin
      extra_beat <= in_mant && this_full;
    end
  end

  // OPEN BLOCKS
  logic [6:0] open_count;
  logic       open_start;

  assign open_start = accept && count_this == 7'd0 && count_other == 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= 7'd0;
    end else if (open_start && !release_valid) begin
      open_count <= open_count + 7'd1;
    end else if (!open_start && release_valid) begin
      open_count <= open_count - 7'd1;
    end
  end

  assign open_blocks = open_count != 7'd0;

endmodule
