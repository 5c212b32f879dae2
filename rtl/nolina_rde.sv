// Top level of the reduction engine.
module nolina_rde
  import rde_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  ring_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_rst_n,

  input  logic                  ing0_valid,
  input  logic [31:0]           ing0_header,
  input  logic [255:0]          ing0_data,
  input  logic                  ing1_valid,
  input  logic [31:0]           ing1_header,
  input  logic [255:0]          ing1_data,
  input  logic                  ing2_valid,
  input  logic [31:0]           ing2_header,
  input  logic [255:0]          ing2_data,
  input  logic                  ing3_valid,
  input  logic [31:0]           ing3_header,
  input  logic [255:0]          ing3_data,
  output logic [3:0]            crd,

  output logic                  egr0_valid,
  output logic [31:0]           egr0_header,
  output logic [EGR_WIDTH-1:0]  egr0_data,
  output logic                  egr1_valid,
  output logic [31:0]           egr1_header,
  output logic [EGR_WIDTH-1:0]  egr1_data,
  output logic                  egr2_valid,
  output logic [31:0]           egr2_header,
  output logic [EGR_WIDTH-1:0]  egr2_data,
  output logic                  egr3_valid,
  output logic [31:0]           egr3_header,
  output logic [EGR_WIDTH-1:0]  egr3_data,

  input  logic                  ring_in_valid,
  input  logic [15:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [15:0]           ring_out_data,

  input  logic                  scan_en,
  input  logic [8:0]            scan_in,
  output logic [8:0]            scan_out
);

  // RESETS
  logic core_reset_n;            // core reset in the core domain
  logic ring_reset_in_core_n;
  logic ring_reset_n;            // ring reset in the ring domain
  logic core_reset_in_ring_n;

  rde_reset_sync u_sync_core (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_en     (scan_en),
    .rst_n_sync  (core_reset_n)
  );

  rde_reset_sync u_sync_ring_in_core (
    .clk         (core_clk),
    .rst_n_async (ring_rst_n),
    .scan_en     (scan_en),
    .rst_n_sync  (ring_reset_in_core_n)
  );

  rde_reset_sync u_sync_ring (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .scan_en     (scan_en),
    .rst_n_sync  (ring_reset_n)
  );

  rde_reset_sync u_sync_core_in_ring (
    .clk         (ring_clk),
    .rst_n_async (core_rst_n),
    .scan_en     (scan_en),
    .rst_n_sync  (core_reset_in_ring_n)
  );

  // CLOCK GATES
  // A slice gate also stays open while the slice drives a release or row-done pulse, so that the
  // pulse ends after one cycle.
  logic              ingress_clk;
  logic              switch_clk;
  logic              exp_clk;
  logic [SLICES-1:0] slice_clk;
  logic [LINKS-1:0]  link_nonempty;
  logic              switch_busy;
  logic              exp_busy;
  logic [SLICES-1:0] slice_busy;
  logic [SLICES-1:0] slice_wake;
  logic [SLICES-1:0] cfg_gate_open;
  logic [SLICES-1:0] rel_valid;
  logic [SLICES-1:0] row_done;

  rde_clock_gate u_gate_ingress (
    .clk       (core_clk),
    .enable    (!core_reset_n || (link_nonempty != '0)),
    .scan_en   (scan_en),
    .gated_clk (ingress_clk)
  );

  rde_clock_gate u_gate_switch (
    .clk       (core_clk),
    .enable    (!core_reset_n || switch_busy || (rel_valid != '0)),
    .scan_en   (scan_en),
    .gated_clk (switch_clk)
  );

  rde_clock_gate u_gate_exp (
    .clk       (core_clk),
    .enable    (!core_reset_n || exp_busy || (link_nonempty != '0)),
    .scan_en   (scan_en),
    .gated_clk (exp_clk)
  );

  rde_clock_gate u_gate_slice0 (
    .clk       (core_clk),
    .enable    (!core_reset_n || slice_busy[0] || slice_wake[0] || cfg_gate_open[0] || rel_valid[0] || row_done[0]),
    .scan_en   (scan_en),
    .gated_clk (slice_clk[0])
  );

  rde_clock_gate u_gate_slice1 (
    .clk       (core_clk),
    .enable    (!core_reset_n || slice_busy[1] || slice_wake[1] || cfg_gate_open[1] || rel_valid[1] || row_done[1]),
    .scan_en   (scan_en),
    .gated_clk (slice_clk[1])
  );

  rde_clock_gate u_gate_slice2 (
    .clk       (core_clk),
    .enable    (!core_reset_n || slice_busy[2] || slice_wake[2] || cfg_gate_open[2] || rel_valid[2] || row_done[2]),
    .scan_en   (scan_en),
    .gated_clk (slice_clk[2])
  );

  rde_clock_gate u_gate_slice3 (
    .clk       (core_clk),
    .enable    (!core_reset_n || slice_busy[3] || slice_wake[3] || cfg_gate_open[3] || rel_valid[3] || row_done[3]),
    .scan_en   (scan_en),
    .gated_clk (slice_clk[3])
  );

  // INGRESS
  logic [LINKS-1:0]         head_valid;
  logic [LINKS-1:0]         head_mantissa;
  logic [LINKS-1:0][12:0]   head_header;
  logic [LINKS-1:0]         next_valid;
  logic [LINKS-1:0]         next_mantissa;
  logic [LINKS-1:0][12:0]   next_header;
  logic [LINKS-1:0]         advance;
  logic [LINKS-1:0][255:0]  link_data;
  logic [LINKS-1:0]         data_sent;
  logic [LINKS-1:0]         pop;
  logic [LINKS-1:0]         proto_error;

  rde_ingress u_ingress0 (
    .clk           (core_clk),
    .buffer_clk    (ingress_clk),
    .rst_n         (core_reset_n),
    .in_valid      (ing0_valid),
    .in_header     (ing0_header),
    .in_data       (ing0_data),
    .crd           (crd[0]),
    .head_valid    (head_valid[0]),
    .head_mantissa (head_mantissa[0]),
    .head_header   (head_header[0]),
    .next_valid    (next_valid[0]),
    .next_mantissa (next_mantissa[0]),
    .next_header   (next_header[0]),
    .advance       (advance[0]),
    .pop           (pop[0]),
    .data          (link_data[0]),
    .data_sent     (data_sent[0]),
    .nonempty      (link_nonempty[0]),
    .proto_error   (proto_error[0])
  );

  rde_ingress u_ingress1 (
    .clk           (core_clk),
    .buffer_clk    (ingress_clk),
    .rst_n         (core_reset_n),
    .in_valid      (ing1_valid),
    .in_header     (ing1_header),
    .in_data       (ing1_data),
    .crd           (crd[1]),
    .head_valid    (head_valid[1]),
    .head_mantissa (head_mantissa[1]),
    .head_header   (head_header[1]),
    .next_valid    (next_valid[1]),
    .next_mantissa (next_mantissa[1]),
    .next_header   (next_header[1]),
    .advance       (advance[1]),
    .pop           (pop[1]),
    .data          (link_data[1]),
    .data_sent     (data_sent[1]),
    .nonempty      (link_nonempty[1]),
    .proto_error   (proto_error[1])
  );

  rde_ingress u_ingress2 (
    .clk           (core_clk),
    .buffer_clk    (ingress_clk),
    .rst_n         (core_reset_n),
    .in_valid      (ing2_valid),
    .in_header     (ing2_header),
    .in_data       (ing2_data),
    .crd           (crd[2]),
    .head_valid    (head_valid[2]),
    .head_mantissa (head_mantissa[2]),
    .head_header   (head_header[2]),
    .next_valid    (next_valid[2]),
    .next_mantissa (next_mantissa[2]),
    .next_header   (next_header[2]),
    .advance       (advance[2]),
    .pop           (pop[2]),
    .data          (link_data[2]),
    .data_sent     (data_sent[2]),
    .nonempty      (link_nonempty[2]),
    .proto_error   (proto_error[2])
  );

  rde_ingress u_ingress3 (
    .clk           (core_clk),
    .buffer_clk    (ingress_clk),
    .rst_n         (core_reset_n),
    .in_valid      (ing3_valid),
    .in_header     (ing3_header),
    .in_data       (ing3_data),
    .crd           (crd[3]),
    .head_valid    (head_valid[3]),
    .head_mantissa (head_mantissa[3]),
    .head_header   (head_header[3]),
    .next_valid    (next_valid[3]),
    .next_mantissa (next_mantissa[3]),
    .next_header   (next_header[3]),
    .advance       (advance[3]),
    .pop           (pop[3]),
    .data          (link_data[3]),
    .data_sent     (data_sent[3]),
    .nonempty      (link_nonempty[3]),
    .proto_error   (proto_error[3])
  );

  // SLOTS
  logic [LINKS-1:0]         mantissa_head;
  logic [LINKS-1:0]         exponent_head;
  logic [LINKS-1:0][7:0]    head_slot;
  logic [LINKS-1:0][3:0]    head_tag;
  logic [LINKS-1:0][7:0]    next_slot;
  logic [LINKS-1:0][3:0]    next_tag;
  logic [LINKS-1:0]         slot_free;
  logic [LINKS-1:0]         slot_joined;
  logic [LINKS-1:0]         slot_wait;
  logic [LINKS-1:0]         claim;
  logic [LINKS-1:0]         link_granted;
  logic [SLICES-1:0][5:0]   rel_slot;

  // The exponent unit reads the head's data only while the link's data port is not showing the
  // beat sent in the last cycle.
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      mantissa_head[link] = head_valid[link] && head_mantissa[link];
      exponent_head[link] = head_valid[link] && !head_mantissa[link] && !data_sent[link];
      head_slot[link] = {head_header[link][1:0], head_header[link][7:2]};
      head_tag[link] = {head_header[link][HDR_PARITY], head_header[link][10:8]};
      next_slot[link] = {next_header[link][1:0], next_header[link][7:2]};
      next_tag[link] = {next_header[link][HDR_PARITY], next_header[link][10:8]};
    end
  end

  assign claim = link_granted & slot_free;

  rde_slot_manager u_slots (
    .clk           (switch_clk),
    .state_clk     (core_clk),
    .rst_n         (core_reset_n),
    .head_valid    (mantissa_head),
    .head_slot     (head_slot),
    .head_tag      (head_tag),
    .next_slot     (next_slot),
    .next_tag      (next_tag),
    .advance       (advance),
    .slot_free     (slot_free),
    .slot_joined   (slot_joined),
    .slot_wait     (slot_wait),
    .claim         (claim),
    .release_valid (rel_valid),
    .release_slot  (rel_slot)
  );

  // EXPONENTS
  logic [6:0]               contrib;
  logic [LINKS-1:0]         update_taken;
  logic [LINKS-1:0]         exponent_ready;
  logic [LINKS-1:0]         claim_hit;
  logic [LINKS-1:0][7:0]    hit_exponent;
  logic [1:0]               return_valid;
  logic [1:0][5:0]          return_row;
  logic [1:0][255:0]        return_data;
  logic [1:0]               return_taken;
  logic [1:0]               table_enable;
  logic [1:0]               table_write;
  logic [1:0][5:0]          table_row;
  logic [1:0][255:0]        table_write_data;
  logic [1:0][255:0]        table_read;
  logic [LINKS-1:0]         prefetch;

  // The row of the following mantissa beat is read ahead while the head does not wait for a slot
  // or for a read of its own. Behind an exponent beat no row is read ahead: the update that takes
  // that head holds back the claim read of its cycle, so such a read never serves the beat behind
  // and would only keep the update off the table's port.
  assign prefetch = next_valid & next_mantissa & ~(head_valid & ~head_mantissa) & ~slot_wait
    & ~(slot_free & ~exponent_ready);

  rde_exp_unit u_exp (
    .clk              (exp_clk),
    .rst_n            (core_reset_n),
    .contrib          (contrib),
    .update_valid     (exponent_head),
    .mantissa_valid   (mantissa_head),
    .claim_wanted     (slot_free),
    .prefetch_valid   (prefetch),
    .head_header      (head_header),
    .next_header      (next_header),
    .link_data        (link_data),
    .update_taken     (update_taken),
    .exponent_ready   (exponent_ready),
    .claim_hit        (claim_hit),
    .hit_exponent     (hit_exponent),
    .return_valid     (return_valid),
    .return_row       (return_row),
    .return_data      (return_data),
    .return_taken     (return_taken),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_row        (table_row),
    .table_write_data (table_write_data),
    .table_read       (table_read),
    .busy             (exp_busy)
  );

  rde_exp_table u_exp_table0 (
    .clk        (exp_clk),
    .enable     (table_enable[0]),
    .write      (table_write[0]),
    .row        (table_row[0]),
    .write_data (table_write_data[0]),
    .read_data  (table_read[0])
  );

  rde_exp_table u_exp_table1 (
    .clk        (exp_clk),
    .enable     (table_enable[1]),
    .write      (table_write[1]),
    .row        (table_row[1]),
    .write_data (table_write_data[1]),
    .read_data  (table_read[1])
  );

  // CROSSBAR
  logic [LINKS-1:0]                  link_ready;
  logic [SLICES-1:0]                 xb_valid;
  logic [SLICES-1:0][255:0]          xb_data;
  logic [SLICES-1:0][TAG_WIDTH-1:0]  xb_tag;

  assign link_ready = slot_joined | (slot_free & exponent_ready);
  assign pop = link_granted | update_taken;

  rde_crossbar u_crossbar (
    .clk           (switch_clk),
    .rst_n         (core_reset_n),
    .head_valid    (head_valid),
    .head_mantissa (head_mantissa),
    .head_header   (head_header),
    .link_data     (link_data),
    .link_ready    (link_ready),
    .link_claim    (slot_free),
    .claim_hit     (claim_hit),
    .hit_exponent  (hit_exponent),
    .table_read    (table_read),
    .link_granted  (link_granted),
    .return_valid  (return_valid),
    .return_row    (return_row),
    .return_data   (return_data),
    .return_taken  (return_taken),
    .row_done      (row_done),
    .slice_wake    (slice_wake),
    .busy          (switch_busy),
    .xb_valid      (xb_valid),
    .xb_data       (xb_data),
    .xb_tag        (xb_tag)
  );

  // REGISTER RING
  logic        req_valid;
  logic        req_write;
  logic [2:0]  req_target;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic [1:0]  resp_status;
  logic [31:0] resp_rdata;
  logic [3:0]  cfg_write;
  logic [3:0]  cfg_read;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [127:0] cfg_rdata;

  rde_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .core_rst_in_ring_n (core_reset_in_ring_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .ring_rst_in_core_n (ring_reset_in_core_n),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_target         (req_target),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .resp_valid         (resp_valid),
    .resp_status        (resp_status),
    .resp_rdata         (resp_rdata)
  );

  rde_regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_target    (req_target),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .resp_valid    (resp_valid),
    .resp_status   (resp_status),
    .resp_rdata    (resp_rdata),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .cfg_gate_open (cfg_gate_open),
    .contrib       (contrib),
    .slice_busy    (slice_busy),
    .link_nonempty (link_nonempty),
    .exp_busy      (exp_busy),
    .slot_wait     (slot_wait),
    .proto_error   (proto_error)
  );

  // SLICES
  rde_slice u_slice0 (
    .core_clk   (slice_clk[0]),
    .rst_n      (core_reset_n),
    .xb_valid   (xb_valid[0]),
    .xb_data    (xb_data[0]),
    .xb_tag     (xb_tag[0]),
    .rel_valid  (rel_valid[0]),
    .rel_slot   (rel_slot[0]),
    .row_done   (row_done[0]),
    .busy       (slice_busy[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_read   (cfg_read[0]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[32*0 +: 32]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .egr_valid  (egr0_valid),
    .egr_header (egr0_header),
    .egr_data   (egr0_data)
  );

  rde_slice u_slice1 (
    .core_clk   (slice_clk[1]),
    .rst_n      (core_reset_n),
    .xb_valid   (xb_valid[1]),
    .xb_data    (xb_data[1]),
    .xb_tag     (xb_tag[1]),
    .rel_valid  (rel_valid[1]),
    .rel_slot   (rel_slot[1]),
    .row_done   (row_done[1]),
    .busy       (slice_busy[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_read   (cfg_read[1]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[32*1 +: 32]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .egr_valid  (egr1_valid),
    .egr_header (egr1_header),
    .egr_data   (egr1_data)
  );

  rde_slice u_slice2 (
    .core_clk   (slice_clk[2]),
    .rst_n      (core_reset_n),
    .xb_valid   (xb_valid[2]),
    .xb_data    (xb_data[2]),
    .xb_tag     (xb_tag[2]),
    .rel_valid  (rel_valid[2]),
    .rel_slot   (rel_slot[2]),
    .row_done   (row_done[2]),
    .busy       (slice_busy[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_read   (cfg_read[2]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[32*2 +: 32]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .egr_valid  (egr2_valid),
    .egr_header (egr2_header),
    .egr_data   (egr2_data)
  );

  rde_slice u_slice3 (
    .core_clk   (slice_clk[3]),
    .rst_n      (core_reset_n),
    .xb_valid   (xb_valid[3]),
    .xb_data    (xb_data[3]),
    .xb_tag     (xb_tag[3]),
    .rel_valid  (rel_valid[3]),
    .rel_slot   (rel_slot[3]),
    .row_done   (row_done[3]),
    .busy       (slice_busy[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_read   (cfg_read[3]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[32*3 +: 32]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .egr_valid  (egr3_valid),
    .egr_header (egr3_header),
    .egr_data   (egr3_data)
  );

  // The ring domain's chain 8 is stitched in the layout.
  assign scan_out[8] = 1'b0;

endmodule
