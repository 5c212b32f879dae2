// Normalizer of the slice against a mutant copy fed with the same inputs.
module norm_miter
  import rde_pkg::TAG_WIDTH, rde_pkg::NORM_LANES;
(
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

  logic                     rel_valid;
  logic [5:0]               rel_slot;
  logic                     row_done;
  logic                     busy;
  logic [31:0]              cfg_rdata;
  logic [1:0]               scan_out;
  logic                     egr_valid;
  logic [31:0]              egr_header;
  logic [16*NORM_LANES-1:0] egr_data;

  rde_slice u_slice (
    .core_clk, .rst_n, .xb_valid, .xb_data, .xb_tag, .rel_valid, .rel_slot, .row_done, .busy,
    .cfg_write, .cfg_read, .cfg_addr, .cfg_wdata, .cfg_rdata,
    .scan_en (1'b0), .scan_in (2'b00), .scan_out, .egr_valid, .egr_header, .egr_data
  );

  logic        started;
  logic [63:0] held;

  slice_inputs u_inputs (
    .clk (core_clk), .rst_n, .xb_valid, .xb_tag, .rel_valid, .rel_slot, .busy, .cfg_write, .cfg_addr,
    .started, .held
  );

  // MUTANT
  // Its outputs drive nothing, so equal outputs in every cycle mean that the
  // slice with the mutant has the same ports as the slice.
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
    .head_valid (u_slice.head_valid), .head_slot (u_slice.head_slot), .pop,
    .read_request, .read_row, .read_grant (u_slice.norm_grant),
    .land_valid (u_slice.land_valid), .land_row (u_slice.land_row), .land_data (u_slice.land_data),
    .meta_slot, .meta_exponent (u_slice.meta_exponent), .meta_tag (u_slice.meta_tag),
    .meta_low (u_slice.meta_low), .hold (u_slice.row_waiting),
    .result_valid, .result_next, .result_last, .result_header, .result_data, .result_slot
  );

  // OUTPUTS
  // The egress takes header, data and slot only with result_valid.
  always_comb begin
    if (started) begin
      assert (pop == u_slice.pop);
      assert (read_request == u_slice.norm_request);
      assert (read_row == u_slice.norm_row);
      assert (meta_slot == u_slice.meta_slot);
      assert (result_valid == u_slice.result_valid);
      assert (result_next == u_slice.result_next);
      assert (result_last == u_slice.result_last);
      assert (!result_valid || result_header == u_slice.result_header);
      assert (!result_valid || result_data == u_slice.result_data);
      assert (!result_valid || result_slot == u_slice.result_slot);
    end
  end

endmodule
