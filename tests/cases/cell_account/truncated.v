module top(clk, rst_n, a, y);
  input clk;
  input rst_n;
  input a;
  output y;
  wire n1;
  wire n2;
  wire high;
  sg13g2_tiehi _000001_ (
    .L_HI(high)
  );
  sg13g2_nand2_1 _000002_ (
    .Y(n1),
    .A(a),
    .B(y)
  );
  sg13g2_inv_1 _000003_ (
    .Y(n2),
    .A(n1)
  );
  sg13g2_buf_2 _000004_ (
    .X(y_buffered),
    .A(n2)
  );
  sg13g2_dfrbpq_1 \u_core.u_unit.state[0]$_DFF_PN0_  (
    .Q(y),
    .CLK(clk),
    .D(y_buffered),
    .RESET_B(rst_n)
  );
