// Changed netlist of the term check: r loads (a & b) | (c & !a), and the term
// c & !a is the kept net r_eco_set, so the patch keeps the old cone of r.
module eco_terms (clk, a, b, c, q);
  input clk;
  input a;
  input b;
  input c;
  output q;
  wire an;
  wire r_eco_set;
  wire d;
  INVx1_ASAP7_75t_L g1 (.A(a), .Y(an));
  AND2x2_ASAP7_75t_L g2 (.A(c), .B(an), .Y(r_eco_set));
  AO21x1_ASAP7_75t_L g3 (.A1(a), .A2(b), .B(r_eco_set), .Y(d));
  DFFHQNx1_ASAP7_75t_L r (.CLK(clk), .D(d), .QN(q));
endmodule
