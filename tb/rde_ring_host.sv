// Register ring host: drives request frames and collects what the node sends.
`timescale 1ns/1ps
module rde_ring_host (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        in_valid,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic [15:0] out_data
);

  import rde_pkg::*;

  int errors = 0;
  longint ring_edge = 0;               // rising edges so far
  longint idle_edge = 0;               // edge that sampled the idle cycle after the last run
  longint response_delay = 0;          // cycles from that idle cycle to the last response
  int unsigned noise = 32'h1234_5678;

  logic [47:0] frames [$];             // {word2, word1, word0}
  longint frame_edge [$];              // edge that sampled each frame's first word

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t ring: %s", $time, message);
  endtask

  initial begin
    in_valid = 1'b0;
    in_data = '0;
  end

  always @(posedge ring_clk)
    ring_edge++;

  // OUTPUT MONITOR
  logic [15:0] run_words [$];
  longint run_start;
  longint ring_fall_edge = 0;
  longint ring_rise_edge = -100;

  always @(negedge ring_rst_n) ring_fall_edge = ring_edge;
  always @(posedge ring_rst_n) ring_rise_edge = ring_edge;

  // A run cut by a ring reset is dropped downstream, so it is not judged.
  function automatic bit near_reset();
    return !ring_rst_n || ring_edge + 1 - ring_rise_edge <= 4;
  endfunction

  // Outputs are unknown until the first reset has acted.
  always @(negedge ring_clk)
    if (ring_edge >= 5)
      watch_output();

  task automatic watch_output();
    if (!ring_rst_n && ring_edge + 1 - ring_fall_edge >= 5 && out_valid)
      fail("ring_out_valid high during ring reset");
    if (!out_valid) begin
      if (out_data !== 16'h0)
        fail($sformatf("ring_out_data %h while idle", out_data));
      if (run_words.size() != 0) begin
        if (run_words.size() == 3) begin
          frames.push_back({run_words[2], run_words[1], run_words[0]});
          frame_edge.push_back(run_start);
        end else if (!near_reset() && ring_fall_edge < run_start - 4) begin
          fail($sformatf("ring_out run of %0d words", run_words.size()));
        end
        run_words.delete();
      end
    end else begin
      if (run_words.size() == 0)
        run_start = ring_edge + 1;
      run_words.push_back(out_data);
    end
  endtask

  // DRIVING
  task automatic idle_word();
    noise = noise * 1103515245 + 12345;
    in_valid = 1'b0;
    in_data = noise[23:8];
  endtask

  // Words go out on consecutive cycles, the first at a given edge if one is named, and an
  // idle cycle follows.
  task automatic send_run(input logic [15:0] words [$], input longint start_edge = 0);
    @(negedge ring_clk);
    while (ring_edge + 1 < start_edge)
      @(negedge ring_clk);
    if (start_edge != 0 && ring_edge + 1 != start_edge)
      fail($sformatf("run meant for edge %0d starts at %0d", start_edge, ring_edge + 1));
    foreach (words[i]) begin
      if (i != 0)
        @(negedge ring_clk);
      in_valid = 1'b1;
      in_data = words[i];
    end
    @(negedge ring_clk);
    idle_word();
    idle_edge = ring_edge + 1;
  endtask

  function automatic logic [15:0] request_word(bit write, int hop, int target, int address);
    logic [15:0] word;
    word[15:14] = write ? RING_WRITE : RING_READ;
    word[13:11] = hop[2:0];
    word[10:8] = target[2:0];
    word[7:0] = address[7:0];
    return word;
  endfunction

  task automatic send_request(input bit write, input int hop, input int target, input int address,
                              input logic [31:0] data, input longint start_edge = 0);
    logic [15:0] words [$];
    words.push_back(request_word(write, hop, target, address));
    words.push_back(write ? data[15:0] : 16'h0);
    words.push_back(write ? data[31:16] : 16'h0);
    send_run(words, start_edge);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Waits for the next frame on ring_out, up to a number of cycles after the idle cycle.
  task automatic next_frame(input int limit, output bit got, output logic [47:0] frame,
                            output longint first_edge);
    got = 1'b0;
    while (frames.size() == 0 && ring_edge < idle_edge + limit + 4)
      @(negedge ring_clk);
    if (frames.size() != 0) begin
      got = 1'b1;
      frame = frames.pop_front();
      first_edge = frame_edge.pop_front();
    end
  endtask

  // ACCESS
  // One process does every access, so the callers stay small.
  bit job_pending = 1'b0;
  bit job_write;
  int job_target;
  int job_address;
  logic [31:0] job_data;
  bit job_optional;
  longint job_start;
  bit job_got;
  logic [1:0] job_status;
  logic [31:0] job_read_data;

  task automatic access(input bit write, input int target, input int address, input logic [31:0] data,
                        output bit got, output logic [1:0] status, output logic [31:0] read_data,
                        input bit response_optional = 1'b0, input longint start_edge = 0);
    job_write = write;
    job_target = target;
    job_address = address;
    job_data = data;
    job_optional = response_optional;
    job_start = start_edge;
    job_pending = 1'b1;
    while (job_pending)
      @(negedge ring_clk);
    got = job_got;
    status = job_status;
    read_data = job_read_data;
  endtask

  // A response must come within 40 cycles of the request's idle cycle.
  initial forever begin
    logic [47:0] frame;
    longint first_edge;
    @(negedge ring_clk);
    if (job_pending) begin
      if (frames.size() != 0) begin
        fail($sformatf("unexpected frame %h before a request", frames[0]));
        frames.delete();
        frame_edge.delete();
      end
      send_request(job_write, 0, job_target, job_address, job_data, job_start);
      next_frame(40, job_got, frame, first_edge);
      job_status = 2'b11;
      job_read_data = '0;
      if (!job_got) begin
        if (!job_optional)
          fail($sformatf("no response to %s of %0d:%h", job_write ? "write" : "read", job_target,
                         job_address));
      end else begin
        response_delay = first_edge - idle_edge;
        if (response_delay > 40)
          fail($sformatf("response %0d cycles after the request", response_delay));
        job_status = frame[13:12];
        job_read_data = {frame[47:32], frame[31:16]};
        if (frame[15:14] !== RING_RESPONSE || frame[11] !== job_write || frame[10:8] !== job_target[2:0]
            || frame[7:0] !== job_address[7:0])
          fail($sformatf("response header %h to %s of %0d:%h", frame[15:0], job_write ? "write" : "read",
                         job_target, job_address));
        if ((job_write || job_status != STATUS_DONE) && job_read_data !== 32'h0)
          fail($sformatf("response data %h should be zero", job_read_data));
      end
      job_pending = 1'b0;
    end
  end

  task automatic read(input int target, input int address, output logic [31:0] data);
    bit got;
    logic [1:0] status;
    access(1'b0, target, address, '0, got, status, data);
    if (got && status !== STATUS_DONE)
      fail($sformatf("read of %0d:%h answered status %b", target, address, status));
  endtask

  task automatic write(input int target, input int address, input logic [31:0] data);
    bit got;
    logic [1:0] status;
    logic [31:0] unused;
    access(1'b1, target, address, data, got, status, unused);
    if (got && status !== STATUS_DONE)
      fail($sformatf("write of %0d:%h answered status %b", target, address, status));
  endtask

  task automatic expect_read(input int target, input int address, input logic [31:0] expected,
                             input string name);
    logic [31:0] data;
    read(target, address, data);
    if (data !== expected)
      fail($sformatf("%s of target %0d reads %h, expected %h", name, target, data, expected));
  endtask

  task automatic expect_status(input bit write, input int target, input int address,
                               input logic [1:0] expected);
    bit got;
    logic [1:0] status;
    logic [31:0] data;
    access(write, target, address, 32'hFFFF_FFFF, got, status, data);
    if (got && status !== expected)
      fail($sformatf("access of %0d:%h answered status %b, expected %b", target, address, status,
                     expected));
  endtask

  // Checks that nothing comes out for a number of cycles.
  task automatic expect_silence(input int cycles, input string what);
    idle_cycles(cycles);
    if (frames.size() != 0 || run_words.size() != 0) begin
      fail($sformatf("%s: frame %h came out", what, frames.size() ? frames[0] : 48'h0));
      frames.delete();
      frame_edge.delete();
    end
  endtask

endmodule
