module channelizer(clk, rst_n, a, b, y, z);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  output z;
  wire n10, n11, n12, n13, n15, n16, n17, n18, n19, n22;
  wire qa0, qa1, qb0, qb1, qb2, qb2_n, gclk, tapped;
  wire [1:0] pair;
  assign tapped = qb2;
  assign z = n22;
  sg13g2_dfrbpq_1 \u_alpha.count[0]$_DFF_PP0_  (
    .Q(qa0),
    .CLK(clk),
    .D(n11),
    .RESET_B(n17)
  );
  sg13g2_dfrbpq_1 \u_alpha.u_sub.flag$_DFF_PP0_  (
    .Q(qa1),
    .CLK(clk),
    .D(n16),
    .RESET_B(n17)
  );
  sg13g2_dfrbpq_1 \u_beta.state[0]$_DFF_PP0_  (
    .Q(qb0),
    .CLK(clk),
    .D(n13),
    .RESET_B(n17)
  );
  sg13g2_dfrbpq_1 \u_beta.state[1]$_DFF_PP0_  (
    .Q(qb1),
    .CLK(clk),
    .D(n16),
    .RESET_B(n17)
  );
  sg13g2_dfrbp_1 \u_beta.u_deep.flag$_DFF_PP0_  (
    .Q(qb2),
    .Q_N(qb2_n),
    .CLK(clk),
    .D(n16),
    .RESET_B(n17)
  );
  sg13g2_slgcp_1 \u_beta.u_clock_gate.u_cell  (
    .GCLK(gclk),
    .CLK(clk),
    .GATE(n18),
    .SCE(1'b0)
  );
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_beta.u_mem.u_macro  (
    .A_CLK(gclk),
    .A_MEN(n19),
    .A_ADDR({ n19, pair, 5'b00000 }),
    .A_DOUT()
  );
  sg13g2_nand2_1 _10_ (
    .Y(n10),
    .A(a),
    .B(b)
  );
  sg13g2_inv_1 _11_ (
    .Y(n11),
    .A(n10)
  );
  sg13g2_xor2_1 _12_ (
    .X(n12),
    .A(n10),
    .B(qa0)
  );
  sg13g2_buf_1 _13_ (
    .X(n13),
    .A(n12)
  );
  sg13g2_and2_1 _14_ (
    .X(y),
    .A(qb0),
    .B(qa0)
  );
  sg13g2_or2_9 _15_ (
    .X(n15),
    .A(a),
    .B(b)
  );
  sg13g2_nor2_1 _16_ (
    .Y(n16),
    .A(qa1),
    .B(qb1)
  );
  sg13g2_buf_2 _17_ (
    .X(n17),
    .A(rst_n)
  );
  sg13g2_inv_1 _18_ (
    .Y(n18),
    .A(qb0)
  );
  sg13g2_nand2_1 _19_ (
    .Y(n19),
    .A(qb1),
    .B(qb2)
  );
  sg13g2_buf_1 _20_ (
    .X(pair[1]),
    .A(qa1)
  );
  sg13g2_inv_1 _21_ (
    .Y(pair[0]),
    .A(qa0)
  );
  sg13g2_inv_1 _22_ (
    .Y(n22),
    .A(tapped)
  );
endmodule
