// Self-checking testbench of the reduction engine at its ports.
`timescale 1ns/1ps
module nolina_rde_tb;

  import rde_pkg::*;
  import rde_model_pkg::*;

  // RUN SETTINGS
  string test_name = "";
  int unsigned seed = 1;
  real core_period = 1.0;
  real ring_offset = 1.37;
  real watchdog_ns = 100000.0;
  int errors = 0;
  bit verbose = 1'b0;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // The ring clock's phase moves with the run and the seed.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    verbose = $test$plusargs("verbose");
    ring_offset = 1.37 + 1.13 * (seed % 7) + 0.29 * test_name.len();
  end

  initial begin
    #0.01;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.01;
    #(ring_offset);
    forever #5.0 ring_clk = ~ring_clk;
  end

  // DESIGN
  logic         ing_valid [4];
  logic [31:0]  ing_header [4];
  logic [255:0] ing_data [4];
  logic [3:0]   crd;
  logic         egr_valid [4];
  logic [31:0]  egr_header [4];
  logic [EGR_WIDTH-1:0] egr_data [4];
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [8:0]   scan_out;

  nolina_rde dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .ing0_valid     (ing_valid[0]),
    .ing0_header    (ing_header[0]),
    .ing0_data      (ing_data[0]),
    .ing1_valid     (ing_valid[1]),
    .ing1_header    (ing_header[1]),
    .ing1_data      (ing_data[1]),
    .ing2_valid     (ing_valid[2]),
    .ing2_header    (ing_header[2]),
    .ing2_data      (ing_data[2]),
    .ing3_valid     (ing_valid[3]),
    .ing3_header    (ing_header[3]),
    .ing3_data      (ing_data[3]),
    .crd            (crd),
    .egr0_valid     (egr_valid[0]),
    .egr0_header    (egr_header[0]),
    .egr0_data      (egr_data[0]),
    .egr1_valid     (egr_valid[1]),
    .egr1_header    (egr_header[1]),
    .egr1_data      (egr_data[1]),
    .egr2_valid     (egr_valid[2]),
    .egr2_header    (egr_header[2]),
    .egr2_data      (egr_data[2]),
    .egr3_valid     (egr_valid[3]),
    .egr3_header    (egr_header[3]),
    .egr3_data      (egr_data[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (9'h0),
    .scan_out       (scan_out)
  );

  rde_ring_host host (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  rde_model model ();

  // REPORTING
  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors + host.errors >= 40)
      finish_run();
  endtask

  task automatic finish_run();
    int total;
    total = errors + host.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", total, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: %s did not finish in %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // DATA
  int exp_low = 0;
  int exp_high = 255;
  int high_exp_rows = 0;             // rows below this get exponents from 246 to 255
  int amp_low = 4;
  int amp_high = 16;
  // Loops over these stay rolled up in the simulator, which keeps the bench small.
  int lanes_per_beat = 32;
  int link_count = 4;
  int slice_count = 4;
  int halves = 2;
  int rows_per_chunk = 64;
  int chunk_count = 2;
  int row_bits = 7;
  int pair_variants = 6;
  int widest_fit_shift = 6;
  int request_fields = 11;           // target and address bits of a request header
  int response_fields = 14;

  int directed_chunk = -1;
  int fit_chunk = -1;
  int fit_shift = 1;
  int directed_vector [2048];
  int vector_count = 0;
  int vector_contrib [64];
  int vector_exponent [64];
  int vector_sum [64][32];

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned hash(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    return mix(mix(mix(mix(seed ^ a) + b) + c) + d);
  endfunction

  function automatic int exponent_of(int contributor, int chunk, int block);
    int exponent;
    int lower;
    if (chunk == directed_chunk && directed_vector[block] >= 0) begin
      exponent = vector_exponent[directed_vector[block]];
      lower = hash(7, contributor, chunk, block) % 4;
      return (contributor == 0) ? exponent : (exponent > lower ? exponent - lower : 0);
    end
    if ((block >> 5) < high_exp_rows)
      return 246 + hash(1, contributor, chunk, block) % 10;
    return exp_low + hash(1, contributor, chunk, block) % (exp_high - exp_low + 1);
  endfunction

  // Splits a lane sum over the contributors, with a zero-sum offset inside each pair.
  function automatic int split_sum(int total, int contributors, int contributor, int unsigned key);
    int base;
    int remainder;
    int first;
    int second;
    int offset;
    int low;
    int high;
    int pair;
    base = total / contributors;
    if (base * contributors > total)
      base--;
    remainder = total - base * contributors;
    pair = contributor & ~1;
    first = base + (pair < remainder ? 1 : 0);
    second = base + (pair + 1 < remainder ? 1 : 0);
    if (pair + 1 >= contributors)
      return first;
    offset = int'(hash(8, key, pair, 0) % 4001) - 2000;
    low = -32768 - first;
    if (second - 32767 > low)
      low = second - 32767;
    high = 32767 - first;
    if (second + 32768 < high)
      high = second + 32768;
    if (offset < low)
      offset = low;
    if (offset > high)
      offset = high;
    return (contributor == pair) ? first + offset : second - offset;
  endfunction

  // Lane sums at the edges of the fit window of one shift. Blocks 0 to 127 put one lane just above
  // or just below the window, on each fit lane of each slice in turn, and keep the others inside.
  // Only one lane may be outside, since a second would hide a fit test that passes it wrongly.
  function automatic int fit_lane_sum(int block, int lane);
    int limit;
    int tie;
    int kind;
    int edge_lane;
    int unsigned draw;
    limit = 1 << (fit_shift + 15);
    tie = 1 << (fit_shift - 1);
    kind = block >> 6;
    edge_lane = ((block >> 2) & 15) + 16 * (((block >> 2) ^ kind) & 1);
    draw = hash(12, block, lane, fit_shift);
    if (kind == 0 && lane == edge_lane)
      return limit - tie + int'(draw % tie);
    if (kind == 1 && lane == edge_lane)
      return -limit - tie - 1 - int'(draw % tie);
    if (kind < 2)
      return int'(draw % (2 * limit - tie)) - limit;

    // every lane at one kind of edge
    case ((block >> 2) & 7)
      0, 1: return -limit - tie + int'(draw % tie);
      2: return limit - tie - 1 - int'(draw % 64);
      3: return -limit + int'(draw % tie);
      4: return lane == 0 ? -limit - tie
                          : (2 * int'(draw % (limit / tie / 2 - 1)) + 1) * tie * (lane[0] ? -1 : 1);
      default: return lane == 0 ? -limit - tie : int'(draw % (2 * limit - tie)) - limit;
    endcase
  endfunction

  function automatic int mantissa_of(int contributor, int chunk, int block, int lane);
    int amplitude;
    int unsigned value;
    if (chunk == directed_chunk && directed_vector[block] >= 0)
      return split_sum(vector_sum[directed_vector[block]][lane], model.contrib, contributor,
                       hash(9, chunk, block, lane));
    if (chunk == fit_chunk)
      return split_sum(fit_lane_sum(block, lane), model.contrib, contributor, hash(9, chunk, block, lane));
    amplitude = amp_low + hash(2, chunk, block, 0) % (amp_high - amp_low + 1);
    value = hash(3, contributor, chunk * 2048 + block, lane);
    if (amplitude >= 16) begin
      if (value[31:29] == 3'b000)
        return value[28] ? 32767 : -32768;
      return int'(signed'(value[15:0]));
    end
    return int'(value % (1 << amplitude)) - (1 << (amplitude - 1));
  endfunction

  // BEATS
  // A beat is queued as a description, and its data is made when it is sent.
  typedef struct packed {
    logic [31:0]  header;
    logic [15:0]  chunk;
    logic [7:0]   contributor;
    logic         row_data;      // exponents of a row, else mantissas of a half
    logic [15:0]  gap;           // cycles after the link's previous beat
    logic         wait_row;      // waits for the row of maxima
    logic         wait_window;   // waits for the result of block n - 256
    logic         no_credit;     // sent with all entries full, so it must be dropped
    logic         mark;          // records its edge in marked_edge
  } beat_t;

  function automatic beat_t outside_window(beat_t beat);
    beat.wait_window = 1'b0;
    return beat;
  endfunction

  function automatic beat_t marked(beat_t beat);
    beat.mark = 1'b1;
    return beat;
  endfunction

  function automatic beat_t exponent_beat(int contributor, int chunk, int row);
    beat_t beat;
    beat = '0;
    beat.header[10:5] = row[5:0];
    beat.header[HDR_PARITY] = chunk[0];
    beat.header[HDR_KIND_LSB +: 2] = KIND_EXP;
    beat.chunk = chunk[15:0];
    beat.contributor = contributor[7:0];
    beat.row_data = 1'b1;
    return beat;
  endfunction

  function automatic beat_t mantissa_beat(int contributor, int chunk, int block, int half);
    beat_t beat;
    beat = '0;
    beat.header[10:0] = block[10:0];
    beat.header[HDR_HALF] = half[0];
    beat.header[HDR_PARITY] = chunk[0];
    beat.header[HDR_KIND_LSB +: 2] = KIND_MANT;
    beat.chunk = chunk[15:0];
    beat.contributor = contributor[7:0];
    beat.wait_row = 1'b1;
    beat.wait_window = 1'b1;
    return beat;
  endfunction

  function automatic logic [255:0] beat_data(beat_t beat);
    logic [255:0] data;
    int value;
    int block;
    int count;
    block = beat.header[10:0];
    count = beat.row_data ? lanes_per_beat : lanes_per_beat / 2;
    data = '0;
    for (int i = 0; i < count; i++) begin
      if (beat.row_data)
        value = exponent_of(beat.contributor, beat.chunk, 32 * (block >> 5) + i);
      else
        value = mantissa_of(beat.contributor, beat.chunk, block, 16 * beat.header[HDR_HALF] + i);
      if (beat.row_data)
        data[8*i +: 8] = value[7:0];
      else
        data[16*i +: 16] = value[15:0];
    end
    return data;
  endfunction

  // CYCLE COUNT
  longint edge_count = 0;            // rising core edges so far; a value driven now is sampled at edge_count + 1

  always @(posedge core_clk)
    edge_count++;

  // RESET BOOKKEEPING
  bit core_in_reset = 1'b1;
  longint core_fall_edge = 0;
  longint core_rise_edge = -100;
  int reset_quiet_start = 6;         // edge after the fall from which crd and egress valid are low
  int reset_credit_start = 5;        // edge after the rise that samples the first returned credit
  int reset_credit_latest = 5;
  int reset_credits [4];             // credits of the reset return seen so far
  longint first_credit_edge [4];

  // INGRESS SENDERS
  beat_t link_queue [4][$];
  int credits [4];
  bit link_hold [4];
  longint last_send_edge [4];
  longint expected_credit [4][$];
  longint marked_edge = 0;
  bit strict_credit = 1'b0;
  int unsigned noise = 32'h0bad_5eed;

  int contrib = 1;
  int slice_contrib [4] = '{1, 1, 1, 1};
  int proto_expected = 0;
  int mant_beats_sent = 0;
  int pending_rows = 0;
  int pending_blocks = 0;
  int results_seen = 0;

  int row_returned_chunk [2][64];
  int received_chunk [2][2048];
  int pass_chunk [2] = '{0, 1};
  int window_base = 0;

  // ORDER AND LATENCY RECORDS
  int row_link [128];
  bit row_single [128];
  int block_link [4096];
  bit block_single [4096];
  longint block_last_edge [4096];
  int row_order [4][$];
  int block_order [4][$];
  longint worst_latency = 0;

  function automatic bit result_received(int running);
    if (running < window_base)
      return 1'b1;
    return received_chunk[(running >> 11) & 1][running & 2047] >= (running >> 11);
  endfunction

  function automatic bit beat_ready(int link, beat_t beat);
    int parity;
    int block;
    if (beat.gap != 0 && edge_count + 1 - last_send_edge[link] < beat.gap)
      return 1'b0;
    if (beat.header[HDR_KIND_LSB +: 2] != KIND_MANT || beat.no_credit)
      return 1'b1;
    parity = beat.header[HDR_PARITY];
    block = beat.header[10:0];
    if (beat.wait_row && row_returned_chunk[parity][block >> 5] < int'(beat.chunk))
      return 1'b0;
    if (beat.wait_window && !result_received(2048 * int'(beat.chunk) + block - 256))
      return 1'b0;
    return 1'b1;
  endfunction

  // Feeds the model with a beat that the engine samples at the next edge.
  task automatic accept_beat(int link, beat_t beat, logic [255:0] data);
    int kind;
    int parity;
    int block;
    int half;
    int row;
    int key;
    bit fresh;
    bit completed;
    int outcome;
    longint sample;
    sample = edge_count + 1;
    kind = beat.header[HDR_KIND_LSB +: 2];
    parity = beat.header[HDR_PARITY];
    block = beat.header[10:0];
    half = beat.header[HDR_HALF];
    if (beat.no_credit) begin
      proto_expected++;
      return;
    end
    if (strict_credit)
      expected_credit[link].push_back(sample + 3);
    if (kind == KIND_EXP) begin
      row = block >> 5;
      key = 64 * parity + row;
      if (model.row_reports[parity][row] == 0) begin
        row_link[key] = link;
        row_single[key] = 1'b1;
      end else if (row_link[key] != link) begin
        row_single[key] = 1'b0;
      end
      model.exponent_beat(parity, row, data, completed);
      if (completed) begin
        row_order[row & 3].push_back(key);
        pending_rows++;
      end
    end else if (kind == KIND_MANT) begin
      key = 2048 * parity + block;
      fresh = model.half_reports[parity][block][0] == 0 && model.half_reports[parity][block][1] == 0;
      model.mantissa_beat(parity, block, half, data, outcome);
      if (outcome != 1) begin
        if (fresh) begin
          block_link[key] = link;
          block_single[key] = 1'b1;
        end else if (block_link[key] != link) begin
          block_single[key] = 1'b0;
        end
      end
      if (outcome == 2) begin
        block_order[block & 3].push_back(key);
        block_last_edge[key] = sample;
        pending_blocks++;
      end
      mant_beats_sent++;
    end else begin
      proto_expected++;
    end
  endtask

  task automatic drive_link(int link);
    beat_t head;
    bit send;
    send = 1'b0;
    if (!core_in_reset && link_queue[link].size() != 0 && !link_hold[link]) begin
      head = link_queue[link][0];
      if ((credits[link] > 0 || head.no_credit) && beat_ready(link, head))
        send = 1'b1;
    end
    if (send) begin
      void'(link_queue[link].pop_front());
      ing_valid[link] = 1'b1;
      ing_header[link] = head.header;
      ing_data[link] = beat_data(head);
      if (!head.no_credit)
        credits[link]--;
      last_send_edge[link] = edge_count + 1;
      if (head.mark)
        marked_edge = edge_count + 1;
      if (verbose)
        $display("%0t ing%0d edge %0d header %h credits %0d", $time, link, edge_count + 1, head.header,
                 credits[link]);
      accept_beat(link, head, ing_data[link]);
    end else begin
      // Idle cycles carry noise, since only valid qualifies a beat.
      noise = mix(noise + 1);
      ing_valid[link] = 1'b0;
      ing_header[link] = noise;
      ing_data[link] = {8{mix(noise ^ 32'h55)}};
    end
  endtask

  // CREDIT CHECKS
  task automatic watch_credit(int link);
    longint sample;
    longint after_rise;
    sample = edge_count + 1;
    after_rise = sample - core_rise_edge;
    if (core_in_reset) begin
      if (crd[link] && sample - core_fall_edge >= reset_quiet_start)
        fail($sformatf("crd[%0d] high during core reset", link));
      return;
    end
    if (reset_credits[link] < BUFFER_DEPTH) begin
      if (!crd[link]) begin
        if (reset_credits[link] != 0 || after_rise >= reset_credit_latest)
          fail($sformatf("credit %0d of the reset return missing on link %0d", reset_credits[link], link));
      end else begin
        if (reset_credits[link] == 0) begin
          first_credit_edge[link] = sample;
          if (after_rise < reset_credit_start)
            fail($sformatf("crd[%0d] high %0d edges after the core reset rose", link, after_rise));
        end
        reset_credits[link]++;
      end
    end
    if (crd[link]) begin
      if (verbose)
        $display("%0t crd%0d edge %0d, %0d after the rise", $time, link, sample, after_rise);
      credits[link]++;
      if (credits[link] > BUFFER_DEPTH)
        fail($sformatf("link %0d returned a credit that was not owed", link));
    end
    if (strict_credit && reset_credits[link] == BUFFER_DEPTH && sample > first_credit_edge[link] + 8) begin
      if (crd[link]) begin
        if (expected_credit[link].size() == 0 || expected_credit[link][0] != sample)
          fail($sformatf("link %0d credit at edge %0d, expected at %0d", link, sample,
                         expected_credit[link].size() ? expected_credit[link][0] : -1));
        if (expected_credit[link].size() != 0)
          void'(expected_credit[link].pop_front());
      end else if (expected_credit[link].size() != 0 && expected_credit[link][0] <= sample) begin
        fail($sformatf("link %0d credit for the beat of edge %0d is late", link,
                       expected_credit[link][0] - 3));
        void'(expected_credit[link].pop_front());
      end
    end
  endtask

  // EGRESS SCOREBOARD
  logic [31:0] last_header [4];
  logic [EGR_WIDTH-1:0] last_data [4];
  bit have_last [4];
  int item_left [4];                 // beats still due of the result or row in progress
  int item_beat [4];
  int item_key [4];
  bit item_row [4];

  function automatic logic [31:0] expected_header(bit is_row, int key, int beat);
    int parity;
    int index;
    parity = is_row ? key / 64 : key / 2048;
    index = is_row ? key % 64 : key % 2048;
    if (is_row)
      return row_header(index, parity, beat);
    return result_header(index, parity, beat, model.result_overflow[parity][index],
                         model.result_exponent[parity][index]);
  endfunction

  function automatic logic [EGR_WIDTH-1:0] expected_data(bit is_row, int key, int beat);
    int parity;
    int index;
    parity = is_row ? key / 64 : key / 2048;
    index = is_row ? key % 64 : key % 2048;
    if (is_row)
      return row_data(model.row_result[parity][index], beat);
    return result_data(model.result_values(parity, index), beat);
  endfunction

  task automatic compare_beat(int link, logic [31:0] header, logic [EGR_WIDTH-1:0] data);
    logic [31:0] want_header;
    logic [EGR_WIDTH-1:0] want_data;
    string what;
    want_header = expected_header(item_row[link], item_key[link], item_beat[link]);
    want_data = expected_data(item_row[link], item_key[link], item_beat[link]);
    what = item_row[link] ? $sformatf("row %0d:%0d", item_key[link] / 64, item_key[link] % 64)
                          : $sformatf("block %0d:%0d", item_key[link] / 2048, item_key[link] % 2048);
    if (header !== want_header)
      fail($sformatf("egr%0d %s beat %0d header %h, expected %h", link, what, item_beat[link], header,
                     want_header));
    if (data !== want_data)
      for (int i = 0; i < EGR_WIDTH / 16; i++)
        if (data[16*i +: 16] !== want_data[16*i +: 16]) begin
          fail($sformatf("egr%0d %s beat %0d lane %0d is %h, expected %h", link, what, item_beat[link], i,
                         data[16*i +: 16], want_data[16*i +: 16]));
          break;
        end
  endtask

  // Items whose beats all came on one link leave in that link's order.
  task automatic check_order(int link, int key, bit is_row);
    int position;
    int other;
    int length;
    bit single;
    int source;
    position = -1;
    length = is_row ? row_order[link].size() : block_order[link].size();
    for (int i = 0; i < length; i++)
      if ((is_row ? row_order[link][i] : block_order[link][i]) == key) begin
        position = i;
        break;
      end
    single = is_row ? row_single[key] : block_single[key];
    source = is_row ? row_link[key] : block_link[key];
    for (int i = 0; i < position; i++) begin
      other = is_row ? row_order[link][i] : block_order[link][i];
      if (is_row && (other / 64 != key / 64))
        continue;
      if (single && (is_row ? row_single[other] : block_single[other])
          && (is_row ? row_link[other] : block_link[other]) == source)
        fail($sformatf("egr%0d %s %0d left before %0d, which completed first", link,
                       is_row ? "row" : "block", key, other));
    end
    if (position >= 0) begin
      if (is_row)
        row_order[link].delete(position);
      else
        block_order[link].delete(position);
    end
  endtask

  task automatic start_item(int link, logic [31:0] header, logic [EGR_WIDTH-1:0] data, longint sample);
    int kind;
    int parity;
    int index;
    int key;
    longint latency;
    kind = header[EGR_KIND_LSB +: 2];
    parity = header[EGR_PARITY];
    if (kind == KIND_EXP) begin
      index = header[10:5];
      key = 64 * parity + index;
      if (header[4:0] != 5'd0 || (index & 3) != link || !model.row_pending[parity][index]) begin
        fail($sformatf("egr%0d unexpected row header %h", link, header));
        return;
      end
      check_order(link, key, 1'b1);
      item_row[link] = 1'b1;
      item_left[link] = ROW_BEATS;
    end else if (kind == KIND_MANT) begin
      index = header[10:0];
      key = 2048 * parity + index;
      if ((index & 3) != link || !model.block_pending[parity][index]) begin
        fail($sformatf("egr%0d unexpected result header %h", link, header));
        return;
      end
      check_order(link, key, 1'b0);
      latency = sample - block_last_edge[key];
      if (latency > worst_latency)
        worst_latency = latency;
      item_row[link] = 1'b0;
      item_left[link] = RESULT_BEATS;
    end else begin
      fail($sformatf("egr%0d header %h has kind %b", link, header, kind[1:0]));
      return;
    end
    item_key[link] = key;
    item_beat[link] = 0;
    next_beat(link, header, data);
  endtask

  task automatic next_beat(int link, logic [31:0] header, logic [EGR_WIDTH-1:0] data);
    int parity;
    int index;
    compare_beat(link, header, data);
    item_beat[link]++;
    item_left[link]--;
    if (item_left[link] != 0)
      return;
    if (item_row[link]) begin
      parity = item_key[link] / 64;
      index = item_key[link] % 64;
      model.row_sent(parity, index);
      row_returned_chunk[parity][index] = pass_chunk[parity];
      pending_rows--;
    end else begin
      parity = item_key[link] / 2048;
      index = item_key[link] % 2048;
      model.result_sent(parity, index);
      received_chunk[parity][index] = pass_chunk[parity];
      pending_blocks--;
      results_seen++;
    end
  endtask

  task automatic watch_egress(int link);
    logic valid;
    logic [31:0] header;
    logic [EGR_WIDTH-1:0] data;
    longint sample;
    sample = edge_count + 1;
    valid = egr_valid[link];
    header = egr_header[link];
    data = egr_data[link];
    // Outputs are unknown until the first reset has acted.
    if (core_rise_edge < 0 && sample - core_fall_edge < reset_quiet_start)
      return;
    if (core_in_reset && sample - core_fall_edge >= reset_quiet_start
        || !core_in_reset && reset_credits[link] == 0) begin
      if (valid !== 1'b0)
        fail($sformatf("egr%0d_valid is %b during core reset", link, valid));
      item_left[link] = 0;
      have_last[link] = 1'b0;
      return;
    end
    if (valid === 1'b1) begin
      if (verbose)
        $display("%0t egr%0d edge %0d header %h", $time, link, sample, header);
      if (header[11] !== 1'b0 || header[23:18] !== 6'd0)
        fail($sformatf("egr%0d header %h has reserved bits set", link, header));
      if (item_left[link] != 0)
        next_beat(link, header, data);
      else
        start_item(link, header, data, sample);
      last_header[link] = header;
      last_data[link] = data;
      have_last[link] = 1'b1;
    end else begin
      if (valid !== 1'b0)
        fail($sformatf("egr%0d_valid is %b", link, valid));
      if (item_left[link] != 0) begin
        if (!core_in_reset)
          fail($sformatf("egr%0d beats of one item are not consecutive", link));
        item_left[link] = 0;
      end
      if (have_last[link] && (header !== last_header[link] || data !== last_data[link]))
        fail($sformatf("egr%0d changed to header %h while valid was low", link, header));
    end
    // Held values are undefined from the start of a core reset to the next beat.
    if (core_in_reset)
      have_last[link] = 1'b0;
  endtask

  // MEASUREMENT
  bit measuring = 1'b0;
  int mant_history [$];
  real edge_time [$];

  always @(negedge core_clk) begin
    for (int link = 0; link < link_count; link++)
      drive_link(link);
    for (int link = 0; link < link_count; link++) begin
      watch_credit(link);
      watch_egress(link);
    end
    if (measuring) begin
      mant_history.push_back(mant_beats_sent);
      edge_time.push_back($realtime + core_period / 2.0);
    end
  end

  // RESET HANDLING
  // The sender holds no credits while the core is in reset, and what it had queued is lost.
  always @(negedge core_rst_n) begin
    core_in_reset = 1'b1;
    core_fall_edge = edge_count;
    for (int link = 0; link < 4; link++) begin
      credits[link] = 0;
      reset_credits[link] = 0;
      link_queue[link].delete();
      expected_credit[link].delete();
    end
  end

  always @(posedge core_rst_n) begin
    core_in_reset = 1'b0;
    core_rise_edge = edge_count;
    forget_engine_state();
  end

  task automatic forget_engine_state();
    model.clear();
    contrib = 1;
    slice_contrib = '{1, 1, 1, 1};
    proto_expected = 0;
    pending_rows = 0;
    pending_blocks = 0;
    window_base = 0;
    pass_chunk = '{0, 1};
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 64; r++)
        row_returned_chunk[p][r] = -1;
      for (int b = 0; b < 2048; b++)
        received_chunk[p][b] = -1;
    end
    for (int link = 0; link < 4; link++) begin
      row_order[link].delete();
      block_order[link].delete();
      item_left[link] = 0;
    end
  endtask

  // Resets change between edges of both clocks. A reset that changes on an edge races the first
  // stage of its synchronizers, and the edge it is seen at then depends on the simulator's order.
  task automatic clear_of_edges();
    real core_phase;
    real ring_phase;
    forever begin
      core_phase = $realtime - 0.01 - (core_period / 2.0) * $floor(($realtime - 0.01) / (core_period / 2.0));
      ring_phase = $realtime - 0.01 - ring_offset - 5.0 * $floor(($realtime - 0.01 - ring_offset) / 5.0);
      if (core_phase > 0.1 && core_phase < core_period / 2.0 - 0.1 && ring_phase > 0.1 && ring_phase < 4.9)
        break;
      #0.1;
    end
  endtask

  task automatic core_reset_pulse(real length_ns);
    clear_of_edges();
    core_rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    core_rst_n = 1'b1;
    #0.01;
  endtask

  task automatic ring_reset_pulse(real length_ns);
    clear_of_edges();
    ring_rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    ring_rst_n = 1'b1;
    #0.01;
  endtask

  task automatic between_edges();
    @(negedge core_clk);
    #(core_period / 10.0);
    clear_of_edges();
  endtask

  // SEQUENCING HELPERS
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic push(int link, beat_t beat, int gap = 0);
    beat.gap = gap[15:0];
    link_queue[link].push_back(beat);
  endtask

  task automatic set_contrib(int count);
    host.write(TARGET_TOP, REG_CONTRIB, count);
    model.contrib = count;
    contrib = count;
    slice_contrib = '{count, count, count, count};
  endtask

  task automatic begin_chunk(int chunk);
    pass_chunk[chunk & 1] = chunk;
  endtask

  function automatic bit queues_empty();
    for (int link = 0; link < 4; link++)
      if (link_queue[link].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit credits_home();
    for (int link = 0; link < 4; link++)
      if (credits[link] != BUFFER_DEPTH)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_rows(int limit);
    longint deadline;
    deadline = edge_count + limit;
    while ((!queues_empty() || pending_rows != 0) && edge_count < deadline)
      @(posedge core_clk);
    if (pending_rows != 0 || !queues_empty())
      fail($sformatf("rows did not return: %0d pending", pending_rows));
  endtask

  task automatic wait_results(int chunk, int first_block, int last_block, int limit);
    longint deadline;
    bit done;
    deadline = edge_count + limit;
    do begin
      @(posedge core_clk);
      done = 1'b1;
      for (int b = first_block; b <= last_block; b++)
        if (!result_received(2048 * chunk + b)) begin
          done = 1'b0;
          break;
        end
    end while (!done && edge_count < deadline);
    if (!done)
      fail($sformatf("results of chunk %0d did not all come", chunk));
  endtask

  // Waits until every queued beat is sent, every result and row has come and every credit is back.
  task automatic drain(int limit, bit complete = 1'b1);
    longint deadline;
    deadline = edge_count + limit;
    while ((!queues_empty() || pending_rows != 0 || pending_blocks != 0 || !credits_home())
           && edge_count < deadline)
      @(posedge core_clk);
    if (!queues_empty() || pending_rows != 0 || pending_blocks != 0 || !credits_home()) begin
      fail($sformatf("no drain: queues %0d %0d %0d %0d, rows %0d, results %0d, credits %0d %0d %0d %0d",
                     link_queue[0].size(), link_queue[1].size(), link_queue[2].size(),
                     link_queue[3].size(), pending_rows, pending_blocks, credits[0], credits[1],
                     credits[2], credits[3]));
      return;
    end
    if (complete)
      for (int p = 0; p < 2; p++)
        for (int b = 0; b < 2048; b++)
          if (model.half_reports[p][b][0] != 0 || model.half_reports[p][b][1] != 0)
            fail($sformatf("block %0d:%0d was left incomplete by the test", p, b));
    core_wait(20);
  endtask

  task automatic check_registers(bit no_slot_wait);
    host.expect_read(TARGET_TOP, REG_CONTRIB, contrib, "CONTRIB");
    host.expect_read(TARGET_TOP, REG_STATUS, 0, "STATUS");
    host.expect_read(TARGET_TOP, REG_PROTO_ERRORS, proto_expected, "PROTO_ERRORS");
    if (no_slot_wait)
      host.expect_read(TARGET_TOP, REG_SLOT_WAIT, 0, "SLOT_WAIT");
    for (int s = 0; s < slice_count; s++) begin
      host.expect_read(s, SREG_CONTRIB, slice_contrib[s], "CONTRIB");
      host.expect_read(s, SREG_BLOCKS_DONE, model.blocks_done[s], "BLOCKS_DONE");
      host.expect_read(s, SREG_OVERFLOWS, model.overflows[s], "OVERFLOWS");
      host.expect_read(s, SREG_EXTRA_BEATS, model.extra_beats[s], "EXTRA_BEATS");
    end
  endtask

  task automatic read_register(int target, int address, output int value);
    logic [31:0] data;
    host.read(target, address, data);
    value = data;
  endtask

  // TRAFFIC PATTERNS
  // Contributor c uses link c mod 4 unless a pattern says otherwise.
  task automatic queue_rows(int chunk, int first_row, int last_row, int gap = 0);
    for (int row = first_row; row <= last_row; row++)
      for (int c = 0; c < contrib; c++)
        push(c % 4, exponent_beat(c, chunk, row), gap);
  endtask

  task automatic queue_blocks(int chunk, int first_block, int last_block, int gap = 0);
    for (int block = first_block; block <= last_block; block++)
      for (int c = 0; c < contrib; c++) begin
        push(c % 4, mantissa_beat(c, chunk, block, 0), gap);
        push(c % 4, mantissa_beat(c, chunk, block, 1), gap);
      end
  endtask

  // Each link sends to a different slice in every cycle.
  task automatic queue_blocks_staggered(int chunk, int first_quad, int last_quad);
    for (int link = 0; link < link_count; link++)
      for (int quad = first_quad; quad <= last_quad; quad++)
        for (int c = link; c < contrib; c += 4)
          for (int half = 0; half < halves; half++)
            for (int k = 0; k < link_count; k++)
              push(link, mantissa_beat(c, chunk, 4 * quad + ((link + k) & 3), half));
  endtask

  // Beats of each contributor go to drawn links in drawn half order.
  task automatic queue_blocks_random(int chunk, int first_block, int last_block);
    int unsigned draw;
    for (int block = first_block; block <= last_block; block++)
      for (int c = 0; c < contrib; c++) begin
        draw = hash(11, chunk, block, c);
        push(draw % 4, mantissa_beat(c, chunk, block, draw[8]));
        push((draw >> 4) % 4, mantissa_beat(c, chunk, block, !draw[8]), draw[12] ? 0 : draw[14:13]);
      end
  endtask

  task automatic load_vectors();
    logic [31:0] words [0:34*64-1];
    for (int i = 0; i < 34 * 64; i++)
      words[i] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/normalizer_edges.hex", words);
    vector_count = 0;
    while (vector_count < 64 && words[34 * vector_count] != 32'hFFFF_FFFF) begin
      vector_contrib[vector_count] = words[34 * vector_count];
      vector_exponent[vector_count] = words[34 * vector_count + 1];
      for (int i = 0; i < 32; i++)
        vector_sum[vector_count][i] = int'(signed'(words[34 * vector_count + 2 + i]));
      vector_count++;
    end
    if (vector_count < 4)
      fail($sformatf("only %0d normalizer vectors were read", vector_count));
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int first;
    int last;
    int begin_index;
    int end_index;
    real elements;
    real idle_start;
    set_contrib(8);
    exp_high = 240;
    amp_low = 6;
    begin_chunk(0);
    queue_rows(0, 0, 63);
    wait_rows(4000);

    measuring = 1'b1;
    mant_history.delete();
    edge_time.delete();
    queue_blocks_staggered(0, 0, 511);
    drain(30000);
    measuring = 1'b0;

    first = 0;
    while (first < mant_history.size() && mant_history[first] == mant_history[0])
      first++;
    last = mant_history.size() - 1;
    while (last > 0 && mant_history[last - 1] == mant_history[last])
      last--;
    begin_index = first + 200;
    end_index = last - 200;
    if (end_index <= begin_index + 1000) begin
      fail("the steady window of the workload is too short");
    end else begin
      elements = 16.0 * (mant_history[end_index] - mant_history[begin_index]) / (end_index - begin_index);
      $display("FIGURE elements_per_cycle %0.2f", elements);
      $display("FIGURE busy_start_ns %0.1f", edge_time[begin_index]);
      $display("FIGURE busy_end_ns %0.1f", edge_time[end_index]);
    end

    idle_start = $realtime;
    core_wait(3000);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_registers(1'b0);
  endtask

  // RUN: LATENCY
  // Beats are spaced so that no two meet anywhere, and every credit comes back at k + 3.
  task automatic run_latency();
    int link;
    strict_credit = 1'b1;
    exp_high = 200;

    // one contributor
    begin_chunk(0);
    for (int row = 0; row < 2; row++)
      push(0, exponent_beat(0, 0, row), 4);
    wait_rows(400);
    for (int block = 0; block < rows_per_chunk; block++) begin
      link = (block + block / 4) & 3;
      push(link, mantissa_beat(0, 0, block, block & 1), 4);
      if (block % 8 < 4) begin
        push(link, mantissa_beat(0, 0, block, !(block & 1)), block % 3 == 0 ? 1 : 9);
      end else begin
        core_wait(3 + block % 3);
        push((link + 1) & 3, mantissa_beat(0, 0, block, !(block & 1)));
      end
      drain(300);
    end

    // two contributors, the last beat on each link in turn
    set_contrib(2);
    window_base = 2048;
    begin_chunk(1);
    for (int row = 0; row < 2; row++)
      for (int c = 0; c < contrib; c++)
        push(0, exponent_beat(c, 1, row), 4);
    wait_rows(400);
    for (int block = 0; block < rows_per_chunk; block++) begin
      link = block & 3;
      push((link + 1) & 3, mantissa_beat(1, 1, block, 0));
      core_wait(3);
      push((link + 2) & 3, mantissa_beat(0, 1, block, 1));
      core_wait(3);
      push((link + 3) & 3, mantissa_beat(1, 1, block, 1));
      drain(300, 1'b0);
      push(link, mantissa_beat(0, 1, block, 0));
      drain(300);
    end
    strict_credit = 1'b0;
    $display("FIGURE latency_cycles %0d", worst_latency);
    check_registers(1'b1);
  endtask

  // RUN: C = 1
  task automatic run_c1();
    int pattern;
    int block;
    set_contrib(1);
    amp_low = 1;
    begin_chunk(0);
    for (int row = 0; row < rows_per_chunk; row++)
      push(row & 3, exponent_beat(0, 0, row));

    // chunk 0 pass 2, with the rows of chunk 1 entering after 64 quads, a slice's rows together
    begin_chunk(1);
    for (int quad = 0; quad < 512; quad++) begin
      pattern = quad % 3;
      for (int link = 0; link < link_count; link++) begin
        if (pattern == 0) begin
          push(link, mantissa_beat(0, 0, 4 * quad + link, 0));
          push(link, mantissa_beat(0, 0, 4 * quad + link, 1));
        end else if (pattern == 1) begin
          push(link, mantissa_beat(0, 0, 4 * quad + link, 1));
          push(link, mantissa_beat(0, 0, 4 * quad + link, 0));
        end else begin
          // both halves of a block reach its slice in the same cycle
          block = 4 * quad + (link & 2);
          push(link, mantissa_beat(0, 0, block, link & 1));
          push(link, mantissa_beat(0, 0, block + 1, link & 1));
        end
      end
      if (quad == 64)
        for (int link = 0; link < link_count; link++)
          for (int row = link; row < rows_per_chunk; row += 4)
            push(0, exponent_beat(0, 1, row));
    end
    queue_blocks_random(1, 0, 2047);

    // chunk 2 once every result of chunk 0 is in
    wait_results(0, 0, 2047, 20000);
    begin_chunk(2);
    for (int row = 0; row < rows_per_chunk / 4; row++)
      push(row & 3, exponent_beat(0, 2, row));
    queue_blocks_random(2, 0, 511);
    drain(20000);

    // two contributors, with rows of the next chunk among the blocks
    set_contrib(2);
    amp_low = 8;
    window_base = 3 * 2048;
    begin_chunk(3);
    queue_rows(3, 0, 15);
    wait_rows(2000);
    begin_chunk(4);
    for (int quad = 0; quad < 128; quad++) begin
      queue_blocks_staggered(3, quad, quad);
      if (quad % 8 == 4)
        for (int c = 0; c < contrib; c++)
          push(c, exponent_beat(c, 4, quad / 8));
    end
    drain(20000);
    check_registers(1'b0);
  endtask

  // RUN: C = 64
  task automatic run_c64();
    set_contrib(64);
    amp_low = 16;
    high_exp_rows = 2;
    begin_chunk(0);
    queue_rows(0, 0, 3);
    wait_rows(3000);
    queue_blocks_staggered(0, 0, 31);
    drain(30000);

    high_exp_rows = 0;
    amp_low = 10;
    exp_high = 200;
    window_base = 2048;
    begin_chunk(1);
    queue_rows(1, 0, 0);
    queue_blocks_random(1, 0, 15);
    drain(20000);
    check_registers(1'b1);
  endtask

  // RUN: DR ROWS
  // Claims of early rows meet the last reports of late rows on the same table. Link 3's
  // contributor reports two rows late, so its report is the last of each row.
  task automatic run_dr_rows();
    int lag;
    int pair_block [4];
    set_contrib(4);
    amp_low = 8;
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      begin_chunk(chunk);
      for (int link = 0; link < link_count; link++) begin
        lag = (link == 3) ? 2 : 0;
        for (int row = 0; row < 4 - lag; row++)
          push(link, exponent_beat(link, chunk, row));
        for (int step = 4; step < rows_per_chunk + 4; step++) begin
          if (step - lag < 64)
            push(link, exponent_beat(link, chunk, step - lag));
          for (int block = 32 * (step - 4); block < 32 * (step - 3); block += 8) begin
            push(link, mantissa_beat(link, chunk, block, 0));
            push(link, mantissa_beat(link, chunk, block, 1));
            push(link, mantissa_beat(link, chunk, block + 1, 1));
            push(link, mantissa_beat(link, chunk, block + 1, 0));
          end
        end
      end
      for (int block = 0; block < (chunk == 0 ? 2048 : 512); block++)
        if ((block & 7) > 1)
          for (int link = 0; link < link_count; link++) begin
            push(link, mantissa_beat(link, chunk, block, 0));
            push(link, mantissa_beat(link, chunk, block, 1));
          end
      drain(40000);
    end

    // forwarding between rows one bit apart, at C = 2
    set_contrib(2);
    begin_chunk(chunk_count);
    queue_rows(chunk_count, 0, 55);
    wait_rows(4000);
    for (int row_bit = 0; row_bit < row_bits; row_bit++) begin
      window_base = 2048 * chunk_count + 256 * row_bit;
      for (int variant = 0; variant < pair_variants; variant++)
        for (int slice = 0; slice < slice_count; slice++)
          queue_forward_pair(chunk_count, slice, row_bit, variant);
      drain(4000);
    end

    // Two links each hold an exponent beat for one table with a claim of an earlier, returned row
    // of that table behind it, twice over. The claim reads must not keep the table from the
    // updates. Every pair of links, at C = 1, with blocks of rows 0 to 3 on four slices.
    set_contrib(1);
    pair_block = '{1, 34, 67, 96};
    for (int pair = 0; pair < 6; pair++) begin
      int first;
      int second;
      int chunk;
      first = (pair < 3) ? 0 : (pair < 5) ? 1 : 2;
      second = (pair < 3) ? pair + 1 : (pair < 5) ? pair - 1 : 3;
      chunk = chunk_count + 1 + pair;
      window_base = 2048 * chunk;
      begin_chunk(chunk);
      queue_rows(chunk, 0, 3);
      wait_rows(500);
      for (int k = 0; k < 2; k++) begin
        push(first, exponent_beat(0, chunk, 10 + 2 * k));
        push(first, mantissa_beat(0, chunk, pair_block[2 * k], 0));
        push(second, exponent_beat(0, chunk, 11 + 2 * k));
        push(second, mantissa_beat(0, chunk, pair_block[2 * k + 1], 0));
      end
      for (int k = 0; k < 4; k++)
        push(k, mantissa_beat(0, chunk, pair_block[k], 1), 20);
      drain(2000);
    end
    check_registers(1'b0);
  endtask

  // Rows are {slot, half} with the slot from block bits 7 to 2, so rows that differ in bit k
  // above 0 belong to blocks 2^(k+1) apart, which share a window only within the group of blocks
  // 256k to 256k + 255. Variants give the distance and which row goes first.
  task automatic queue_forward_pair(int chunk, int slice, int row_bit, int variant);
    int distance;
    int slot;
    int block [2];
    int half [2];
    int first;
    distance = 1 + variant / 2;
    first = variant & 1;
    if (row_bit == 0) begin
      block[0] = 4 * variant + slice;
      block[1] = block[0];
      half[0] = 0;
      half[1] = 1;
    end else begin
      slot = ((variant >> (row_bit - 1)) << row_bit) | (variant & ((1 << (row_bit - 1)) - 1));
      block[0] = 256 * row_bit + 4 * slot + slice;
      block[1] = block[0] + (4 << (row_bit - 1));
      half[0] = slice & 1;
      half[1] = slice & 1;
    end

    // first beats of both rows, then the pair, then the other halves
    for (int i = 0; i < halves; i++) begin
      push(slice, mantissa_beat(0, chunk, block[i], half[i]));
      if (row_bit != 0)
        push(slice, mantissa_beat(0, chunk, block[i], !half[i]));
    end
    push(slice, mantissa_beat(1, chunk, block[first], half[first]), 5);
    push(slice, mantissa_beat(1, chunk, block[!first], half[!first]), distance);
    if (row_bit != 0)
      for (int i = 0; i < halves; i++)
        push(slice, mantissa_beat(1, chunk, block[i], !half[i]), 5);
  endtask

  // RUN: DR NORM
  task automatic run_dr_norm();
    int placed;
    load_vectors();
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      set_contrib(chunk == 0 ? 3 : 64);
      window_base = 2048 * chunk;
      begin_chunk(chunk);
      directed_chunk = chunk;
      placed = 0;
      for (int b = 0; b < 2048; b++)
        directed_vector[b] = -1;
      for (int v = 0; v < vector_count; v++)
        if (vector_contrib[v] == contrib) begin
          directed_vector[placed] = v;
          placed++;
        end
      queue_rows(chunk, 0, (placed - 1) / 32);
      queue_blocks(chunk, 0, placed - 1);
      drain(20000);
    end

    // C = 8 at full scale, so results need shifts
    directed_chunk = -1;
    set_contrib(8);
    amp_low = 16;
    exp_low = 0;
    exp_high = 255;
    window_base = 2 * 2048;
    begin_chunk(2);
    queue_rows(2, 0, 3);
    wait_rows(2000);
    queue_blocks_staggered(2, 0, 31);
    drain(20000);

    // fit window edges of shifts 1 to 6, each at the least C whose sums reach them
    exp_high = 200;
    for (int shift = 1; shift <= widest_fit_shift; shift++) begin
      set_contrib((1 << shift) + 1);
      window_base = 2048 * (2 + shift);
      begin_chunk(2 + shift);
      fit_chunk = 2 + shift;
      fit_shift = shift;
      queue_rows(fit_chunk, 0, 4);
      queue_blocks(fit_chunk, 0, 159);
      drain(20000);
    end
    fit_chunk = -1;
    check_registers(1'b1);
  endtask

  // RUN: DR WINDOW
  task automatic run_dr_window();
    int slot_wait;
    int measured;
    longint wait_start;
    longint wait_end;

    // a fast contributor at the window limit across a chunk boundary
    set_contrib(2);
    amp_low = 8;
    window_base = 1792;
    begin_chunk(0);
    begin_chunk(1);
    for (int row = rows_per_chunk - 8; row < rows_per_chunk; row++)
      for (int c = 0; c < contrib; c++)
        push(c, exponent_beat(c, 0, row));
    for (int row = 0; row < rows_per_chunk / 16; row++)
      for (int c = 0; c < contrib; c++)
        push(c, exponent_beat(c, 1, row));
    for (int n = 1792; n < 2048 + 128; n++) begin
      push(0, mantissa_beat(0, n >> 11, n & 2047, 0));
      push(0, mantissa_beat(0, n >> 11, n & 2047, 1));
      push(1, mantissa_beat(1, n >> 11, n & 2047, n & 1), 4);
      push(1, mantissa_beat(1, n >> 11, n & 2047, !(n & 1)), 4);
    end
    drain(20000);
    read_register(TARGET_TOP, REG_SLOT_WAIT, slot_wait);
    $display("slot waits at the window limit: %0d", slot_wait);
    host.write(TARGET_TOP, REG_SLOT_WAIT, 32'h1234);
    host.expect_read(TARGET_TOP, REG_SLOT_WAIT, 0, "SLOT_WAIT after clearing");

    // a contributor breaks the window rule, and its beat waits for the slot
    window_base = 4096;
    begin_chunk(2);
    queue_rows(2, 0, 8);
    wait_rows(2000);
    link_hold[1] = 1'b1;
    push(0, mantissa_beat(0, 2, 4, 0));
    push(0, mantissa_beat(0, 2, 4, 1));
    push(0, marked(outside_window(mantissa_beat(0, 2, 260, 0))), 2);
    push(0, mantissa_beat(0, 2, 5, 0));
    push(0, mantissa_beat(0, 2, 5, 1));
    push(0, outside_window(mantissa_beat(0, 2, 260, 1)));
    core_wait(30);
    wait_start = marked_edge;
    if (link_queue[0].size() != 0 || model.half_reports[0][260][0] != 1)
      fail("the colliding beat was not sent");
    check_status(4'b0001);
    core_wait(400);
    check_status(4'b0001);
    link_hold[1] = 1'b0;
    push(1, mantissa_beat(1, 2, 4, 0));
    push(1, mantissa_beat(1, 2, 4, 1));
    while (!result_received(4096 + 4))
      @(posedge core_clk);
    wait_end = edge_count;
    push(1, mantissa_beat(1, 2, 260, 1));
    push(1, mantissa_beat(1, 2, 260, 0));
    push(1, mantissa_beat(1, 2, 5, 0));
    push(1, mantissa_beat(1, 2, 5, 1));
    drain(4000);
    measured = wait_end - wait_start;
    read_register(TARGET_TOP, REG_SLOT_WAIT, slot_wait);
    $display("slot waits of one link: %0d over %0d cycles", slot_wait, measured);
    if (slot_wait < measured - 8 || slot_wait > measured + 8)
      fail($sformatf("SLOT_WAIT is %0d for a wait of about %0d cycles", slot_wait, measured));

    // two links wait in the same cycles
    host.write(TARGET_TOP, REG_SLOT_WAIT, 0);
    link_hold[2] = 1'b1;
    push(0, mantissa_beat(0, 2, 8, 0));
    push(0, mantissa_beat(0, 2, 8, 1));
    push(0, outside_window(mantissa_beat(0, 2, 264, 0)), 2);
    core_wait(10);
    push(1, marked(outside_window(mantissa_beat(1, 2, 264, 1))));
    core_wait(40);
    wait_start = marked_edge;
    core_wait(300);
    link_hold[2] = 1'b0;
    push(2, mantissa_beat(1, 2, 8, 0));
    push(2, mantissa_beat(1, 2, 8, 1));
    while (!result_received(4096 + 8))
      @(posedge core_clk);
    wait_end = edge_count;
    push(2, mantissa_beat(1, 2, 264, 0));
    push(2, mantissa_beat(0, 2, 264, 1));
    drain(4000);
    measured = 2 * (wait_end - wait_start);
    read_register(TARGET_TOP, REG_SLOT_WAIT, slot_wait);
    $display("slot waits of two links: %0d over about %0d link cycles", slot_wait, measured);
    if (slot_wait < measured - 20 || slot_wait > measured + 20)
      fail($sformatf("SLOT_WAIT is %0d for two waits of about %0d cycles together", slot_wait, measured));
    host.write(TARGET_TOP, REG_SLOT_WAIT, 0);
    check_registers(1'b1);
  endtask

  task automatic check_status(logic [3:0] links_holding);
    logic [31:0] status;
    host.read(TARGET_TOP, REG_STATUS, status);
    if (status[7:4] !== links_holding || status[31:9] !== '0)
      fail($sformatf("STATUS %h, expected links %b holding beats", status, links_holding));
  endtask

  // RESET CHECKS
  // Right after a core reset, one contributor sends a row on every link with the first credit.
  task automatic queue_first_beats();
    begin_chunk(0);
    for (int link = 0; link < link_count; link++)
      push(link, exponent_beat(0, 0, link));
  endtask

  task automatic check_first_beats();
    while (edge_count < core_rise_edge + reset_credit_latest + 3)
      @(posedge core_clk);
    for (int link = 0; link < link_count; link++)
      if (last_send_edge[link] != first_credit_edge[link] + 1)
        fail($sformatf("first beat after the core reset on link %0d at edge %0d, credit at %0d", link,
                       last_send_edge[link] - core_rise_edge, first_credit_edge[link] - core_rise_edge));
    wait_rows(500);
    queue_blocks_random(0, 0, 127);
    drain(4000);
  endtask

  // Waits until the ring node's view of the core reset has ended too.
  task automatic settle_after_core_reset();
    while (core_in_reset || edge_count < core_rise_edge + 12)
      @(posedge core_clk);
    host.idle_cycles(5);
  endtask

  // Counters have counted only what came after the reset.
  task automatic check_reset_values();
    host.expect_read(TARGET_TOP, REG_CONTRIB, 1, "CONTRIB after reset");
    host.expect_read(TARGET_TOP, REG_SLOT_WAIT, 0, "SLOT_WAIT after reset");
    host.expect_read(TARGET_TOP, REG_PROTO_ERRORS, 0, "PROTO_ERRORS after reset");
    for (int s = 0; s < slice_count; s++) begin
      host.expect_read(s, SREG_CONTRIB, 1, "CONTRIB after reset");
      host.expect_read(s, SREG_BLOCKS_DONE, model.blocks_done[s], "BLOCKS_DONE after reset");
      host.expect_read(s, SREG_OVERFLOWS, model.overflows[s], "OVERFLOWS after reset");
      host.expect_read(s, SREG_EXTRA_BEATS, 0, "EXTRA_BEATS after reset");
      host.expect_read(s, SREG_ROUND_MODE, 0, "ROUND_MODE after reset");
      host.expect_read(s, SREG_ROUND_SEED, 0, "ROUND_SEED after reset");
    end
  endtask

  // Blocks of earlier chunks that a run never sends count as received.
  task automatic queue_traffic(int chunk, int first_row, int last_row);
    window_base = 2048 * chunk;
    begin_chunk(chunk);
    queue_rows(chunk, first_row, last_row);
    queue_blocks_random(chunk, 32 * first_row, 32 * last_row + 31);
  endtask

  // Starts resets at a point of a register access: whole ring cycles after the request's idle
  // cycle, then core cycles. Which: 0 core, 1 ring, 2 both.
  task automatic access_with_reset(input bit write, input logic [31:0] data, input int ring_delay,
                                   input int core_delay, input int which, output bit got,
                                   output logic [1:0] status, output logic [31:0] read_data);
    longint sent;
    sent = host.idle_edge;
    fork
      host.access(write, TARGET_TOP, REG_CONTRIB, data, got, status, read_data, 1'b1);
      begin
        while (host.idle_edge == sent)
          @(negedge ring_clk);
        repeat (ring_delay) @(negedge ring_clk);
        repeat (core_delay) @(negedge core_clk);
        #(core_period / 10.0);
        fork
          if (which != 1) core_reset_pulse(80.0);
          if (which != 0) ring_reset_pulse(80.0);
        join
      end
    join
  endtask

  // Sweeps the start of a reset over every ring cycle of a write and of a read of CONTRIB.
  task automatic reset_sweep(int which);
    bit got;
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] slice_data;
    int not_ready;
    int lost;
    int last_delay;
    host.write(TARGET_TOP, REG_CONTRIB, 32'h13);
    last_delay = host.response_delay + 2;
    not_ready = 0;
    lost = 0;
    for (int delay = 0; delay <= last_delay; delay++) begin
      for (int write = 1; write >= 0; write--) begin
        host.write(TARGET_TOP, REG_CONTRIB, 32'h13);
        access_with_reset(write, 32'h2A, delay, (delay * 3) % 10, which, got, status, data);
        settle_after_core_reset();
        host.idle_cycles(6);
        if (!got)
          lost++;
        if (which == 0 && !got)
          fail($sformatf("no response to a %s cut by a core reset at %0d", write ? "write" : "read",
                         delay));
        if (got && status != STATUS_DONE && (which == 1 || status != STATUS_NOT_READY))
          fail($sformatf("status %b for an access cut by a reset at %0d", status, delay));
        if (got && status == STATUS_NOT_READY)
          not_ready++;
        if (got && !write && status == STATUS_DONE && data !== 32'h13)
          fail($sformatf("read cut at %0d returned %h", delay, data));
        host.read(TARGET_TOP, REG_CONTRIB, data);
        if (which != 1 && data !== 32'h1)
          fail($sformatf("CONTRIB is %h after a %s cut by a core reset at %0d", data,
                         write ? "write" : "read", delay));
        if (which == 1 && data !== 32'h13 && !(write && data === 32'h2A))
          fail($sformatf("CONTRIB is %h after a %s cut by a ring reset at %0d", data,
                         write ? "write" : "read", delay));
        host.read(2, SREG_CONTRIB, slice_data);
        if (slice_data !== data)
          fail($sformatf("slice CONTRIB %h differs from CONTRIB %h after a cut access", slice_data, data));
        host.expect_read(TARGET_TOP, REG_CONTRIB, data, "CONTRIB read again");
      end
    end
    $display("reset sweep %0d over %0d cycles: %0d not-ready answers, %0d lost responses", which,
             last_delay + 1, not_ready, lost);
    if (which == 0 && not_ready == 0)
      fail("no access of the sweep was answered not ready");
    if (which != 0 && lost == 0)
      fail("no response of the sweep was lost");
    contrib = (which == 1) ? data : 1;
    model.contrib = contrib;
    slice_contrib = '{contrib, contrib, contrib, contrib};
  endtask

  // A request with a hop count is forwarded with the count lowered, after its idle cycle.
  task automatic forward_check(int hop, string when);
    bit got;
    logic [47:0] frame;
    longint first_edge;
    host.send_request(1'b1, hop, TARGET_TOP, REG_CONTRIB, 32'h0005_0011);
    host.next_frame(40, got, frame, first_edge);
    if (!got)
      fail($sformatf("request with hop count %0d was not forwarded %s", hop, when));
    else if (frame !== {16'h0005, 16'h0011, host.request_word(1'b1, hop - 1, TARGET_TOP, REG_CONTRIB)})
      fail($sformatf("forwarded frame %h %s", frame, when));
    else if (first_edge <= host.idle_edge)
      fail($sformatf("forwarded frame left before the idle cycle %s", when));
    host.expect_silence(10, "after a forwarded frame");
  endtask

  // Sends one whole frame and checks each word that the node forwards.
  task automatic forward_frame(logic [15:0] header, logic [15:0] low, logic [15:0] high,
                               logic [15:0] forwarded_header);
    bit got;
    logic [47:0] frame;
    longint first_edge;
    logic [15:0] words [$];
    words.push_back(header);
    words.push_back(low);
    words.push_back(high);
    host.send_run(words);
    host.next_frame(40, got, frame, first_edge);
    if (!got || frame !== {high, low, forwarded_header})
      fail($sformatf("frame %h %h %h was forwarded as %h", high, low, header, frame));
    host.expect_silence(4, "after a forwarded frame");
  endtask

  // RUN: CORE RESET
  task automatic run_core_reset();
    bit got;
    logic [1:0] status;
    logic [31:0] data;

    // mid-traffic, with beats in flight on every link
    set_contrib(4);
    queue_traffic(0, 0, 7);
    while (mant_beats_sent < 300)
      @(posedge core_clk);
    between_edges();
    core_reset_pulse(150.0);
    queue_first_beats();
    check_first_beats();
    settle_after_core_reset();
    check_reset_values();

    // mid-traffic, with the sender holding credits and the links idle
    set_contrib(4);
    queue_traffic(1, 0, 3);
    while (mant_beats_sent < 200)
      @(posedge core_clk);
    for (int link = 0; link < link_count; link++)
      link_hold[link] = 1'b1;
    core_wait(30);
    between_edges();
    core_reset_pulse(80.0);
    for (int link = 0; link < link_count; link++)
      link_hold[link] = 1'b0;
    queue_first_beats();
    check_first_beats();
    settle_after_core_reset();
    host.expect_read(TARGET_TOP, REG_PROTO_ERRORS, 0, "PROTO_ERRORS after the reset");
    set_contrib(4);
    queue_traffic(1, 0, 3);
    drain(10000);
    check_registers(1'b1);

    // requests consumed inside a core reset are answered not ready, and frames still pass
    between_edges();
    core_rst_n = 1'b0;
    host.idle_cycles(6);
    host.access(1'b1, TARGET_TOP, REG_CONTRIB, 32'h9, got, status, data);
    if (status !== STATUS_NOT_READY)
      fail($sformatf("write during core reset answered %b", status));
    host.access(1'b0, 1, SREG_CONTRIB, 0, got, status, data);
    if (status !== STATUS_NOT_READY)
      fail($sformatf("read during core reset answered %b", status));
    forward_check(2, "during core reset");
    between_edges();
    core_rst_n = 1'b1;
    #0.01;
    settle_after_core_reset();
    check_reset_values();

    // a core reset in every cycle of a register access
    reset_sweep(0);
    set_contrib(2);
    queue_traffic(0, 0, 1);
    drain(6000);
    check_registers(1'b1);
  endtask

  // RUN: RING RESET
  task automatic run_ring_reset();
    bit got;
    logic [1:0] status;
    logic [31:0] data;
    logic [15:0] words [$];

    // mid-traffic: the links go on and the registers keep their values
    set_contrib(4);
    queue_traffic(0, 0, 7);
    while (mant_beats_sent < 300)
      @(posedge core_clk);
    fork
      host.access(1'b0, 1, SREG_CONTRIB, 0, got, status, data, 1'b1);
      begin
        host.idle_cycles(3);
        #0.3;
        ring_reset_pulse(200.0);
      end
    join
    drain(20000);
    host.idle_cycles(5);
    host.expect_read(TARGET_TOP, REG_CONTRIB, 4, "CONTRIB after a ring reset");
    check_registers(1'b1);

    // the first frame, at the fourth edge after the release, is received
    host.idle_cycles(3);
    #0.3;
    ring_reset_pulse(80.0);
    host.access(1'b0, TARGET_TOP, REG_CONTRIB, 0, got, status, data, 1'b0, host.ring_rise_edge + 4);
    if (!got || status !== STATUS_DONE || data !== 32'd4)
      fail($sformatf("first frame after the ring reset: %0d %b %h", got, status, data));

    // a release while upstream is inside a run: the node waits for an idle cycle first
    for (int variant = 0; variant < 3; variant++) begin
      host.idle_cycles(3);
      #0.3;
      fork
        ring_reset_pulse(80.0);
        begin
          #1.0;
          words.delete();
          for (int i = 0; i < 4 + variant; i++)
            words.push_back(host.request_word(1'b1, 0, TARGET_TOP, REG_CONTRIB));
          words.push_back(16'h0033);
          words.push_back(16'h0000);
          host.send_run(words, host.ring_fall_edge + 7);
        end
      join
      host.expect_silence(45, "a run across the ring reset release");
      host.expect_read(TARGET_TOP, REG_CONTRIB, 4, "CONTRIB after a run across the release");
    end

    // a frame cut by the start of a ring reset is lost
    fork
      host.send_request(1'b1, 0, TARGET_TOP, REG_CONTRIB, 32'h33);
      begin
        host.idle_cycles(1);
        #0.3;
        ring_reset_pulse(80.0);
      end
    join
    host.expect_silence(45, "a frame cut by a ring reset");
    host.expect_read(TARGET_TOP, REG_CONTRIB, 4, "CONTRIB after a cut frame");

    // a ring reset in every cycle of a register access
    reset_sweep(1);
    set_contrib(4);
    queue_traffic(1, 0, 3);
    drain(10000);
    check_registers(1'b1);
  endtask

  // RUN: RESETS AT THEIR MINIMUM LENGTH
  // Each round draws C, the moment of the reset and the offset between the two resets.
  task automatic run_resets_min();
    int unsigned draw;
    int which;
    int chunk;
    bit got;
    logic [1:0] status;
    logic [31:0] data;
    chunk = 0;
    for (int round = 0; round < 6; round++) begin
      draw = hash(21, round, 0, 0);
      which = round % 3;
      set_contrib(2 + draw % 7);
      queue_traffic(chunk, 0, 3);
      core_wait(50 + (draw >> 8) % 700);
      between_edges();
      #((draw >> 16) % 9);
      $display("round %0d: reset %0d at %0t, C %0d, %0d beats sent", round, which, $time, contrib,
               mant_beats_sent);
      fork
        if (which != 1) begin
          core_reset_pulse(80.0);
          queue_first_beats();
        end
        if (which != 0) begin
          #(which == 2 ? (draw >> 24) % 40 : 0);
          ring_reset_pulse(80.0);
        end
      join
      if (which == 1) begin
        host.access(1'b0, 3, SREG_CONTRIB, 0, got, status, data, 1'b0, host.ring_rise_edge + 4);
        if (status !== STATUS_DONE || data !== contrib)
          fail($sformatf("first frame after the ring reset: %b %h", status, data));
        drain(20000);
        chunk++;
      end else begin
        chunk = 1;
        check_first_beats();
        settle_after_core_reset();
        check_reset_values();
      end
      check_registers(1'b0);
      host.write(TARGET_TOP, REG_SLOT_WAIT, 0);
    end
    reset_sweep(2);
    set_contrib(3);
    queue_traffic(0, 0, 1);
    drain(6000);
    check_registers(1'b0);
  endtask

  // RUN: PROTOCOL ERRORS
  task automatic run_errors();
    beat_t beat;
    int slot_wait;
    bit got;
    longint first_edge;
    logic [47:0] frame;
    logic [15:0] words [$];
    logic [15:0] response_word;
    logic [15:0] field;
    int hop;

    set_contrib(2);
    amp_low = 8;
    begin_chunk(0);
    queue_rows(0, 0, 9);
    wait_rows(2000);

    // invalid kinds on every link are dropped and counted, and their credits come back
    for (int link = 0; link < link_count; link++) begin
      beat = mantissa_beat(0, 0, 3, 0);
      beat.header[HDR_KIND_LSB +: 2] = 2'b00;
      push(link, beat);
      beat.header[HDR_KIND_LSB +: 2] = 2'b11;
      push(link, beat);
    end
    // reserved header bits are ignored
    beat = mantissa_beat(0, 0, 3, 0);
    beat.header[31:15] = 17'h1_5A5A;
    push(2, beat);
    push(2, mantissa_beat(0, 0, 3, 1));
    push(3, mantissa_beat(1, 0, 3, 0));
    push(3, mantissa_beat(1, 0, 3, 1));
    drain(2000);
    host.expect_read(TARGET_TOP, REG_PROTO_ERRORS, 2 * link_count, "PROTO_ERRORS after invalid kinds");

    // a waiting head fills the buffer, and beats without credit are dropped
    link_hold[1] = 1'b1;
    push(0, mantissa_beat(0, 0, 4, 0));
    push(0, mantissa_beat(0, 0, 4, 1));
    push(0, outside_window(mantissa_beat(0, 0, 260, 0)), 2);
    for (int block = 8; block < 28; block += 4)
      push(0, mantissa_beat(0, 0, block, 0));
    // and so are beats of an invalid kind
    for (int i = 0; i < 4; i++) begin
      beat = mantissa_beat(0, 0, 8, 0);
      if (i >= 2)
        beat.header[HDR_KIND_LSB +: 2] = (i == 2) ? 2'b00 : 2'b11;
      beat.no_credit = 1'b1;
      push(0, beat, 6);
    end
    core_wait(60);
    if (credits[0] != 0 || link_queue[0].size() != 0)
      fail($sformatf("buffer fill: %0d credits, %0d beats left", credits[0], link_queue[0].size()));
    host.expect_read(TARGET_TOP, REG_PROTO_ERRORS, 2 * link_count + 4, "PROTO_ERRORS after beats without credit");
    check_status(4'b0001);
    host.write(TARGET_TOP, REG_PROTO_ERRORS, 32'hFFFF_FFFF);
    proto_expected = 0;
    host.expect_read(TARGET_TOP, REG_PROTO_ERRORS, 0, "PROTO_ERRORS after clearing");
    link_hold[1] = 1'b0;
    push(1, mantissa_beat(1, 0, 4, 0));
    push(1, mantissa_beat(1, 0, 4, 1));
    push(1, mantissa_beat(1, 0, 260, 0));
    push(1, mantissa_beat(1, 0, 260, 1));
    push(0, mantissa_beat(0, 0, 260, 1));
    for (int block = 8; block < 28; block += 4) begin
      push(0, mantissa_beat(0, 0, block, 1));
      push(1, mantissa_beat(1, 0, block, 0));
      push(1, mantissa_beat(1, 0, block, 1));
    end
    drain(4000);
    read_register(TARGET_TOP, REG_SLOT_WAIT, slot_wait);
    if (slot_wait < 100)
      fail($sformatf("SLOT_WAIT is %0d after a long forced wait", slot_wait));

    // extra beats of a full half are dropped and counted by the slice
    for (int s = 0; s < slice_count; s++) begin
      push(s, mantissa_beat(0, 0, 32 + s, s & 1));
      push(s, mantissa_beat(1, 0, 32 + s, s & 1));
      push(s, mantissa_beat(s & 1, 0, 32 + s, s & 1));
      if (s == 3)
        push(s, mantissa_beat(0, 0, 32 + s, s & 1));
      push(s, mantissa_beat(0, 0, 32 + s, !(s & 1)));
      push(s, mantissa_beat(1, 0, 32 + s, !(s & 1)));
    end
    drain(2000);
    check_registers(1'b0);

    // counters clear on any write
    host.write(TARGET_TOP, REG_SLOT_WAIT, 0);
    host.expect_read(TARGET_TOP, REG_SLOT_WAIT, 0, "SLOT_WAIT after clearing");
    for (int s = 0; s < slice_count; s++) begin
      host.write(s, SREG_BLOCKS_DONE, 32'h5);
      host.write(s, SREG_OVERFLOWS, 32'h0);
      host.write(s, SREG_EXTRA_BEATS, 32'h8000_0000);
      host.expect_read(s, SREG_BLOCKS_DONE, 0, "BLOCKS_DONE after clearing");
      host.expect_read(s, SREG_OVERFLOWS, 0, "OVERFLOWS after clearing");
      host.expect_read(s, SREG_EXTRA_BEATS, 0, "EXTRA_BEATS after clearing");
      model.blocks_done[s] = 0;
      model.overflows[s] = 0;
      model.extra_beats[s] = 0;
      host.write(s, SREG_ROUND_MODE, 32'hFFFF_FFFF);
      host.write(s, SREG_ROUND_SEED, 32'hFFFF_FFFF);
      host.expect_read(s, SREG_ROUND_MODE, 0, "ROUND_MODE");
      host.expect_read(s, SREG_ROUND_SEED, 0, "ROUND_SEED");
    end

    // a write to a read-only register is ignored and done
    host.expect_status(1'b1, TARGET_TOP, REG_STATUS, STATUS_DONE);
    host.expect_read(TARGET_TOP, REG_STATUS, 0, "STATUS after a write");

    // CONTRIB keeps seven bits, and a slice can be written alone
    host.write(TARGET_TOP, REG_CONTRIB, 32'hFFFF_FF85);
    host.expect_read(TARGET_TOP, REG_CONTRIB, 5, "CONTRIB");
    for (int s = 0; s < slice_count; s++)
      host.expect_read(s, SREG_CONTRIB, 5, "CONTRIB from the top");
    host.write(2, SREG_CONTRIB, 32'h40);
    host.expect_read(2, SREG_CONTRIB, 64, "CONTRIB of one slice");
    host.expect_read(1, SREG_CONTRIB, 5, "CONTRIB of another slice");
    host.expect_read(TARGET_TOP, REG_CONTRIB, 5, "CONTRIB after a slice write");
    set_contrib(2);

    // addresses that name no register
    host.expect_status(1'b0, TARGET_TOP, 8'h10, STATUS_NO_REGISTER);
    host.expect_status(1'b1, TARGET_TOP, 8'h02, STATUS_NO_REGISTER);
    host.expect_status(1'b0, 3, 8'h18, STATUS_NO_REGISTER);
    host.expect_status(1'b1, 0, 8'hFC, STATUS_NO_REGISTER);
    for (int target = 5; target < 8; target++)
      host.expect_status(1'b1, target, REG_CONTRIB, STATUS_NO_REGISTER);

    // runs of other lengths and frames of kind 11 are discarded
    for (int length = 1; length <= 5; length++) begin
      if (length == 3)
        continue;
      words.delete();
      words.push_back(host.request_word(1'b1, 0, TARGET_TOP, REG_CONTRIB));
      for (int i = 1; i < length; i++)
        words.push_back(i == 1 ? 16'h0007 : 16'h0000);
      host.send_run(words);
      host.expect_silence(45, $sformatf("a run of %0d words", length));
    end
    words.delete();
    words.push_back(16'hC000 | host.request_word(1'b1, 0, TARGET_TOP, REG_CONTRIB));
    words.push_back(16'h0007);
    words.push_back(16'h0000);
    host.send_run(words);
    host.expect_silence(45, "a frame of kind 11");
    host.expect_read(TARGET_TOP, REG_CONTRIB, 2, "CONTRIB after discarded runs");

    // forwarding of requests with a hop count, and of responses
    for (int hop = 1; hop < 8; hop += 3)
      forward_check(hop, "");
    response_word = 16'hA000 | host.request_word(1'b0, 0, 2, SREG_BLOCKS_DONE);
    words.delete();
    words.push_back(response_word);
    words.push_back(16'h1234);
    words.push_back(16'h5678);
    host.send_run(words);
    host.next_frame(40, got, frame, first_edge);
    if (!got || frame !== {16'h5678, 16'h1234, response_word})
      fail($sformatf("a response frame was not forwarded unchanged: %h", frame));
    host.expect_silence(10, "after a forwarded response");

    // every bit of forwarded requests and responses, as one and as zero
    for (int i = 0; i < 2 * request_fields; i++) begin
      field = (i < request_fields) ? 16'(1 << i) : ~16'(1 << (i - request_fields));
      hop = 1 + i % 7;
      forward_frame(host.request_word(i[0], hop, field[10:8], field[7:0]), 16'(1 << (i % 16)),
                    ~16'(1 << (i % 16)), host.request_word(i[0], hop - 1, field[10:8], field[7:0]));
    end
    for (int i = 0; i < 2 * response_fields; i++) begin
      field = (i < response_fields) ? 16'(1 << i) : ~16'(1 << (i - response_fields));
      response_word = {RING_RESPONSE, field[13:0]};
      forward_frame(response_word, ~16'(1 << (i % 16)), 16'(1 << (i % 16)), response_word);
    end
    host.expect_read(TARGET_TOP, REG_CONTRIB, 2, "CONTRIB after forwarded frames");
    check_registers(1'b0);
  endtask

  // MAIN
  initial begin
    for (int link = 0; link < 4; link++) begin
      ing_valid[link] = 1'b0;
      ing_header[link] = '0;
      ing_data[link] = '0;
      credits[link] = 0;
      reset_credits[link] = 0;
      link_hold[link] = 1'b0;
      last_send_edge[link] = 0;
      have_last[link] = 1'b0;
      item_left[link] = 0;
    end
    for (int b = 0; b < 2048; b++)
      directed_vector[b] = -1;
    forget_engine_state();
    #0.02;
    case (test_name)
      "workload":   watchdog_ns = 60000;
      "latency":    watchdog_ns = 60000;
      "c1":         watchdog_ns = 80000;
      "c64":        watchdog_ns = 60000;
      "dr_rows":    watchdog_ns = 80000;
      "dr_norm":    watchdog_ns = 100000;
      "dr_window":  watchdog_ns = 60000;
      "core_reset": watchdog_ns = 300000;
      "ring_reset": watchdog_ns = 300000;
      "resets_min": watchdog_ns = 300000;
      "errors":     watchdog_ns = 80000;
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
    #(100.0 + ring_offset);
    between_edges();
    core_rst_n = 1'b1;
    #3.0;
    clear_of_edges();
    ring_rst_n = 1'b1;
    #0.01;
    settle_after_core_reset();
    host.idle_cycles(4);
    case (test_name)
      "workload":   run_workload();
      "latency":    run_latency();
      "c1":         run_c1();
      "c64":        run_c64();
      "dr_rows":    run_dr_rows();
      "dr_norm":    run_dr_norm();
      "dr_window":  run_dr_window();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "resets_min": run_resets_min();
      "errors":     run_errors();
      default: ;
    endcase
    drain(10000);
    finish_run();
  end

endmodule
