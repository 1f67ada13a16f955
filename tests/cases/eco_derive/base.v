// Patch derivation test: base after layout

module sub (clk, a, b, scan_en, si, q);
  input clk;
  input a;
  input b;
  input scan_en;
  input si;
  output q;
  wire parity;
  wire state_n;

  XOR2x1_ASAP7_75t_L g_parity (.A(a), .B(b), .Y(parity));
  SDFHx1_ASAP7_75t_L \r1$_DFF_P_ (.CLK(clk), .D(parity), .SE(scan_en), .SI(si), .QN(state_n));
  INVx2_ASAP7_75t_SL g_q (.A(state_n), .Y(q));
endmodule

module eco_top (clk, a, b, c, addr, scan_en, scan_in, scan_out, w, y, z);
  input clk;
  input [1:0] a;
  input b;
  input c;
  input [9:0] addr;
  input scan_en;
  input scan_in;
  output scan_out;
  output w;
  output y;
  output z;
  wire q_sub;
  wire both;
  wire both_buffered;
  wire keep_d;
  wire keep_n;
  wire copy_n;
  wire top_n;
  wire gclk;
  wire gclk_buffered;
  wire id_low;
  wire id_high;
  wire id_hit;
  wire id_n;
  wire spare_0_tie0;

  sub u_sub (.clk(clk), .a(a[0]), .b(b), .scan_en(scan_en), .si(scan_in), .q(q_sub));

  AND2x2_ASAP7_75t_L g_both (.A(a[0]), .B(c), .Y(both));
  BUFx2_ASAP7_75t_L net7 (.A(both), .Y(both_buffered));
  SDFHx1_ASAP7_75t_L \r_top$_DFF_P_ (.CLK(clk), .D(both_buffered), .SE(scan_en), .SI(q_sub), .QN(top_n));

  NAND2x1_ASAP7_75t_R g_keep (.A(a[1]), .B(b), .Y(keep_d));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(c), .SE(scan_en), .GCLK(gclk));
  BUFx4_ASAP7_75t_L clkbuf_0 (.A(gclk), .Y(gclk_buffered));
  SDFHx1_ASAP7_75t_L \r_keep$_DFF_P_ (.CLK(gclk_buffered), .D(keep_d), .SE(scan_en), .SI(top_n), .QN(keep_n));

  SDFHx1_ASAP7_75t_L _7_ (.CLK(clk), .D(c), .SE(scan_en), .SI(keep_n), .QN(copy_n));

  OR5x1_ASAP7_75t_L g_id_low (.A(addr[0]), .B(addr[1]), .C(addr[2]), .D(addr[3]), .E(addr[4]), .Y(id_low));
  OR5x1_ASAP7_75t_L g_id_high (.A(addr[5]), .B(addr[6]), .C(addr[7]), .D(addr[8]), .E(addr[9]), .Y(id_high));
  NOR2x1_ASAP7_75t_L g_id_hit (.A(id_low), .B(id_high), .Y(id_hit));
  SDFHx1_ASAP7_75t_L \r_id$_DFF_P_ (.CLK(clk), .D(id_hit), .SE(scan_en), .SI(copy_n), .QN(id_n));
  INVx1_ASAP7_75t_L g_w (.A(id_n), .Y(w));

  NOR2x1_ASAP7_75t_L g_y (.A(keep_n), .B(top_n), .Y(y));
  XNOR2x1_ASAP7_75t_L g_z (.A(copy_n), .B(q_sub), .Y(z));
  INVx1_ASAP7_75t_L g_scan (.A(id_n), .Y(scan_out));

  TIELOx1_ASAP7_75t_L spare_0_TIELO (.L(spare_0_tie0));
  XOR2x1_ASAP7_75t_L spare_0_XOR2x1 (.A(spare_0_tie0), .B(spare_0_tie0));
  OR2x2_ASAP7_75t_L spare_0_OR2x2 (.A(spare_0_tie0), .B(spare_0_tie0));
  INVx1_ASAP7_75t_L spare_0_INVx1 (.A(spare_0_tie0));
endmodule
