// Partition with two SLVT cells in five, over the 25% share
module enping_group(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1, n2, n3, n4;
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(a), .QN(n1));
  INVx1_ASAP7_75t_SL i1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL b1 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L i2 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L b2 (.A(n4), .Y(y));
endmodule
