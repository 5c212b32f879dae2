// Ingress link with its pin capture register, six-entry buffer and credit return.
module rde_ingress
  import rde_pkg::*;
(
  input  logic         clk,           // free-running, port registers and head
  input  logic         buffer_clk,    // gated, buffer
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [31:0]  in_header,
  input  logic [255:0] in_data,
  output logic         crd,

  output logic         head_valid,
  output logic         head_mantissa, // kind 10, else kind 01
  output logic [12:0]  head_header,   // block, half, parity
  output logic         next_valid,    // beat that becomes head next
  output logic         next_mantissa,
  output logic [12:0]  next_header,
  output logic         advance,       // the head register takes the next beat
  input  logic         pop,

  output logic [255:0] data,          // beat sent last cycle, else the head
  output logic         data_sent,     // data holds the mantissa beat sent last cycle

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
  logic [13:0]             entry_header [BUFFER_DEPTH];
  logic [255:0]            entry_data [BUFFER_DEPTH];
  logic [INDEX_BITS-1:0]   read_index;
  logic [INDEX_BITS-1:0]   second_index;
  logic [BUFFER_DEPTH-1:0] second_select;  // one-hot, the entry behind the head
  logic [INDEX_BITS-1:0]   write_index;
  logic [FILL_BITS-1:0]    fill;
  logic                    empty;
  logic                    full;
  logic                    accept;

  assign empty = fill == '0;
  assign full = fill == FULL;
  assign accept = capture_valid && !full;
  assign second_index = (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;

  always_ff @(posedge buffer_clk) begin
    if (accept) begin
      entry_header[write_index] <= capture_header;
      entry_data[write_index] <= capture_data;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (!rst_n) begin
      read_index <= '0;
      second_select <= BUFFER_DEPTH'(2);
      write_index <= '0;
      fill <= '0;
    end else begin
      if (accept) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= second_index;
        second_select <= {second_select[BUFFER_DEPTH-2:0], second_select[BUFFER_DEPTH-1]};
      end
      fill <= fill + FILL_BITS'(accept) - FILL_BITS'(pop);
    end
  end

  // HEAD
  // The head is a copy of the oldest entry, kept in a register of its own so that the crossbar's
  // decision starts at a flop. It is loaded only from the entries or the capture register, never
  // from the pins, so every lookup for the beat that becomes head next starts at a register.
  logic [13:0] head_register;
  logic [13:0] second_header;
  logic [13:0] following;

  always_comb begin
    second_header = '0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      second_header = second_header | (entry_header[entry] & {14{second_select[entry]}});
    end

    if (fill > FILL_BITS'(1)) begin
      following = second_header;
      next_valid = 1'b1;
    end else begin
      following = capture_header;
      next_valid = accept && (!head_valid || (fill == FILL_BITS'(1)));
    end
  end

  assign advance = pop || !head_valid;
  assign next_mantissa = following[13];
  assign next_header = following[12:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (advance) begin
      head_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head_register <= following;
    end
  end

  assign head_mantissa = head_register[13];
  assign head_header = head_register[12:0];

  // DATA
  // A sent mantissa beat is read by the crossbar from its entry in the cycle after the pop.
  // Otherwise the port shows the head, which the exponent unit reads. The entry is selected
  // one-hot, so that no index decode sits in the path to the crossbar's output register.
  logic [INDEX_BITS-1:0]   data_index;
  logic [BUFFER_DEPTH-1:0] data_select;

  assign data_index = (pop && !head_mantissa) ? second_index : read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_select <= BUFFER_DEPTH'(1);
      data_sent <= 1'b0;
    end else begin
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        data_select[entry] <= data_index == INDEX_BITS'(entry);
      end
      data_sent <= pop && head_mantissa;
    end
  end

  always_comb begin
    data = '0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      data = data | (entry_data[entry] & {256{data_select[entry]}});
    end
  end

  // CREDITS
  // A beat of an invalid kind gives back the credit that its sender spent, so only one that finds
  // an entry free; one that arrives with all entries full was sent without a credit.
  logic [FILL_BITS-1:0] owed;
  logic                 credit_now;
  logic                 bad_credit;

  assign bad_credit = capture_bad && !full;
  assign credit_now = (owed != '0) || pop || bad_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= FULL;
      crd <= 1'b0;
    end else begin
      owed <= owed + FILL_BITS'(pop) + FILL_BITS'(bad_credit) - FILL_BITS'(credit_now);
      crd <= credit_now;
    end
  end

  // STATUS
  assign nonempty = capture_valid || !empty;
  assign proto_error = (capture_valid && full) || capture_bad;

endmodule
