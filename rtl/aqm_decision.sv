// Decision partition

module aqm_decision
  import aqm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out,

  input  logic                   res0_valid,
  input  logic [RES_W-1:0]       res0_data,
  output logic                   resc0_valid,
  output logic                   cor0_valid,
  output logic [COR_W-1:0]       cor0_data,

  input  logic                   res1_valid,
  input  logic [RES_W-1:0]       res1_data,
  output logic                   resc1_valid,
  output logic                   cor1_valid,
  output logic [COR_W-1:0]       cor1_data,

  input  logic                   res2_valid,
  input  logic [RES_W-1:0]       res2_data,
  output logic                   resc2_valid,
  output logic                   cor2_valid,
  output logic [COR_W-1:0]       cor2_data,

  input  logic                   res3_valid,
  input  logic [RES_W-1:0]       res3_data,
  output logic                   resc3_valid,
  output logic                   cor3_valid,
  output logic [COR_W-1:0]       cor3_data,

  output logic [BANKS-1:0]       ret_valid,
  output logic [BANKS*RET_W-1:0] ret_data,

  input  logic                   prf_valid,
  input  logic [1:0]             prf_op,
  input  logic [8:0]             prf_addr,
  input  logic [31:0]            prf_wdata,
  output logic                   prf_done,
  output logic [31:0]            prf_rdata,
  output logic                   prf_ready
);

  logic                reset_n;
  logic                table_hold;
  logic                table_write;
  logic [PROF_W-1:0]   table_row;
  logic [255:0]        table_wdata;
  logic [BANKS-1:0]    seed_load;
  logic [LFSR_W-1:0]   seed;
  logic [BANKS-1:0]    profile_enable;
  logic [PROF_W-1:0]   profile_row [BANKS];
  logic [255:0]        profile_rdata [BANKS];
  logic                unused_scan_in;

  // Capture the reset
  always_ff @(posedge clk)
    reset_n <= rst_n;

  // Scan chains are stitched after placement
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  // Profile access and initialization
  aqm_decision_control u_control (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .prf_valid   (prf_valid),
    .prf_op      (prf_op),
    .prf_addr    (prf_addr),
    .prf_wdata   (prf_wdata),
    .prf_done    (prf_done),
    .prf_rdata   (prf_rdata),
    .prf_ready   (prf_ready),
    .table_hold  (table_hold),
    .table_write (table_write),
    .table_row   (table_row),
    .table_wdata (table_wdata),
    .table_rdata (profile_rdata[0]),
    .seed_load   (seed_load),
    .seed        (seed)
  );

  // Lane 0
  aqm_decision_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .res_valid      (res0_valid),
    .res_data       (res0_data),
    .resc_valid     (resc0_valid),
    .cor_valid      (cor0_valid),
    .cor_data       (cor0_data),
    .ret_valid      (ret_valid[0]),
    .ret_data       (ret_data[0*RET_W +: RET_W]),
    .table_hold     (table_hold),
    .table_row      (table_row),
    .profile_enable (profile_enable[0]),
    .profile_row    (profile_row[0]),
    .profile_rdata  (profile_rdata[0]),
    .seed_load      (seed_load[0]),
    .seed           (seed)
  );

  aqm_sram_64x256 u_profile0 (
    .clk   (clk),
    .ce    (profile_enable[0]),
    .we    (table_write),
    .addr  (profile_row[0]),
    .wdata (table_wdata),
    .rdata (profile_rdata[0])
  );

  // Lane 1
  aqm_decision_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .res_valid      (res1_valid),
    .res_data       (res1_data),
    .resc_valid     (resc1_valid),
    .cor_valid      (cor1_valid),
    .cor_data       (cor1_data),
    .ret_valid      (ret_valid[1]),
    .ret_data       (ret_data[1*RET_W +: RET_W]),
    .table_hold     (table_hold),
    .table_row      (table_row),
    .profile_enable (profile_enable[1]),
    .profile_row    (profile_row[1]),
    .profile_rdata  (profile_rdata[1]),
    .seed_load      (seed_load[1]),
    .seed           (seed)
  );

  aqm_sram_64x256 u_profile1 (
    .clk   (clk),
    .ce    (profile_enable[1]),
    .we    (table_write),
    .addr  (profile_row[1]),
    .wdata (table_wdata),
    .rdata (profile_rdata[1])
  );

  // Lane 2
  aqm_decision_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .res_valid      (res2_valid),
    .res_data       (res2_data),
    .resc_valid     (resc2_valid),
    .cor_valid      (cor2_valid),
    .cor_data       (cor2_data),
    .ret_valid      (ret_valid[2]),
    .ret_data       (ret_data[2*RET_W +: RET_W]),
    .table_hold     (table_hold),
    .table_row      (table_row),
    .profile_enable (profile_enable[2]),
    .profile_row    (profile_row[2]),
    .profile_rdata  (profile_rdata[2]),
    .seed_load      (seed_load[2]),
    .seed           (seed)
  );

  aqm_sram_64x256 u_profile2 (
    .clk   (clk),
    .ce    (profile_enable[2]),
    .we    (table_write),
    .addr  (profile_row[2]),
    .wdata (table_wdata),
    .rdata (profile_rdata[2])
  );

  // Lane 3
  aqm_decision_lane #(
    .LANE (3)
  ) u_lane3 (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .res_valid      (res3_valid),
    .res_data       (res3_data),
    .resc_valid     (resc3_valid),
    .cor_valid      (cor3_valid),
    .cor_data       (cor3_data),
    .ret_valid      (ret_valid[3]),
    .ret_data       (ret_data[3*RET_W +: RET_W]),
    .table_hold     (table_hold),
    .table_row      (table_row),
    .profile_enable (profile_enable[3]),
    .profile_row    (profile_row[3]),
    .profile_rdata  (profile_rdata[3]),
    .seed_load      (seed_load[3]),
    .seed           (seed)
  );

  aqm_sram_64x256 u_profile3 (
    .clk   (clk),
    .ce    (profile_enable[3]),
    .we    (table_write),
    .addr  (profile_row[3]),
    .wdata (table_wdata),
    .rdata (profile_rdata[3])
  );

endmodule
