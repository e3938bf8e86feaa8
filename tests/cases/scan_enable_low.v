// Stand-in bank with one scan flop whose scan enable is tied low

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
  SDFHx1_ASAP7_75t_L u_flop1 (.CLK(clk_gated), .D(low), .SE(low), .SI(q0), .QN(q1));
  SDFHx2_ASAP7_75t_SL u_flop2 (.CLK(clk_buffered), .D(low), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_L u_flop3 (.CLK(clk_buffered), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  INVx1_ASAP7_75t_L u_scan_inverter0 (.A(q3), .Y(q3_inverted));
  INVx1_ASAP7_75t_L u_scan_inverter1 (.A(q3_inverted), .Y(q3_restored));
  SDFHx1_ASAP7_75t_L u_flop4 (.CLK(clk_gated), .D(q3), .SE(scan_en), .SI(q3_restored), .QN(q4));
  BUFx2_ASAP7_75t_R u_scan_out0 (.A(q2), .Y(scan_out[0]));
  assign scan_out[1] = q4;
endmodule
