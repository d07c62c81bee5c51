// A netlist with a statement that is neither a declaration nor an instance
module broken(a, y);
  input a;
  output y;
  always @(a) y = a;
  BUFx2_ASAP7_75t_L b1 (.A(a), .Y(y));
endmodule
