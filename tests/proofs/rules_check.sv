// Rules of the accumulate pipeline's inputs, checked on the slice for one row.
module rules_check
  import rde_pkg::TAG_WIDTH;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 xb_valid,
  input  logic [255:0]         xb_data,
  input  logic [TAG_WIDTH-1:0] xb_tag,
  input  logic                 cfg_write,
  input  logic                 cfg_read,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  input  logic [6:0]           row            // the row under test, held
);

  logic        rel_valid;
  logic [5:0]  rel_slot;
  logic        row_done;
  logic        busy;
  logic [31:0] cfg_rdata;
  logic [1:0]  scan_out;
  logic        egr_valid;
  logic [31:0] egr_header;
  logic [127:0] egr_data;

  rde_slice u_slice (
    .core_clk, .rst_n, .xb_valid, .xb_data, .xb_tag, .rel_valid, .rel_slot, .row_done, .busy,
    .cfg_write, .cfg_read, .cfg_addr, .cfg_wdata, .cfg_rdata,
    .scan_en (1'b0), .scan_in (2'b00), .scan_out, .egr_valid, .egr_header, .egr_data
  );

  logic        started;
  logic [63:0] held;
  logic [6:0]  first_row;

  slice_inputs u_inputs (
    .clk (core_clk), .rst_n, .xb_valid, .xb_tag, .rel_valid, .rel_slot, .busy, .cfg_write, .cfg_addr,
    .started, .held
  );

  always_ff @(posedge core_clk) first_row <= row;
  always_comb if (started) assume (row == first_row);

  // RULES AS ASSERTIONS
  logic       live;
  logic [7:0] beats;

  acc_rules #(.ASSUME (1'b0)) u_rules (
    .clk (core_clk), .rst_n, .row,
    .beat_offer (u_slice.u_acc.beat_offer), .beat_read (u_slice.u_acc.beat_read),
    .beat_valid (u_slice.u_acc.beat_valid), .beat_first (u_slice.u_acc.beat_first),
    .beat_row (u_slice.u_acc.beat_row), .norm_request (u_slice.u_acc.norm_request),
    .norm_row (u_slice.u_acc.norm_row), .live, .beats
  );


  // AUXILIARY INVARIANTS
  // The row's count matches the rules' count of its beats, and every queued
  // slot has both halves live, so the normalizer reads only live rows.
  logic [6:0] count;
  logic [6:0] fill;
  logic [5:0] read_pointer;

  assign count = u_slice.u_state.count[row[6:1]][row[0]];
  assign fill = u_slice.u_queue.fill;
  assign read_pointer = u_slice.u_queue.read_pointer;

  always_comb begin
    if (started) begin
      assert (u_slice.u_queue.write_pointer == read_pointer + fill[5:0]);
    end
    if (started && count != 7'd0) begin
      assert (live && beats == {1'b0, count});
    end
  end

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic [5:0] place;

    assign place = 6'(entry) - read_pointer;

    always_comb begin
      if (started && (fill[6] || {1'b0, place} < fill) && u_slice.u_queue.entry[entry] == row[6:1]) begin
        assert (live);
      end
    end
  end

endmodule
