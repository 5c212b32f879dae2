// Reference model of the engine's reductions, fed with the beats that it accepts.
module rde_model;

  import rde_pkg::*;
  import rde_model_pkg::*;

  int contrib = 1;

  // PASS 1
  int row_reports [2][64];
  logic [255:0] row_partial [2][64];
  logic [255:0] exponent_table [2][64];
  bit row_pending [2][64];          // returned by the model, not yet seen on egress
  logic [255:0] row_result [2][64];

  // PASS 2
  int half_reports [2][2048][2];
  int sums [2][2048][32];
  int block_exponent [2][2048];
  bit block_pending [2][2048];      // complete, result not yet seen on egress
  logic [511:0] result_lanes [2][2048];
  int result_exponent [2][2048];
  bit result_overflow [2][2048];

  // SLICE COUNTERS
  int blocks_done [4];
  int overflows [4];
  int extra_beats [4];

  task automatic clear();
    contrib = 1;
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 64; r++) begin
        row_reports[p][r] = 0;
        row_pending[p][r] = 1'b0;
      end
      for (int b = 0; b < 2048; b++) begin
        half_reports[p][b][0] = 0;
        half_reports[p][b][1] = 0;
        block_pending[p][b] = 1'b0;
      end
    end
    for (int s = 0; s < 4; s++) begin
      blocks_done[s] = 0;
      overflows[s] = 0;
      extra_beats[s] = 0;
    end
  endtask

  initial clear();

  // EXPONENT BEAT
  task automatic exponent_beat(input int parity, input int row, input logic [255:0] data,
                               output bit completed);
    if (row_reports[parity][row] == 0)
      row_partial[parity][row] = data;
    else
      row_partial[parity][row] = lane_max(row_partial[parity][row], data);
    row_reports[parity][row]++;
    completed = 1'b0;
    if (row_reports[parity][row] == contrib) begin
      row_reports[parity][row] = 0;
      exponent_table[parity][row] = row_partial[parity][row];
      row_result[parity][row] = row_partial[parity][row];
      row_pending[parity][row] = 1'b1;
      completed = 1'b1;
    end
  endtask

  // MANTISSA BEAT
  // outcome: 0 added, 1 dropped as an extra beat, 2 added and the block completed
  task automatic mantissa_beat(input int parity, input int block, input int half,
                               input logic [255:0] data, output int outcome);
    int row;
    logic [15:0] lane;
    lane_values_t block_sums;
    lane_values_t lanes;
    int exponent;
    bit overflow;
    row = block >> 5;
    if (half_reports[parity][block][half] >= contrib) begin
      extra_beats[block & 3]++;
      outcome = 1;
      return;
    end
    if (half_reports[parity][block][0] == 0 && half_reports[parity][block][1] == 0) begin
      block_exponent[parity][block] = exponent_table[parity][row][8*(block & 31) +: 8];
      for (int i = 0; i < 32; i++)
        sums[parity][block][i] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      lane = data[16*i +: 16];
      sums[parity][block][16*half + i] += int'(signed'(lane));
    end
    half_reports[parity][block][half]++;
    outcome = 0;
    if (half_reports[parity][block][0] == contrib && half_reports[parity][block][1] == contrib) begin
      half_reports[parity][block][0] = 0;
      half_reports[parity][block][1] = 0;
      for (int i = 0; i < 32; i++)
        block_sums[i] = sums[parity][block][i];
      normalize(block_exponent[parity][block], block_sums, lanes, exponent, overflow);
      for (int i = 0; i < 32; i++)
        result_lanes[parity][block][16*i +: 16] = lanes[i][15:0];
      result_exponent[parity][block] = exponent;
      result_overflow[parity][block] = overflow;
      block_pending[parity][block] = 1'b1;
      outcome = 2;
    end
  endtask

  // EGRESS BOOKKEEPING
  task automatic result_sent(input int parity, input int block);
    block_pending[parity][block] = 1'b0;
    blocks_done[block & 3]++;
    if (result_overflow[parity][block])
      overflows[block & 3]++;
  endtask

  task automatic row_sent(input int parity, input int row);
    row_pending[parity][row] = 1'b0;
  endtask

  function automatic lane_values_t result_values(int parity, int block);
    lane_values_t lanes;
    for (int i = 0; i < 32; i++)
      lanes[i] = int'(signed'(result_lanes[parity][block][16*i +: 16]));
    return lanes;
  endfunction

endmodule
