// Rounds one lane sum to nearest even at a right shift of 0 to 8, clamped to 16 bits.
module rde_slice_round (
  input  logic [23:0] sum,
  input  logic [8:0]  shift,     // one-hot
  output logic [15:0] result
);

  // SHIFT
  logic [23:0] shifted [9];
  logic [8:0]  guard_bits;
  logic [8:0]  sticky_bits;

  assign shifted[0] = sum;
  assign guard_bits[0] = 1'b0;
  assign sticky_bits[0] = 1'b0;
  assign sticky_bits[1] = 1'b0;

  for (genvar k = 1; k < 9; k++) begin : g_shift
    assign shifted[k] = {{k{sum[23]}}, sum[23:k]};
    assign guard_bits[k] = sum[k - 1];
  end

  for (genvar k = 2; k < 9; k++) begin : g_sticky
    assign sticky_bits[k] = |sum[k - 2:0];
  end

  logic [23:0] quotient;
  logic        guard;
  logic        sticky;

  always_comb begin
    quotient = 24'd0;
    for (int k = 0; k < 9; k++) begin
      quotient = quotient | ({24{shift[k]}} & shifted[k]);
    end
  end

  assign guard = |(shift & guard_bits);
  assign sticky = |(shift & sticky_bits);

  // ROUND AND CLAMP
  logic round_up;
  logic too_high;
  logic too_low;

  assign round_up = guard & (sticky | quotient[0]);
  assign too_high = ~quotient[23] & ((|quotient[22:15]) | ((&quotient[14:0]) & round_up));
  assign too_low = quotient[23] & ~(&quotient[22:15]);

  always_comb begin
    if (too_high) begin
      result = 16'h7fff;
    end else if (too_low) begin
      result = 16'h8000;
    end else begin
      result = quotient[15:0] + {15'd0, round_up};
    end
  end

endmodule
