module audit_leaf (clk, rst_n, scan_en, scan_in, a, b, c, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input a;
  input b;
  input c;
  input d;
  output q;
  wire low_ab;
  wire low_cd;
  wire all_low;

  sg13g2_nor2_2 u_low_ab (.A(a), .B(b), .Y(low_ab));
  sg13g2_nor2_2 u_low_cd (.A(c), .B(d), .Y(low_cd));
  sg13g2_nand2_2 u_match (.A(low_ab), .B(low_cd), .Y(all_low));
  sg13g2_sdfrbpq_2 u_hold (.CLK(clk), .RESET_B(rst_n), .D(all_low), .SCE(scan_en), .SCD(scan_in), .Q(q));
endmodule

module audit_top (clk, rst_n, in, out);
  input clk;
  input rst_n;
  input [3:0] in;
  output out;
  wire match;
  wire tie;
  wire [9:0] \u_bank.row ;

  sg13g2_tielo u_tie (.L_LO(tie));
  audit_leaf u_leaf (.clk(clk), .rst_n(rst_n), .scan_en(tie), .scan_in(tie), .a(in[0]), .b(in[1]), .c(in[2]), .d(in[3]), .q(match));
  sg13g2_buf_2 u_out (.A(match), .X(out));
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_bank.u_ram (.A_CLK(clk), .A_ADDR(\u_bank.row ));
endmodule
