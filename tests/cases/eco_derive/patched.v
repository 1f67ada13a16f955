/* Patch derivation test: patched netlist in the form yosys writes */

module \sub$eco_top.u_sub (clk, a, b, q);
  input clk;
  wire clk;
  input a;
  wire a;
  input b;
  wire b;
  output q;
  wire q;
  wire _0_;
  wire _1_;
  XNOR2x2_ASAP7_75t_L _2_ (
    .A(a),
    .B(b),
    .Y(_0_)
  );
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (
    .CLK(clk),
    .D(_0_),
    .QN(_1_)
  );
  INVx1_ASAP7_75t_L _3_ (
    .A(_1_),
    .Y(q)
  );
endmodule

module eco_top(clk, a, b, c, addr, scan_en, scan_in, scan_out, w, y, z);
  input clk;
  wire clk;
  input [1:0] a;
  wire [1:0] a;
  input b;
  wire b;
  input c;
  wire c;
  input [9:0] addr;
  wire [9:0] addr;
  input scan_en;
  wire scan_en;
  input scan_in;
  wire scan_in;
  output scan_out;
  wire scan_out;
  output w;
  wire w;
  output y;
  wire y;
  output z;
  wire z;
  wire _0_;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire _5_;
  wire _6_;
  wire _7_;
  wire _8_;
  wire _9_;
  wire \u_gate.gclk ;
  wire q_sub;
  OR2x2_ASAP7_75t_L _10_ (
    .A(a[0]),
    .B(c),
    .Y(_0_)
  );
  DFFHQNx1_ASAP7_75t_L \r_top$_DFF_P_  (
    .CLK(clk),
    .D(_0_),
    .QN(_1_)
  );
  NAND2x1_ASAP7_75t_L _11_ (
    .A(b),
    .B(a[1]),
    .Y(_2_)
  );
  TIELOx1_ASAP7_75t_L _12_ (
    .L(_5_)
  );
  ICGx1_ASAP7_75t_L u_gate (
    .CLK(clk),
    .ENA(c),
    .GCLK(\u_gate.gclk ),
    .SE(_5_)
  );
  DFFHQNx1_ASAP7_75t_L \r_keep$_DFF_P_  (
    .CLK(\u_gate.gclk ),
    .D(_2_),
    .QN(_3_)
  );
  DFFHQNx1_ASAP7_75t_L _9_ (
    .CLK(clk),
    .D(c),
    .QN(_4_)
  );
  OR5x1_ASAP7_75t_L _20_ (
    .A(addr[0]),
    .B(addr[1]),
    .C(addr[2]),
    .D(addr[3]),
    .E(addr[4]),
    .Y(_6_)
  );
  OR5x1_ASAP7_75t_L _21_ (
    .A(addr[5]),
    .B(addr[6]),
    .C(addr[7]),
    .D(addr[8]),
    .E(addr[9]),
    .Y(_7_)
  );
  NOR3x1_ASAP7_75t_L _22_ (
    .A(_6_),
    .B(_7_),
    .C(b),
    .Y(_8_)
  );
  DFFHQNx1_ASAP7_75t_L \r_id$_DFF_P_  (
    .CLK(clk),
    .D(_8_),
    .QN(_9_)
  );
  INVx1_ASAP7_75t_L _23_ (
    .A(_9_),
    .Y(w)
  );
  NOR2x1_ASAP7_75t_L _13_ (
    .A(_3_),
    .B(_1_),
    .Y(y)
  );
  XNOR2x1_ASAP7_75t_L _14_ (
    .A(_4_),
    .B(q_sub),
    .Y(z)
  );
  \sub$eco_top.u_sub  u_sub (
    .a(a[0]),
    .b(b),
    .clk(clk),
    .q(q_sub)
  );
  assign scan_out = 1'h0;
endmodule
