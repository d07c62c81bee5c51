// Two chains of three scan flops, the second cut at its middle flop, whose scan input is tied low
module scan_case (clk, ring_clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input ring_clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire gated_clk, low, d0;
  wire a1, a2, a3, b1, b2, b3;

  TIELOx1_ASAP7_75t_L tie (.L(low));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));
  INVx1_ASAP7_75t_L data (.A(rst_n), .Y(d0));

  SDFHx1_ASAP7_75t_L a_first (.CLK(gated_clk), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(a1));
  SDFHx1_ASAP7_75t_L a_middle (.CLK(gated_clk), .D(d0), .SE(scan_en), .SI(a1), .QN(a2));
  SDFHx1_ASAP7_75t_L a_last (.CLK(gated_clk), .D(d0), .SE(scan_en), .SI(a2), .QN(a3));
  BUFx2_ASAP7_75t_L a_out (.A(a3), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L b_first (.CLK(ring_clk), .D(d0), .SE(scan_en), .SI(scan_in[1]), .QN(b1));
  SDFHx1_ASAP7_75t_L b_middle (.CLK(ring_clk), .D(d0), .SE(scan_en), .SI(low), .QN(b2));
  SDFHx1_ASAP7_75t_L b_last (.CLK(ring_clk), .D(d0), .SE(scan_en), .SI(b2), .QN(b3));
  BUFx2_ASAP7_75t_L b_out (.A(b3), .Y(scan_out[1]));
endmodule
