// Configuration and status registers of the slice.
module rde_slice_regs
  import rde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        extra_beat,
  input  logic        sent_block,
  input  logic        sent_overflow,
  output logic [6:0]  contrib
);

  // CONTRIB
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contrib <= 7'd1;
    end else if (cfg_write && cfg_addr == SREG_CONTRIB) begin
      contrib <= cfg_wdata[6:0];
    end
  end

  // COUNTERS
  logic [31:0] blocks_done;
  logic [31:0] overflows;
  logic [31:0] extra_beats;

  rde_slice_counter u_blocks_done (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (cfg_write && cfg_addr == SREG_BLOCKS_DONE),
    .count (sent_block),
    .value (blocks_done)
  );

  rde_slice_counter u_overflows (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (cfg_write && cfg_addr == SREG_OVERFLOWS),
    .count (sent_overflow),
    .value (overflows)
  );

  rde_slice_counter u_extra_beats (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (cfg_write && cfg_addr == SREG_EXTRA_BEATS),
    .count (extra_beat),
    .value (extra_beats)
  );

  // READ DATA
  // ROUND_MODE and ROUND_SEED belong to the final revision and read as zero here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (cfg_read) begin
      case (cfg_addr)
        SREG_CONTRIB: cfg_rdata <= {25'd0, contrib};
        SREG_BLOCKS_DONE: cfg_rdata <= blocks_done;
        SREG_OVERFLOWS: cfg_rdata <= overflows;
        SREG_EXTRA_BEATS: cfg_rdata <= extra_beats;
        default: cfg_rdata <= 32'd0;
      endcase
    end
  end

endmodule
