// Result arithmetic and egress formats of the engine, as the specification gives them.
package rde_model_pkg;

  import rde_pkg::*;

  typedef int lane_values_t [32];

  localparam int RESULT_BEATS = 32 / NORM_LANES;
  localparam int ROW_BEATS = (16 / NORM_LANES > 1) ? 16 / NORM_LANES : 1;

  // ROUNDING
  function automatic int rne(int value, int shift);
    int quotient;
    int remainder;
    int half;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic int clamp16(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // SHIFT CHOICE
  function automatic int choose_shift(lane_values_t sums);
    int largest;
    int smallest;
    largest = sums[0];
    smallest = sums[0];
    for (int i = 1; i < 32; i++) begin
      if (sums[i] > largest)
        largest = sums[i];
      if (sums[i] < smallest)
        smallest = sums[i];
    end
    for (int shift = 0; shift <= 8; shift++)
      if (rne(largest, shift) <= 32767 && rne(smallest, shift) >= -32768)
        return shift;
    return 8;
  endfunction

  // NORMALIZER
  function automatic void normalize(input int exponent, input lane_values_t sums,
                                    output lane_values_t lanes, output int result_exponent,
                                    output bit overflow);
    int shift;
    shift = choose_shift(sums);
    if (exponent + shift <= 255) begin
      result_exponent = exponent + shift;
      overflow = 1'b0;
      for (int i = 0; i < 32; i++)
        lanes[i] = rne(sums[i], shift);
    end else begin
      result_exponent = 255;
      overflow = 1'b1;
      for (int i = 0; i < 32; i++)
        lanes[i] = clamp16(rne(sums[i], 255 - exponent));
    end
  endfunction

  // EGRESS FORMATS
  function automatic logic [31:0] result_header(int block, int parity, int beat, bit overflow,
                                                int exponent);
    logic [31:0] header;
    header = '0;
    header[HDR_BLOCK_LSB +: 11] = block[10:0];
    header[EGR_PARITY] = parity[0];
    header[EGR_KIND_LSB +: 2] = KIND_MANT;
    header[EGR_BEAT_LSB +: 2] = beat[1:0];
    header[EGR_OVERFLOW] = overflow;
    header[EGR_EXP_LSB +: 8] = exponent[7:0];
    return header;
  endfunction

  function automatic logic [31:0] row_header(int row, int parity, int beat);
    logic [31:0] header;
    header = '0;
    header[10:5] = row[5:0];
    header[EGR_PARITY] = parity[0];
    header[EGR_KIND_LSB +: 2] = KIND_EXP;
    header[EGR_BEAT_LSB +: 2] = beat[1:0];
    return header;
  endfunction

  function automatic logic [EGR_WIDTH-1:0] result_data(lane_values_t lanes, int beat);
    logic [EGR_WIDTH-1:0] data;
    int value;
    for (int i = 0; i < NORM_LANES; i++) begin
      value = lanes[beat * NORM_LANES + i];
      data[16*i +: 16] = value[15:0];
    end
    return data;
  endfunction

  function automatic logic [EGR_WIDTH-1:0] row_data(logic [255:0] maxima, int beat);
    logic [EGR_WIDTH-1:0] data;
    int width;
    width = 256 / ROW_BEATS;
    data = '0;
    for (int i = 0; i < width; i++)
      data[i] = maxima[beat * width + i];
    return data;
  endfunction

  // PASS-1 MAXIMA
  function automatic logic [255:0] lane_max(logic [255:0] left, logic [255:0] right);
    logic [255:0] result;
    for (int j = 0; j < 32; j++)
      result[8*j +: 8] = (left[8*j +: 8] > right[8*j +: 8]) ? left[8*j +: 8] : right[8*j +: 8];
    return result;
  endfunction

endpackage
