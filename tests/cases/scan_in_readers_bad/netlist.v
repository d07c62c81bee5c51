// Bad case for check-scan-in: the second flop's data input reads the scan input through an AND gate, so the scan input is
// read with scan enable and test mode low.
module enping_top (clk, scan_en, test_mode, data_in, scan_in, scan_out, data_out);
  input clk;
  input scan_en;
  input test_mode;
  input data_in;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output data_out;
  wire first_qn;
  wire gated;

  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(first_qn));
  AND2x2_ASAP7_75t_L mix (.A(scan_in[0]), .B(first_qn), .Y(gated));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(gated), .SE(scan_en), .SI(first_qn), .QN(scan_out[0]));
  assign data_out = first_qn;
endmodule
