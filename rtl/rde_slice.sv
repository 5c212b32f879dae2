// One slice of the reduction engine, hardened once and placed four times.
module rde_slice
  import rde_pkg::TAG_WIDTH, rde_pkg::ROW_WIDTH;
#(
  parameter int NORM_LANES = rde_pkg::NORM_LANES
) (
  input  logic                     core_clk,
  input  logic                     rst_n,

  input  logic                     xb_valid,
  input  logic [255:0]             xb_data,
  input  logic [TAG_WIDTH-1:0]     xb_tag,

  output logic                     rel_valid,
  output logic [5:0]               rel_slot,
  output logic                     row_done,
  output logic                     busy,

  input  logic                     cfg_write,
  input  logic                     cfg_read,
  input  logic [7:0]               cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic [31:0]              cfg_rdata,

  input  logic                     scan_en,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out,

  output logic                     egr_valid,
  output logic [31:0]              egr_header,
  output logic [16*NORM_LANES-1:0] egr_data
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // SLOT STATE
  logic [6:0]   contrib;
  logic         in_valid;
  logic         in_mant;
  logic [255:0] in_data;
  logic         row_load;
  logic [5:0]   row_index;
  logic         row_parity;
  logic         beat_read;
  logic         beat_valid;
  logic         beat_first;
  logic [6:0]   beat_row;
  logic         done_valid;
  logic [5:0]   done_slot;
  logic [5:0]   meta_slot;
  logic [7:0]   meta_exponent;
  logic [3:0]   meta_tag;
  logic [1:0]   meta_low;
  logic         extra_beat;
  logic         open_blocks;

  rde_slice_state u_state (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .xb_valid      (xb_valid),
    .xb_data       (xb_data),
    .xb_tag        (xb_tag),
    .contrib       (contrib),
    .release_valid (rel_valid),
    .release_slot  (rel_slot),
    .in_valid      (in_valid),
    .in_mant       (in_mant),
    .in_data       (in_data),
    .row_load      (row_load),
    .row_index     (row_index),
    .row_parity    (row_parity),
    .beat_read     (beat_read),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_row      (beat_row),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .meta_slot     (meta_slot),
    .meta_exponent (meta_exponent),
    .meta_tag      (meta_tag),
    .meta_low      (meta_low),
    .extra_beat    (extra_beat),
    .open_blocks   (open_blocks)
  );

  // COMPLETION QUEUE
  logic       head_valid;
  logic [5:0] head_slot;
  logic       pop;

  rde_slice_queue u_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .offer      (in_mant),
    .push       (done_valid),
    .push_slot  (done_slot),
    .pop        (pop),
    .head_valid (head_valid),
    .head_slot  (head_slot)
  );

  // ACCUMULATE PIPELINE
  logic                 norm_request;
  logic [6:0]           norm_row;
  logic                 norm_grant;
  logic                 ram_read;
  logic [6:0]           ram_read_row;
  logic [ROW_WIDTH-1:0] ram_read_data;
  logic                 ram_write;
  logic [6:0]           ram_write_row;
  logic [ROW_WIDTH-1:0] ram_write_data;
  logic                 land_valid;
  logic [6:0]           land_row;
  logic [ROW_WIDTH-1:0] land_data;

  rde_slice_acc u_acc (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .beat_offer     (in_mant),
    .beat_read      (beat_read),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_row       (beat_row),
    .beat_data      (in_data),
    .norm_request   (norm_request),
    .norm_row       (norm_row),
    .norm_grant     (norm_grant),
    .ram_read       (ram_read),
    .ram_read_row   (ram_read_row),
    .ram_read_data  (ram_read_data),
    .ram_write      (ram_write),
    .ram_write_row  (ram_write_row),
    .ram_write_data (ram_write_data),
    .land_valid     (land_valid),
    .land_row       (land_row),
    .land_data      (land_data)
  );

  // ACCUMULATOR MACROS
  rde_regfile u_acc_ram0 (
    .clk        (core_clk),
    .read       (ram_read),
    .read_row   (ram_read_row),
    .read_data  (ram_read_data[0 +: 64]),
    .write      (ram_write),
    .write_row  (ram_write_row),
    .write_data (ram_write_data[0 +: 64])
  );

  rde_regfile u_acc_ram1 (
    .clk        (core_clk),
    .read       (ram_read),
    .read_row   (ram_read_row),
    .read_data  (ram_read_data[64 +: 64]),
    .write      (ram_write),
    .write_row  (ram_write_row),
    .write_data (ram_write_data[64 +: 64])
  );

  rde_regfile u_acc_ram2 (
    .clk        (core_clk),
    .read       (ram_read),
    .read_row   (ram_read_row),
    .read_data  (ram_read_data[128 +: 64]),
    .write      (ram_write),
    .write_row  (ram_write_row),
    .write_data (ram_write_data[128 +: 64])
  );

  rde_regfile u_acc_ram3 (
    .clk        (core_clk),
    .read       (ram_read),
    .read_row   (ram_read_row),
    .read_data  (ram_read_data[192 +: 64]),
    .write      (ram_write),
    .write_row  (ram_write_row),
    .write_data (ram_write_data[192 +: 64])
  );

  rde_regfile u_acc_ram4 (
    .clk        (core_clk),
    .read       (ram_read),
    .read_row   (ram_read_row),
    .read_data  (ram_read_data[256 +: 64]),
    .write      (ram_write),
    .write_row  (ram_write_row),
    .write_data (ram_write_data[256 +: 64])
  );

  rde_regfile u_acc_ram5 (
    .clk        (core_clk),
    .read       (ram_read),
    .read_row   (ram_read_row),
    .read_data  (ram_read_data[320 +: 64]),
    .write      (ram_write),
    .write_row  (ram_write_row),
    .write_data (ram_write_data[320 +: 64])
  );

  // NORMALIZER
  logic                     row_waiting;
  logic                     result_valid;
  logic                     result_next;
  logic                     result_last;
  logic [31:0]              result_header;
  logic [16*NORM_LANES-1:0] result_data;
  logic [5:0]               result_slot;

  rde_slice_norm #(
    .NORM_LANES (NORM_LANES)
  ) u_norm (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .pop           (pop),
    .read_request  (norm_request),
    .read_row      (norm_row),
    .read_grant    (norm_grant),
    .land_valid    (land_valid),
    .land_row      (land_row),
    .land_data     (land_data),
    .meta_slot     (meta_slot),
    .meta_exponent (meta_exponent),
    .meta_tag      (meta_tag),
    .meta_low      (meta_low),
    .hold          (row_waiting),
    .result_valid  (result_valid),
    .result_next   (result_next),
    .result_last   (result_last),
    .result_header (result_header),
    .result_data   (result_data),
    .result_slot   (result_slot)
  );

  // EGRESS
  logic sent_block;
  logic sent_overflow;

  rde_slice_egress #(
    .NORM_LANES (NORM_LANES)
  ) u_egress (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .row_load      (row_load),
    .row_data      (in_data),
    .row_index     (row_index),
    .row_parity    (row_parity),
    .result_valid  (result_valid),
    .result_next   (result_next),
    .result_last   (result_last),
    .result_header (result_header),
    .result_data   (result_data),
    .result_slot   (result_slot),
    .row_waiting   (row_waiting),
    .egr_valid     (egr_valid),
    .egr_header    (egr_header),
    .egr_data      (egr_data),
    .rel_valid     (rel_valid),
    .rel_slot      (rel_slot),
    .row_done      (row_done),
    .sent_block    (sent_block),
    .sent_overflow (sent_overflow)
  );

  // REGISTERS
  rde_slice_regs u_regs (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .extra_beat    (extra_beat),
    .sent_block    (sent_block),
    .sent_overflow (sent_overflow),
    .contrib       (contrib)
  );

  // BUSY
  // The beat on the bus counts at once so that the clock runs for its first
  // stage. Open blocks cover the pipeline, queue, normalizer and release.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= xb_valid || in_valid || open_blocks || row_waiting || row_done || egr_valid;
    end
  end

endmodule
