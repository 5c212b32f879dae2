// Two short chains, the second with one flop whose scan enable is tied low.
module scan_pair (core_clk, rst_n, scan_en, scan_in, scan_out);
  input core_clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, b0, b1, b2;

  SDFHx1_ASAP7_75t_R f0 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(a0), .QN(a1));
  BUFx2_ASAP7_75t_R out0 (.A(a1), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R g0 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L g1 (.CLK(core_clk), .D(rst_n), .SE(1'b0), .SI(b0), .QN(b1));
  INVx1_ASAP7_75t_SL g2 (.A(b1), .Y(b2));
  SDFHx1_ASAP7_75t_R g3 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(b2), .QN(scan_out[1]));
endmodule
