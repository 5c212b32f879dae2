// Register ring node, with its request crossing from the ring clock to the core clock.
module rde_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_in_ring_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_in_core_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [2:0]  req_target,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic [1:0]  resp_status,
  input  logic [31:0] resp_rdata
);

  // CROSSING

  logic        cross_req;
  logic        cross_write;
  logic [2:0]  cross_target;
  logic [7:0]  cross_addr;
  logic [31:0] cross_data;
  logic        cross_ack;
  logic [1:0]  cross_status;
  logic [31:0] cross_rdata;

  // RING SIDE

  rde_ring_link u_link (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .core_rst_in_ring_n (core_rst_in_ring_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .cross_req          (cross_req),
    .cross_write        (cross_write),
    .cross_target       (cross_target),
    .cross_addr         (cross_addr),
    .cross_data         (cross_data),
    .cross_ack          (cross_ack),
    .cross_status       (cross_status),
    .cross_rdata        (cross_rdata)
  );

  // CORE SIDE

  rde_ring_core u_core (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_in_core_n (ring_rst_in_core_n),
    .cross_req          (cross_req),
    .cross_write        (cross_write),
    .cross_target       (cross_target),
    .cross_addr         (cross_addr),
    .cross_data         (cross_data),
    .cross_ack          (cross_ack),
    .cross_status       (cross_status),
    .cross_rdata        (cross_rdata),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_target         (req_target),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .resp_valid         (resp_valid),
    .resp_status        (resp_status),
    .resp_rdata         (resp_rdata)
  );

endmodule
