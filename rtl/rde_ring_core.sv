// Core-clock half of the register ring node: turns a crossing request into one register access.
module rde_ring_core (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_in_core_n,

  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [2:0]  cross_target,
  input  logic [7:0]  cross_addr,
  input  logic [31:0] cross_data,
  output logic        cross_ack,
  output logic [1:0]  cross_status,
  output logic [31:0] cross_rdata,

  output logic        req_valid,
  output logic        req_write,
  output logic [2:0]  req_target,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic [1:0]  resp_status,
  input  logic [31:0] resp_rdata
);

  logic req_seen;
  logic access_busy;  // request handed to the registers, no response yet
  logic accept;

  rde_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cross_req),
    .q     (req_seen)
  );

  assign accept = req_seen && ring_rst_in_core_n && !access_busy && !cross_ack;

  // HANDSHAKE

  // No request is taken while the ring is in reset. One taken before still
  // runs to its end, and its acknowledge falls once the reset has cleared
  // cross_req, unseen by the ring side.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_valid <= 1'b0;
      access_busy <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      req_valid <= accept;
      if (accept) begin
        access_busy <= 1'b1;
      end else if (resp_valid) begin
        access_busy <= 1'b0;
      end
      if (resp_valid) begin
        cross_ack <= 1'b1;
      end else if (!req_seen) begin
        cross_ack <= 1'b0;
      end
    end
  end

  // HELD FIELDS

  // The register block reads these during the whole access, so they are
  // held until the next request.
  always_ff @(posedge core_clk) begin
    if (accept) begin
      req_write <= cross_write;
      req_target <= cross_target;
      req_addr <= cross_addr;
      req_wdata <= cross_data;
    end
  end

  // Held from cross_ack to the next request, for the ring side to sample
  always_ff @(posedge core_clk) begin
    if (resp_valid) begin
      cross_status <= resp_status;
      cross_rdata <= resp_rdata;
    end
  end

endmodule
