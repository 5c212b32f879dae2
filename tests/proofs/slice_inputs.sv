// Slice input rules from the interface specification, as assumptions.
module slice_inputs
  import rde_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 xb_valid,
  input  logic [TAG_WIDTH-1:0] xb_tag,
  input  logic                 rel_valid,
  input  logic [5:0]           rel_slot,
  input  logic                 busy,
  input  logic                 cfg_write,
  input  logic [7:0]           cfg_addr,
  output logic                 started,
  output logic [SLOTS-1:0]     held           // slots claimed and not yet released
);

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // SLOT CLAIMS
  // The first beat of a block claims a free slot, later beats join the claim,
  // and the slot is free again after its release.
  logic       mant;
  logic       claim;
  logic [5:0] slot;

  assign mant = xb_valid && xb_tag[TAG_KIND_LSB +: 2] == KIND_MANT;
  assign claim = xb_tag[TAG_CLAIM];
  assign slot = xb_tag[TAG_BLOCK_LSB + 2 +: 6];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n || (rel_valid && rel_slot == 6'(s))) begin
        held[s] <= 1'b0;
      end else if (mant && claim && slot == 6'(s)) begin
        held[s] <= 1'b1;
      end
    end
  end

  // RULES
  always_comb begin
    if (!started) assume (!rst_n);
    if (started && rst_n) begin
      assume (!mant || claim != held[slot]);
      assume (xb_tag[TAG_WIDTH-1:24] == '0);
      // C is not changed while a beat of the reduction is in the slice.
      assume (!(cfg_write && cfg_addr == SREG_CONTRIB) || !busy);
    end
  end

endmodule
