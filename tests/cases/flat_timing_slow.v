// Stand-in levels with a slow path from req0_valid to req0_ready

module aqm_bank (clk, d, q);
  input clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .QN(q));
endmodule

module aqm_decision (clk, d, q);
  input clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .QN(q));
endmodule

module lombok_aqm (clk, rst_n, pclk, presetn, req0_valid, req0_ready, req0_data, req1_valid, req1_ready, req1_data,
  dec0_valid, dec0_data, dec1_valid, dec1_data, dep_valid, dep_ready, dep_data, apb_psel, apb_penable, apb_pwrite,
  apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  input req0_valid;
  output req0_ready;
  input [32:0] req0_data;
  input req1_valid;
  output req1_ready;
  input [32:0] req1_data;
  output dec0_valid;
  output [18:0] dec0_data;
  output dec1_valid;
  output [18:0] dec1_data;
  input dep_valid;
  output dep_ready;
  input [24:0] dep_data;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire [7:0] chain;
  wire [4:0] partition;

  HB4xp67_ASAP7_75t_L u_delay0 (.A(req0_valid), .Y(chain[0]));
  HB4xp67_ASAP7_75t_L u_delay1 (.A(chain[0]), .Y(chain[1]));
  HB4xp67_ASAP7_75t_L u_delay2 (.A(chain[1]), .Y(chain[2]));
  HB4xp67_ASAP7_75t_L u_delay3 (.A(chain[2]), .Y(chain[3]));
  HB4xp67_ASAP7_75t_L u_delay4 (.A(chain[3]), .Y(chain[4]));
  HB4xp67_ASAP7_75t_L u_delay5 (.A(chain[4]), .Y(chain[5]));
  HB4xp67_ASAP7_75t_L u_delay6 (.A(chain[5]), .Y(chain[6]));
  BUFx2_ASAP7_75t_L u_out (.A(chain[6]), .Y(req0_ready));
  aqm_bank u_bank0 (.clk(clk), .d(req1_valid), .q(partition[0]));
  aqm_bank u_bank1 (.clk(clk), .d(req1_valid), .q(partition[1]));
  aqm_bank u_bank2 (.clk(clk), .d(req1_valid), .q(partition[2]));
  aqm_bank u_bank3 (.clk(clk), .d(req1_valid), .q(partition[3]));
  aqm_decision u_decision (.clk(clk), .d(dep_valid), .q(partition[4]));
endmodule
