// Release netlist of the term check of the functional patch: register r
// loads a & b.
module eco_terms (clk, a, b, c, q);
  input clk;
  input a;
  input b;
  input c;
  output q;
  wire d;
  AND2x2_ASAP7_75t_L g1 (.A(a), .B(b), .Y(d));
  DFFHQNx1_ASAP7_75t_L r (.CLK(clk), .D(d), .QN(q));
endmodule
