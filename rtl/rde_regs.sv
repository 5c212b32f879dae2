// Engine registers, and the path from the register ring to the slices' own registers.
module rde_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  input  logic         req_write,      // request fields held until the response
  input  logic [2:0]   req_target,
  input  logic [7:0]   req_addr,
  input  logic [31:0]  req_wdata,
  output logic         resp_valid,
  output logic [1:0]   resp_status,
  output logic [31:0]  resp_rdata,

  output logic [3:0]   cfg_write,
  output logic [3:0]   cfg_read,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [127:0] cfg_rdata,      // slice s in [32s+31:32s]
  output logic [3:0]   cfg_gate_open,

  output logic [6:0]   contrib,
  input  logic [3:0]   slice_busy,
  input  logic [3:0]   link_nonempty,
  input  logic         exp_busy,
  input  logic [3:0]   slot_wait,
  input  logic [3:0]   proto_error
);

  import rde_pkg::*;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    return {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
  endfunction

  // DECODE

  logic       top_target;
  logic       top_address;
  logic       top_write;
  logic       slice_address;
  logic       contrib_write;
  logic       slice_access;
  logic [3:0] slice_select;

  assign top_target = req_target == TARGET_TOP;
  assign top_address = req_addr[1:0] == 2'b00 && req_addr <= REG_PROTO_ERRORS;
  assign top_write = req_valid && top_target && top_address && req_write;
  assign slice_address = req_addr[1:0] == 2'b00 && req_addr <= SREG_EXTRA_BEATS;
  assign contrib_write = top_target && req_write && req_addr == REG_CONTRIB;
  assign slice_access = (!req_target[2] && slice_address) || contrib_write;
  assign slice_select = contrib_write ? 4'b1111 : 4'b0001 << req_target[1:0];

  // TOP REGISTERS

  logic [2:0]  slot_wait_count;
  logic [2:0]  proto_error_count;
  logic [31:0] slot_wait_total;
  logic [31:0] proto_error_total;
  logic [32:0] slot_wait_sum;
  logic [32:0] proto_error_sum;

  assign slot_wait_sum = {1'b0, slot_wait_total} + {30'd0, slot_wait_count};
  assign proto_error_sum = {1'b0, proto_error_total} + {30'd0, proto_error_count};

  // Event counts are registered before the adders, to keep the slot
  // manager's and the ingress's late signals off the 32-bit carry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contrib <= 7'd1;
      slot_wait_count <= '0;
      proto_error_count <= '0;
      slot_wait_total <= '0;
      proto_error_total <= '0;
    end else begin
      if (top_write && req_addr == REG_CONTRIB) begin
        contrib <= req_wdata[6:0];
      end
      slot_wait_count <= count_ones(slot_wait);
      proto_error_count <= count_ones(proto_error);
      if (top_write && req_addr == REG_SLOT_WAIT) begin
        slot_wait_total <= '0;
      end else begin
        slot_wait_total <= slot_wait_sum[32] ? '1 : slot_wait_sum[31:0];
      end
      if (top_write && req_addr == REG_PROTO_ERRORS) begin
        proto_error_total <= '0;
      end else begin
        proto_error_total <= proto_error_sum[32] ? '1 : proto_error_sum[31:0];
      end
    end
  end

  // SLICE ACCESS

  // The gate opens two cycles ahead of the cfg strobe and closes after the
  // read data has been taken, at step 3. A CONTRIB write at the top goes to
  // all four slices this way as well.
  logic [1:0] access_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_gate_open <= '0;
      access_step <= '0;
      cfg_write <= '0;
      cfg_read <= '0;
    end else begin
      if (req_valid && slice_access) begin
        cfg_gate_open <= slice_select;
      end else if (access_step == 2'd3) begin
        cfg_gate_open <= '0;
      end
      if (cfg_gate_open != 4'd0) begin
        access_step <= access_step + 2'd1;
      end
      cfg_write <= access_step == 2'd1 && req_write ? cfg_gate_open : 4'd0;
      cfg_read <= access_step == 2'd1 && !req_write ? cfg_gate_open : 4'd0;
    end
  end

  assign cfg_addr = req_addr;
  assign cfg_wdata = req_wdata;

  // RESPONSE

  logic [31:0] top_rdata;
  logic [31:0] slice_rdata;

  always_comb begin
    case (req_addr[3:2])
      2'd0: top_rdata = {25'd0, contrib};
      2'd1: top_rdata = {23'd0, exp_busy, link_nonempty, slice_busy};
      2'd2: top_rdata = slot_wait_total;
      2'd3: top_rdata = proto_error_total;
    endcase
  end

  always_comb begin
    slice_rdata = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (cfg_gate_open[slice]) begin
        slice_rdata = slice_rdata | cfg_rdata[32*slice +: 32];
      end
    end
  end

  assign resp_valid = (req_valid && !slice_access) || access_step == 2'd3;

  always_comb begin
    if (access_step == 2'd3) begin
      resp_status = STATUS_DONE;
      resp_rdata = req_write ? 32'd0 : slice_rdata;
    end else if (top_target && top_address) begin
      resp_status = STATUS_DONE;
      resp_rdata = req_write ? 32'd0 : top_rdata;
    end else begin
      resp_status = STATUS_NO_REGISTER;
      resp_rdata = 32'd0;
    end
  end

endmodule
