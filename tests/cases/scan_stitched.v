// Stand-in stitched hierarchy with eight top chains and lockup latches

module aqm_bank (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low;
  wire clk_buffered;
  wire clk_gated;
  wire si0;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q3_inverted;
  wire q3_restored;
  wire q4;

  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_buffered));
  ICGx1_ASAP7_75t_R u_clock_gate (.CLK(clk_buffered), .ENA(low), .SE(scan_en), .GCLK(clk_gated));
  BUFx2_ASAP7_75t_R u_scan_in0 (.A(scan_in[0]), .Y(si0));
  SDFHx1_ASAP7_75t_L u_flop0 (.CLK(clk_buffered), .D(low), .SE(scan_en), .SI(si0), .QN(q0));
  SDFHx1_ASAP7_75t_L u_flop1 (.CLK(clk_gated), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx2_ASAP7_75t_SL u_flop2 (.CLK(clk_buffered), .D(low), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_L u_flop3 (.CLK(clk_buffered), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  INVx1_ASAP7_75t_L u_scan_inverter0 (.A(q3), .Y(q3_inverted));
  INVx1_ASAP7_75t_L u_scan_inverter1 (.A(q3_inverted), .Y(q3_restored));
  SDFHx1_ASAP7_75t_L u_flop4 (.CLK(clk_gated), .D(q3), .SE(scan_en), .SI(q3_restored), .QN(q4));
  BUFx2_ASAP7_75t_R u_scan_out0 (.A(q2), .Y(scan_out[0]));
  assign scan_out[1] = q4;
endmodule

module aqm_decision (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;

  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  SDFHx1_ASAP7_75t_L u_flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L u_flop1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_L u_flop2 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  SDFHx1_ASAP7_75t_L u_flop3 (.CLK(clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  SDFHx1_ASAP7_75t_L u_flop4 (.CLK(clk), .D(low), .SE(scan_en), .SI(q3), .QN(q4));
  assign scan_out = {q4, q1};
endmodule

module lombok_aqm (clk, rst_n, pclk, presetn, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire low;
  wire [1:0] bank0_out;
  wire [1:0] bank1_out;
  wire [1:0] bank2_out;
  wire [1:0] bank3_out;
  wire [1:0] decision_out;
  wire [9:0] locked;
  wire top0;
  wire top2;
  wire top4;
  wire top6;
  wire gated;
  wire inverted;
  wire pclk0;
  wire pclk1;
  wire si0;

  TIELOx1_ASAP7_75t_R u_tie (.L(low));

  // chain 0: bank 0 chain 0, one top flop
  BUFx2_ASAP7_75t_R u_scan_in0 (.A(scan_in[0]), .Y(si0));
  aqm_bank u_bank0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({scan_in[1], si0}), .scan_out(bank0_out));
  DLLx1_ASAP7_75t_R u_lockup0 (.CLK(clk), .D(bank0_out[0]), .Q(locked[0]));
  SDFHx1_ASAP7_75t_L u_top0 (.CLK(clk), .D(low), .SE(scan_en), .SI(locked[0]), .QN(top0));
  assign scan_out[0] = top0;

  // chain 1: bank 0 chain 1 into bank 1 chain 0
  DLLx1_ASAP7_75t_R u_lockup1 (.CLK(clk), .D(bank0_out[1]), .Q(locked[1]));
  aqm_bank u_bank1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({scan_in[2], locked[1]}), .scan_out(bank1_out));
  DLLx1_ASAP7_75t_R u_lockup2 (.CLK(clk), .D(bank1_out[0]), .Q(locked[2]));
  assign scan_out[1] = locked[2];

  // chain 2: bank 1 chain 1, one top flop
  DLLx1_ASAP7_75t_R u_lockup3 (.CLK(clk), .D(bank1_out[1]), .Q(locked[3]));
  SDFHx1_ASAP7_75t_L u_top2 (.CLK(clk), .D(low), .SE(scan_en), .SI(locked[3]), .QN(top2));
  assign scan_out[2] = top2;

  // chain 3: both chains of bank 2
  aqm_bank u_bank2 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({locked[4], scan_in[3]}), .scan_out(bank2_out));
  DLLx1_ASAP7_75t_R u_lockup4 (.CLK(clk), .D(bank2_out[0]), .Q(locked[4]));
  DLLx1_ASAP7_75t_R u_lockup5 (.CLK(clk), .D(bank2_out[1]), .Q(locked[5]));
  assign scan_out[3] = locked[5];

  // chain 4: bank 3 chain 0, one gated top flop
  ICGx1_ASAP7_75t_R u_clock_gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated));
  aqm_bank u_bank3 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({scan_in[5], scan_in[4]}), .scan_out(bank3_out));
  DLLx1_ASAP7_75t_R u_lockup6 (.CLK(clk), .D(bank3_out[0]), .Q(locked[6]));
  SDFHx1_ASAP7_75t_L u_top4 (.CLK(gated), .D(low), .SE(scan_en), .SI(locked[6]), .QN(top4));
  assign scan_out[4] = top4;

  // chain 5: bank 3 chain 1
  DLLx1_ASAP7_75t_R u_lockup7 (.CLK(clk), .D(bank3_out[1]), .Q(locked[7]));
  assign scan_out[5] = locked[7];

  // chain 6: one top flop, then both chains of the decision unit
  SDFHx1_ASAP7_75t_L u_top6 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(top6));
  aqm_decision u_decision (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({locked[8], top6}),
    .scan_out(decision_out));
  DLLx1_ASAP7_75t_R u_lockup8 (.CLK(clk), .D(decision_out[0]), .Q(locked[8]));
  DLLx1_ASAP7_75t_R u_lockup9 (.CLK(clk), .D(decision_out[1]), .Q(locked[9]));
  INVx1_ASAP7_75t_L u_scan_out6 (.A(locked[9]), .Y(inverted));
  assign scan_out[6] = inverted;

  // chain 7: pclk flops only
  SDFHx1_ASAP7_75t_L u_pclk0 (.CLK(pclk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(pclk0));
  SDFHx1_ASAP7_75t_L u_pclk1 (.CLK(pclk), .D(low), .SE(scan_en), .SI(pclk0), .QN(pclk1));
  SDFHx1_ASAP7_75t_L u_pclk2 (.CLK(pclk), .D(low), .SE(scan_en), .SI(pclk1), .QN(scan_out[7]));
endmodule
