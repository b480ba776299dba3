// Bad input of the term check: r loads (a & b) | (c & !a) as in the good case,
// but the kept net r_eco_set is c & a, which does not give that function on
// the old cone. The patch must refuse the term and rebuild r whole.
module eco_terms (clk, a, b, c, q);
  input clk;
  input a;
  input b;
  input c;
  output q;
  wire an;
  wire t;
  wire r_eco_set;
  wire d;
  INVx1_ASAP7_75t_L g1 (.A(a), .Y(an));
  AND2x2_ASAP7_75t_L g2 (.A(c), .B(an), .Y(t));
  AND2x2_ASAP7_75t_L g4 (.A(c), .B(a), .Y(r_eco_set));
  AO21x1_ASAP7_75t_L g3 (.A1(a), .A2(b), .B(t), .Y(d));
  DFFHQNx1_ASAP7_75t_L r (.CLK(clk), .D(d), .QN(q));
endmodule
