// Stand-in levels with too many SLVT cells in the bank

module aqm_bank (clk, a, y);
  input clk;
  input a;
  output y;
  wire [9:0] n;
  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL u1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL u2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_L u3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_L u4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_L u5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_L u6 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_L u7 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_L u8 (.A(n[7]), .Y(n[8]));
  DFFHQNx1_ASAP7_75t_L u9 (.CLK(clk), .D(n[8]), .QN(y));
  TAPCELL_ASAP7_75t_L tap0 ();
  TAPCELL_ASAP7_75t_L tap1 ();
endmodule

module aqm_decision (clk, a, y);
  input clk;
  input a;
  output y;
  wire [3:0] n;
  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_L u1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_L u2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_L u3 (.A(n[2]), .Y(n[3]));
  DFFHQNx1_ASAP7_75t_L u4 (.CLK(clk), .D(n[3]), .QN(y));
endmodule

module lombok_aqm (clk, a, y);
  input clk;
  input a;
  output [4:0] y;
  wire b;
  BUFx2_ASAP7_75t_L u0 (.A(a), .Y(b));
  aqm_bank u_bank0 (.clk(clk), .a(b), .y(y[0]));
  aqm_bank u_bank1 (.clk(clk), .a(b), .y(y[1]));
  aqm_bank u_bank2 (.clk(clk), .a(b), .y(y[2]));
  aqm_bank u_bank3 (.clk(clk), .a(b), .y(y[3]));
  aqm_decision u_decision (.clk(clk), .a(b), .y(y[4]));
endmodule
