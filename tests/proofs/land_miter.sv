// Slice normalizer against a mutant landing register, under the invariants of land_flow.
module land_miter
  import rde_pkg::TAG_WIDTH, rde_pkg::NORM_LANES;
#(
  parameter bit MUTANT_TAG = 1'b0,    // the mutant loads land_tag, else land_slot
  parameter bit CHECK_MUTANT = 1'b1
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 xb_valid,
  input  logic [255:0]         xb_data,
  input  logic [TAG_WIDTH-1:0] xb_tag,
  input  logic                 cfg_write,
  input  logic                 cfg_read,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata
);

  logic started;

  land_flow #(.ASSUME (1'b1)) u_flow (
    .core_clk, .rst_n, .xb_valid, .xb_data, .xb_tag, .cfg_write, .cfg_read, .cfg_addr, .cfg_wdata
  );

  assign started = u_flow.started;

  // MUTANT
  logic                     pop;
  logic                     read_request;
  logic [6:0]               read_row;
  logic [5:0]               meta_slot;
  logic                     result_valid;
  logic                     result_next;
  logic                     result_last;
  logic [31:0]              result_header;
  logic [16*NORM_LANES-1:0] result_data;
  logic [5:0]               result_slot;

  rde_slice_norm_mutant u_mutant (
    .clk (core_clk), .rst_n,
    .head_valid (u_flow.u_slice.head_valid), .head_slot (u_flow.u_slice.head_slot), .pop,
    .read_request, .read_row, .read_grant (u_flow.u_slice.norm_grant),
    .land_valid (u_flow.u_slice.land_valid), .land_row (u_flow.u_slice.land_row), .land_data (u_flow.u_slice.land_data),
    .meta_slot, .meta_exponent (u_flow.u_slice.meta_exponent), .meta_tag (u_flow.u_slice.meta_tag),
    .meta_low (u_flow.u_slice.meta_low), .hold (u_flow.u_slice.row_waiting),
    .result_valid, .result_next, .result_last, .result_header, .result_data, .result_slot
  );

  // COPIES
  // Registers that are not reset start equal in both copies, so that a
  // difference can come only from the mutant. Before its half 1 lands, a
  // block's slot and tag are already in the mutant's register, loaded with
  // half 0 and kept by the claim rules.
  `define NORM_COPY(name) (u_mutant.name == u_flow.u_slice.u_norm.name)

  logic copies_equal;
  logic mutant_equal;
  logic mutant_ready;

  assign copies_equal = `NORM_COPY(half_next) && `NORM_COPY(g_spacing.spacing) && `NORM_COPY(half0)
                     && `NORM_COPY(half1) && `NORM_COPY(fits0) && `NORM_COPY(fits1)
                     && `NORM_COPY(landed) && `NORM_COPY(land_exponent) && `NORM_COPY(land_low)
                     && `NORM_COPY(block_exponent) && `NORM_COPY(block_overflow)
                     && `NORM_COPY(block_shift) && `NORM_COPY(block_low) && `NORM_COPY(rounding)
                     && `NORM_COPY(beat) && `NORM_COPY(round_data)
                     && (MUTANT_TAG ? `NORM_COPY(land_slot) && `NORM_COPY(block_slot)
                                    : `NORM_COPY(land_tag) && `NORM_COPY(block_tag));

  if (MUTANT_TAG) begin : g_tag
    assign mutant_equal = `NORM_COPY(block_tag) && (!u_flow.u_slice.u_norm.landed || `NORM_COPY(land_tag));
    assign mutant_ready = !u_flow.stage_valid[1] || u_mutant.land_tag == u_flow.u_slice.meta_tag;
  end else begin : g_slot
    assign mutant_equal = `NORM_COPY(block_slot) && (!u_flow.u_slice.u_norm.landed || `NORM_COPY(land_slot));
    assign mutant_ready = !u_flow.stage_valid[1] || u_mutant.land_slot == u_flow.stage_slot[1];
  end

  always_comb begin
    if (!started) begin
      assume (copies_equal && `NORM_COPY(land_slot) && `NORM_COPY(land_tag));
      assume (`NORM_COPY(block_slot) && `NORM_COPY(block_tag));
    end
    if (started) begin
      assert (copies_equal);
      if (CHECK_MUTANT) begin
        assert (mutant_equal);
        assert (mutant_ready);
      end
    end
  end

  `undef NORM_COPY

  // OUTPUTS
  // The egress takes header, data and slot only with result_valid.
  always_comb begin
    if (started) begin
      assert (pop == u_flow.u_slice.pop);
      assert (read_request == u_flow.u_slice.norm_request);
      assert (read_row == u_flow.u_slice.norm_row);
      assert (meta_slot == u_flow.u_slice.meta_slot);
      assert (result_valid == u_flow.u_slice.result_valid);
      assert (result_next == u_flow.u_slice.result_next);
      assert (result_last == u_flow.u_slice.result_last);
      assert (!result_valid || result_header == u_flow.u_slice.result_header);
      assert (!result_valid || result_data == u_flow.u_slice.result_data);
      assert (!result_valid || result_slot == u_flow.u_slice.result_slot);
    end
  end

endmodule
