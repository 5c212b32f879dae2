// Ingress link with its pin capture register, six-entry buffer and credit return.
module rde_ingress
  import rde_pkg::*;
(
  input  logic         clk,           // free-running, port registers
  input  logic         buffer_clk,    // gated, buffer
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [31:0]  in_header,
  input  logic [255:0] in_data,
  output logic         crd,

  output logic         head_valid,
  output logic         head_mantissa, // kind 10, else kind 01
  output logic [12:0]  head_header,   // block, half, parity
  output logic [255:0] head_data,
  input  logic         pop,

  output logic         nonempty,
  output logic         proto_error
);

  localparam int INDEX_BITS = 3;   // holds 0 to BUFFER_DEPTH - 1
  localparam int FILL_BITS = 3;    // holds 0 to BUFFER_DEPTH
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(BUFFER_DEPTH - 1);
  localparam logic [FILL_BITS-1:0] FULL = FILL_BITS'(BUFFER_DEPTH);

  // CAPTURE
  logic         kind_valid;
  logic         arriving;
  logic         capture_valid;
  logic         capture_bad;
  logic [13:0]  capture_header;   // [13] set for a mantissa beat
  logic [255:0] capture_data;

  assign kind_valid = (in_header[HDR_KIND_LSB +: 2] == KIND_EXP) || (in_header[HDR_KIND_LSB +: 2] == KIND_MANT);
  assign arriving = rst_n && in_valid && kind_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_bad <= 1'b0;
    end else begin
      capture_valid <= arriving;
      capture_bad <= in_valid && !kind_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_header <= {in_header[HDR_KIND_LSB + 1], in_header[12:0]};
    capture_data <= in_data;
  end

  // BUFFER
  logic [13:0]           entry_header [BUFFER_DEPTH];
  logic [255:0]          entry_data [BUFFER_DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] second_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [FILL_BITS-1:0]  fill;
  logic                  empty;
  logic                  full;
  logic                  accept;
  logic                  push;
  logic                  pop_entry;

  assign empty = fill == '0;
  assign full = fill == FULL;
  assign accept = capture_valid && !full;
  assign push = accept && !(empty && pop);
  assign pop_entry = pop && !empty;
  assign second_index = (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;

  // The free entry is written on every accepted beat, and the write counts only when the beat was
  // not bypassed.
  always_ff @(posedge buffer_clk) begin
    if (accept) begin
      entry_header[write_index] <= capture_header;
      entry_data[write_index] <= capture_data;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (pop_entry) begin
        read_index <= second_index;
      end
      fill <= fill + FILL_BITS'(push) - FILL_BITS'(pop_entry);
    end
  end

  // HEAD
  // The head header is a register of its own, so the slot lookup starts at a flop. The queue reads entries,
  // then the capture register, then the pins, and the next head is its first or second place.
  logic [13:0]  head_register;
  logic [13:0]  first_header;
  logic [13:0]  second_header;
  logic         first_valid;
  logic         second_valid;
  logic         head_valid_next;
  logic [13:0]  head_next;

  always_comb begin
    if (!empty) begin
      first_header = entry_header[read_index];
      first_valid = 1'b1;
    end else if (capture_valid) begin
      first_header = capture_header;
      first_valid = 1'b1;
    end else begin
      first_header = {in_header[HDR_KIND_LSB + 1], in_header[12:0]};
      first_valid = arriving;
    end

    if (fill > FILL_BITS'(1)) begin
      second_header = entry_header[second_index];
      second_valid = 1'b1;
    end else if ((fill == FILL_BITS'(1)) && accept) begin
      second_header = capture_header;
      second_valid = 1'b1;
    end else begin
      second_header = {in_header[HDR_KIND_LSB + 1], in_header[12:0]};
      second_valid = arriving;
    end

    head_next = pop ? second_header : first_header;
    head_valid_next = pop ? second_valid : first_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    head_register <= head_next;
  end

  assign head_mantissa = head_register[13];
  assign head_header = head_register[12:0];
  assign head_data = empty ? capture_data : entry_data[read_index];

  // CREDITS
  logic [FILL_BITS-1:0] owed;
  logic                 credit_now;

  assign credit_now = (owed != '0) || pop || capture_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= FULL;
      crd <= 1'b0;
    end else begin
      owed <= owed + FILL_BITS'(pop) + FILL_BITS'(capture_bad) - FILL_BITS'(credit_now);
      crd <= credit_now;
    end
  end

  // STATUS
  assign nonempty = capture_valid || !empty;
  assign proto_error = (capture_valid && full) || capture_bad;

endmodule
