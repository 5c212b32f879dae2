// A slice whose busy flop has no reset and toggles, so it stays unknown.
module rde_slice (core_clk, rst_n, xb_valid, xb_data, xb_tag, rel_valid, rel_slot, row_done, busy,
  cfg_write, cfg_read, cfg_addr, cfg_wdata, cfg_rdata, scan_en, scan_in, scan_out,
  egr_valid, egr_header, egr_data);
  input core_clk;
  input rst_n;
  input xb_valid;
  input [255:0] xb_data;
  input [32:0] xb_tag;
  output rel_valid;
  output [5:0] rel_slot;
  output row_done;
  output busy;
  input cfg_write;
  input cfg_read;
  input [7:0] cfg_addr;
  input [31:0] cfg_wdata;
  output [31:0] cfg_rdata;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output egr_valid;
  output [31:0] egr_header;
  output [255:0] egr_data;
  wire low;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  DFFHQNx1_ASAP7_75t_R busy_reg (.CLK(core_clk), .D(busy), .QN(busy));
  BUFx2_ASAP7_75t_R rel_buffer (.A(low), .Y(rel_valid));
  BUFx2_ASAP7_75t_R row_buffer (.A(low), .Y(row_done));
  BUFx2_ASAP7_75t_R egr_buffer (.A(low), .Y(egr_valid));
endmodule
