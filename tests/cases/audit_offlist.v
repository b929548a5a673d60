module audit_leaf (clk, rst_n, a, b, c, d, q);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  input d;
  output q;
  wire all_low;
  wire unused_q_n;

  sg13g2_nand4_1 u_match (.A(a), .B(b), .C(c), .D(d), .Y(all_low)); // four inputs
  sg13g2_dfrbp_1 u_hold (.CLK(clk), .RESET_B(rst_n), .D(all_low), .Q(q), .Q_N(unused_q_n)); // no scan input
endmodule

module audit_top (clk, rst_n, in, out);
  input clk;
  input rst_n;
  input [3:0] in;
  output out;
  wire match;
  wire tie;

  sg13g2_tielo u_tie (.L_LO(tie));
  audit_leaf u_leaf (.clk(clk), .rst_n(rst_n), .a(in[0]), .b(in[1]), .c(in[2]), .d(in[3]), .q(match));
  sg13g2_buf_2 u_out (.A(match), .X(out));
endmodule
