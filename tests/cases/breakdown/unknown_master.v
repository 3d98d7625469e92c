module gate(clk, enable, test_enable, gated_clk);
  input clk;
  input enable;
  input test_enable;
  output gated_clk;
  sg13g2_slgcp_1 u_cell (
    .GCLK(gated_clk),
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable)
  );
endmodule

module adder__3f2a(clk, rst_n, a, b, sum);
  input clk;
  input rst_n;
  input [1:0] a;
  input [1:0] b;
  output [1:0] sum;
  wire _0_;
  wire _1_;
  wire _2_;
  sg13g2_xor2_1 _3_ (
    .A(a[0]),
    .B(b[0]),
    .X(_0_)
  );
  sg13g2_nand2_7 _4_ (
    .A(a[0]),
    .B(b[0]),
    .Y(_1_)
  );
  sg13g2_xnor2_1 _5_ (
    .A(a[1]),
    .B(b[1]),
    .Y(_2_)
  );
  sg13g2_dfrbpq_1 \sum[0]$_DFF_PN0_  (
    .Q(sum[0]),
    .CLK(clk),
    .D(_0_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \sum[1]$_DFF_PN0_  (
    .Q(sum[1]),
    .CLK(clk),
    .D(_2_),
    .RESET_B(rst_n)
  );
endmodule

module unit(clk, rst_n, scan_en, a, b, select, q);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] a;
  input [1:0] b;
  input select;
  output q;
  wire gated;
  wire [1:0] sum;
  wire _0_;
  gate \g_gate[0].u_gate  (
    .clk(clk),
    .enable(select),
    .test_enable(scan_en),
    .gated_clk(gated)
  );
  adder__3f2a u_adder (
    .clk(gated),
    .rst_n(rst_n),
    .a(a),
    .b(b),
    .sum(sum)
  );
  sg13g2_mux2_1 _1_ (
    .A0(sum[0]),
    .A1(sum[1]),
    .S(select),
    .X(_0_)
  );
  sg13g2_a22oi_1 _2_ (
    .A1(a[0]),
    .A2(b[0]),
    .B1(a[1]),
    .B2(b[1]),
    .Y()
  );
  sg13g2_buf_1 _3_ (
    .A(_0_),
    .X(q)
  );
endmodule

module chip(clk, rst_n, scan_en, a, b, select, q);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] a;
  input [1:0] b;
  input select;
  output q;
  wire _0_;
  unit u_unit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .a(a),
    .b(b),
    .select(select),
    .q(_0_)
  );
  sg13g2_buf_2 _1_ (
    .A(_0_),
    .X(q)
  );
  sg13g2_tielo _2_ (
    .L_LO()
  );
endmodule
