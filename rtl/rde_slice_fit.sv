// Fit flags of one lane sum, one flag for each right shift from 0 to 7.
module rde_slice_fit (
  input  logic [23:0] sum,
  output logic [7:0]  fits
);

  // Bit s is set when the sum, shifted right by s and rounded to nearest
  // even, lies within -32768 and 32767. With k = s - 1 that holds when
  // sum + 2^k fits in s + 16 signed bits, which the window terms test without
  // an adder. The last term is the negative tie that rounds to -32768.
  assign fits[0] = (&sum[23:15]) | ~(|sum[23:15]);

  for (genvar s = 1; s < 8; s++) begin : g_shift
    logic zero_high;
    logic ones_high;
    logic ones_above;
    logic ones_window;

    assign zero_high = ~(|sum[23:s + 15]);
    assign ones_high = &sum[23:s + 15];
    assign ones_above = &sum[23:s + 16];
    assign ones_window = &sum[s + 14:s - 1];
    assign fits[s] = (zero_high & ~ones_window) | ones_high | (ones_above & ~sum[s + 15] & ones_window);
  end

endmodule
