// Completion queue of slot numbers, in the order in which blocks completed.
module rde_slice_queue
  import rde_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       offer,       // a beat that may complete a block
  input  logic       push,
  input  logic [5:0] push_slot,
  input  logic       pop,
  output logic       head_valid,
  output logic [5:0] head_slot
);

  logic [5:0] entry [SLOTS];
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] fill;

  // The slot is written at the free entry on every offer and kept only when
  // the push follows, which takes the completion test off the entry enables.
  always_ff @(posedge clk) begin
    if (offer && !fill[6]) begin
      entry[write_pointer] <= push_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      fill <= 7'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 6'd1;
      end
      if (push && !pop) begin
        fill <= fill + 7'd1;
      end else if (pop && !push) begin
        fill <= fill - 7'd1;
      end
    end
  end

  assign head_valid = fill != 7'd0;
  assign head_slot = entry[read_pointer];

endmodule
