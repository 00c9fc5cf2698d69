module top (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire m1;
  wire m2;
  wire p1;
  wire p2;
  OR2x2_ASAP7_75t_R h1 (.A(a), .B(b), .Y(m1));
  AND2x2_ASAP7_75t_R h2 (.A(c), .B(p1), .Y(m2));
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(m1), .QN(p1));
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk), .D(m2), .QN(p2));
  INVx1_ASAP7_75t_R h3 (.A(p2), .Y(y));
endmodule
