// Top with four copies of the partition and two plain LVT cells of its own
module enping_top(clk, a, y);
  input clk;
  input a;
  output [3:0] y;
  wire n1;
  BUFx2_ASAP7_75t_L b1 (.A(a), .Y(n1));
  enping_group #(
    .BUFFER_WORDS(32'b00000000000000000000001000000000)
  ) u_group0 (.clk(clk), .a(n1), .y(y[0]));
  enping_group u_group1 (.clk(clk), .a(n1), .y(y[1]));
  enping_group u_group2 (.clk(clk), .a(n1), .y(y[2]));
  enping_group u_group3 (.clk(clk), .a(n1), .y(y[3]));
  BUFx2_ASAP7_75t_L b2 (.A(a), .Y());
endmodule
