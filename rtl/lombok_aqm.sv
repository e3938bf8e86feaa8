// Lombok-AQM top level

module lombok_aqm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // ingress pipes
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [32:0] req0_data,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [32:0] req1_data,

  // decisions
  output logic        dec0_valid,
  output logic [18:0] dec0_data,
  output logic        dec1_valid,
  output logic [18:0] dec1_data,

  // departures
  input  logic        dep_valid,
  output logic        dep_ready,
  input  logic [24:0] dep_data,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import aqm_pkg::*;

  localparam int INFLIGHT_W = $clog2(INFLIGHT_MAX) + 1;

  // resets
  logic                     rst_stage_n;
  logic                     rst_core_n;
  logic                     running;
  logic                     core_ready;
  logic                     apb_rst_n;
  logic                     core_ready_pclk;

  // ingress and event bus
  logic                     req0_ready_reg;
  logic                     req1_ready_reg;
  logic                     dep_ready_reg;
  logic [BANKS-1:0]         issue_req0_valid;
  logic [REQ_W-1:0]         issue_req0_data;
  logic [BANKS-1:0]         issue_req1_valid;
  logic [REQ_W-1:0]         issue_req1_data;
  logic [BANKS-1:0]         issue_dep_valid;
  logic [DEP_W-1:0]         issue_dep_data;
  logic [INFLIGHT_W-1:0]    inflight0;
  logic [INFLIGHT_W-1:0]    inflight1;
  logic                     room0;
  logic                     room1;
  logic [BANKS-1:0]         ev_req0_valid;
  logic [REQ_W-1:0]         ev_req0_data;
  logic [BANKS-1:0]         ev_req1_valid;
  logic [REQ_W-1:0]         ev_req1_data;
  logic [BANKS-1:0]         ev_dep_valid;
  logic [DEP_W-1:0]         ev_dep_data;
  logic [BANKS-1:0]         evc_req0;
  logic [BANKS-1:0]         evc_req1;
  logic [BANKS-1:0]         evc_dep;
  logic [BANKS-1:0]         credit_req0;
  logic [BANKS-1:0]         credit_req1;
  logic [BANKS-1:0]         credit_dep;

  // spine
  logic [BANKS-1:0]         bank_res_valid;
  logic [RES_W-1:0]         bank_res_data [BANKS];
  logic [BANKS-1:0]         bank_resc_valid;
  logic [BANKS-1:0]         bank_cor_valid;
  logic [COR_W-1:0]         bank_cor_data [BANKS];
  logic [BANKS-1:0]         lane_res_valid;
  logic [RES_W-1:0]         lane_res_data [BANKS];
  logic [BANKS-1:0]         lane_resc_valid;
  logic [BANKS-1:0]         lane_cor_valid;
  logic [COR_W-1:0]         lane_cor_data [BANKS];

  // return
  logic [BANKS-1:0]         ret_valid;
  logic [BANKS*RET_W-1:0]   ret_data;
  logic                     dec0_valid_reg;
  logic                     dec1_valid_reg;

  // APB bridge
  logic                     bridge_req;
  logic                     bridge_write;
  logic [9:0]               bridge_addr;
  logic [31:0]              bridge_wdata;
  logic                     bridge_ack;
  logic [31:0]              bridge_rdata;
  logic                     bridge_error;
  logic                     access_valid;
  logic                     access_write;
  logic [9:0]               access_addr;
  logic [31:0]              access_wdata;
  logic                     access_done;
  logic [31:0]              access_rdata;
  logic                     access_error;

  // management and profiles
  logic [BANKS-1:0]         mg_valid;
  logic                     mg_write;
  logic [LOCAL_W-1:0]       mg_index;
  logic [PROF_W-1:0]        mg_profile;
  logic [BANKS-1:0]         mg_done;
  logic [BANKS*RECORD_W-1:0] mg_rdata;
  logic [BANKS-1:0]         mg_ready;
  logic                     prf_valid;
  logic [1:0]               prf_op;
  logic [8:0]               prf_addr;
  logic [31:0]              prf_wdata;
  logic                     prf_done;
  logic [31:0]              prf_rdata;
  logic                     prf_ready;
  logic                     cfg_sweep_enable;
  logic [15:0]              cfg_sweep_interval;
  logic [3:0]               cfg_ewma_shift;
  logic [21:0]              cfg_rate_floor;

  // Synchronize the resets
  aqm_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .mg_ready        (mg_ready),
    .prf_ready       (prf_ready),
    .rst_stage_n     (rst_stage_n),
    .rst_core_n      (rst_core_n),
    .running         (running),
    .core_ready      (core_ready),
    .apb_rst_n       (apb_rst_n),
    .core_ready_pclk (core_ready_pclk)
  );

  // Force readies and decision valids low from the moment rst_n falls until
  // the partitions have finished their initialization
  assign req0_ready = req0_ready_reg & core_ready & rst_n;
  assign req1_ready = req1_ready_reg & core_ready & rst_n;
  assign dep_ready = dep_ready_reg & core_ready & rst_n;
  assign dec0_valid = dec0_valid_reg & core_ready & rst_n;
  assign dec1_valid = dec1_valid_reg & core_ready & rst_n;

  // Steer the ingress pipes and departures
  aqm_top_ingress #(
    .DATA_W (33)
  ) u_ingress0 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .running       (running & room0),
    .in_valid      (req0_valid),
    .in_data       (req0_data),
    .in_ready      (req0_ready_reg),
    .credit_return (credit_req0),
    .issue_valid   (issue_req0_valid),
    .issue_data    (issue_req0_data)
  );

  aqm_top_inflight u_inflight0 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .accept    (req0_valid & req0_ready_reg),
    .retire    (dec0_valid_reg),
    .room_next (room0),
    .count     (inflight0)
  );

  aqm_top_ingress #(
    .DATA_W (33)
  ) u_ingress1 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .running       (running & room1),
    .in_valid      (req1_valid),
    .in_data       (req1_data),
    .in_ready      (req1_ready_reg),
    .credit_return (credit_req1),
    .issue_valid   (issue_req1_valid),
    .issue_data    (issue_req1_data)
  );

  aqm_top_inflight u_inflight1 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .accept    (req1_valid & req1_ready_reg),
    .retire    (dec1_valid_reg),
    .room_next (room1),
    .count     (inflight1)
  );

  aqm_top_ingress #(
    .DATA_W (25)
  ) u_departure (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .running       (running),
    .in_valid      (dep_valid),
    .in_data       (dep_data),
    .in_ready      (dep_ready_reg),
    .credit_return (credit_dep),
    .issue_valid   (issue_dep_valid),
    .issue_data    (issue_dep_data)
  );

  // Broadcast events to the banks
  aqm_top_event_bus u_event_bus (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .issue_req0_valid (issue_req0_valid),
    .issue_req0_data  (issue_req0_data),
    .issue_req1_valid (issue_req1_valid),
    .issue_req1_data  (issue_req1_data),
    .issue_dep_valid  (issue_dep_valid),
    .issue_dep_data   (issue_dep_data),
    .ev_req0_valid    (ev_req0_valid),
    .ev_req0_data     (ev_req0_data),
    .ev_req1_valid    (ev_req1_valid),
    .ev_req1_data     (ev_req1_data),
    .ev_dep_valid     (ev_dep_valid),
    .ev_dep_data      (ev_dep_data),
    .evc_req0         (evc_req0),
    .evc_req1         (evc_req1),
    .evc_dep          (evc_dep),
    .credit_req0      (credit_req0),
    .credit_req1      (credit_req1),
    .credit_dep       (credit_dep)
  );

  // Instantiate the banks
  aqm_bank u_bank0 (
    .clk                (clk),
    .rst_n              (rst_stage_n),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (),
    .ev_req0_valid      (ev_req0_valid[0]),
    .ev_req0_data       (ev_req0_data),
    .ev_req1_valid      (ev_req1_valid[0]),
    .ev_req1_data       (ev_req1_data),
    .ev_dep_valid       (ev_dep_valid[0]),
    .ev_dep_data        (ev_dep_data),
    .evc_req0           (evc_req0[0]),
    .evc_req1           (evc_req1[0]),
    .evc_dep            (evc_dep[0]),
    .res_valid          (bank_res_valid[0]),
    .res_data           (bank_res_data[0]),
    .resc_valid         (bank_resc_valid[0]),
    .cor_valid          (bank_cor_valid[0]),
    .cor_data           (bank_cor_data[0]),
    .mg_valid           (mg_valid[0]),
    .mg_write           (mg_write),
    .mg_index           (mg_index),
    .mg_profile         (mg_profile),
    .mg_done            (mg_done[0]),
    .mg_rdata           (mg_rdata[0*RECORD_W +: RECORD_W]),
    .mg_ready           (mg_ready[0]),
    .cfg_sweep_enable   (cfg_sweep_enable),
    .cfg_sweep_interval (cfg_sweep_interval),
    .cfg_ewma_shift     (cfg_ewma_shift),
    .cfg_rate_floor     (cfg_rate_floor)
  );

  aqm_bank u_bank1 (
    .clk                (clk),
    .rst_n              (rst_stage_n),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (),
    .ev_req0_valid      (ev_req0_valid[1]),
    .ev_req0_data       (ev_req0_data),
    .ev_req1_valid      (ev_req1_valid[1]),
    .ev_req1_data       (ev_req1_data),
    .ev_dep_valid       (ev_dep_valid[1]),
    .ev_dep_data        (ev_dep_data),
    .evc_req0           (evc_req0[1]),
    .evc_req1           (evc_req1[1]),
    .evc_dep            (evc_dep[1]),
    .res_valid          (bank_res_valid[1]),
    .res_data           (bank_res_data[1]),
    .resc_valid         (bank_resc_valid[1]),
    .cor_valid          (bank_cor_valid[1]),
    .cor_data           (bank_cor_data[1]),
    .mg_valid           (mg_valid[1]),
    .mg_write           (mg_write),
    .mg_index           (mg_index),
    .mg_profile         (mg_profile),
    .mg_done            (mg_done[1]),
    .mg_rdata           (mg_rdata[1*RECORD_W +: RECORD_W]),
    .mg_ready           (mg_ready[1]),
    .cfg_sweep_enable   (cfg_sweep_enable),
    .cfg_sweep_interval (cfg_sweep_interval),
    .cfg_ewma_shift     (cfg_ewma_shift),
    .cfg_rate_floor     (cfg_rate_floor)
  );

  aqm_bank u_bank2 (
    .clk                (clk),
    .rst_n              (rst_stage_n),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (),
    .ev_req0_valid      (ev_req0_valid[2]),
    .ev_req0_data       (ev_req0_data),
    .ev_req1_valid      (ev_req1_valid[2]),
    .ev_req1_data       (ev_req1_data),
    .ev_dep_valid       (ev_dep_valid[2]),
    .ev_dep_data        (ev_dep_data),
    .evc_req0           (evc_req0[2]),
    .evc_req1           (evc_req1[2]),
    .evc_dep            (evc_dep[2]),
    .res_valid          (bank_res_valid[2]),
    .res_data           (bank_res_data[2]),
    .resc_valid         (bank_resc_valid[2]),
    .cor_valid          (bank_cor_valid[2]),
    .cor_data           (bank_cor_data[2]),
    .mg_valid           (mg_valid[2]),
    .mg_write           (mg_write),
    .mg_index           (mg_index),
    .mg_profile         (mg_profile),
    .mg_done            (mg_done[2]),
    .mg_rdata           (mg_rdata[2*RECORD_W +: RECORD_W]),
    .mg_ready           (mg_ready[2]),
    .cfg_sweep_enable   (cfg_sweep_enable),
    .cfg_sweep_interval (cfg_sweep_interval),
    .cfg_ewma_shift     (cfg_ewma_shift),
    .cfg_rate_floor     (cfg_rate_floor)
  );

  aqm_bank u_bank3 (
    .clk                (clk),
    .rst_n              (rst_stage_n),
    .scan_en            (scan_en),
    .scan_in            (2'b00),
    .scan_out           (),
    .ev_req0_valid      (ev_req0_valid[3]),
    .ev_req0_data       (ev_req0_data),
    .ev_req1_valid      (ev_req1_valid[3]),
    .ev_req1_data       (ev_req1_data),
    .ev_dep_valid       (ev_dep_valid[3]),
    .ev_dep_data        (ev_dep_data),
    .evc_req0           (evc_req0[3]),
    .evc_req1           (evc_req1[3]),
    .evc_dep            (evc_dep[3]),
    .res_valid          (bank_res_valid[3]),
    .res_data           (bank_res_data[3]),
    .resc_valid         (bank_resc_valid[3]),
    .cor_valid          (bank_cor_valid[3]),
    .cor_data           (bank_cor_data[3]),
    .mg_valid           (mg_valid[3]),
    .mg_write           (mg_write),
    .mg_index           (mg_index),
    .mg_profile         (mg_profile),
    .mg_done            (mg_done[3]),
    .mg_rdata           (mg_rdata[3*RECORD_W +: RECORD_W]),
    .mg_ready           (mg_ready[3]),
    .cfg_sweep_enable   (cfg_sweep_enable),
    .cfg_sweep_interval (cfg_sweep_interval),
    .cfg_ewma_shift     (cfg_ewma_shift),
    .cfg_rate_floor     (cfg_rate_floor)
  );

  // Register the spine
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_spine
    aqm_top_spine u_spine (
      .clk             (clk),
      .rst_n           (rst_core_n),
      .bank_res_valid  (bank_res_valid[bank]),
      .bank_res_data   (bank_res_data[bank]),
      .lane_res_valid  (lane_res_valid[bank]),
      .lane_res_data   (lane_res_data[bank]),
      .lane_resc_valid (lane_resc_valid[bank]),
      .lane_cor_valid  (lane_cor_valid[bank]),
      .lane_cor_data   (lane_cor_data[bank]),
      .bank_resc_valid (bank_resc_valid[bank]),
      .bank_cor_valid  (bank_cor_valid[bank]),
      .bank_cor_data   (bank_cor_data[bank])
    );
  end

  // Instantiate the decision unit
  aqm_decision u_decision (
    .clk         (clk),
    .rst_n       (rst_stage_n),
    .scan_en     (scan_en),
    .scan_in     (2'b00),
    .scan_out    (),
    .res0_valid  (lane_res_valid[0]),
    .res0_data   (lane_res_data[0]),
    .res1_valid  (lane_res_valid[1]),
    .res1_data   (lane_res_data[1]),
    .res2_valid  (lane_res_valid[2]),
    .res2_data   (lane_res_data[2]),
    .res3_valid  (lane_res_valid[3]),
    .res3_data   (lane_res_data[3]),
    .resc0_valid (lane_resc_valid[0]),
    .resc1_valid (lane_resc_valid[1]),
    .resc2_valid (lane_resc_valid[2]),
    .resc3_valid (lane_resc_valid[3]),
    .cor0_valid  (lane_cor_valid[0]),
    .cor0_data   (lane_cor_data[0]),
    .cor1_valid  (lane_cor_valid[1]),
    .cor1_data   (lane_cor_data[1]),
    .cor2_valid  (lane_cor_valid[2]),
    .cor2_data   (lane_cor_data[2]),
    .cor3_valid  (lane_cor_valid[3]),
    .cor3_data   (lane_cor_data[3]),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .prf_valid   (prf_valid),
    .prf_op      (prf_op),
    .prf_addr    (prf_addr),
    .prf_wdata   (prf_wdata),
    .prf_done    (prf_done),
    .prf_rdata   (prf_rdata),
    .prf_ready   (prf_ready)
  );

  // Return the decisions
  aqm_top_return u_return (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data),
    .dec0_valid (dec0_valid_reg),
    .dec0_data  (dec0_data),
    .dec1_valid (dec1_valid_reg),
    .dec1_data  (dec1_data)
  );

  // Bridge APB into the core domain
  aqm_apb_pclk u_apb_pclk (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .scan_en      (scan_en),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .bridge_error (bridge_error),
    .core_ready   (core_ready_pclk)
  );

  aqm_apb_core u_apb_core (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .running      (running),
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .bridge_error (bridge_error),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  // Instantiate the register block
  aqm_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .inflight0          (inflight0),
    .inflight1          (inflight1),
    .dec0_valid         (dec0_valid_reg),
    .dec0_verdict       (dec0_data[10:9]),
    .dec1_valid         (dec1_valid_reg),
    .dec1_verdict       (dec1_data[10:9]),
    .mg_valid           (mg_valid),
    .mg_write           (mg_write),
    .mg_index           (mg_index),
    .mg_profile         (mg_profile),
    .mg_done            (mg_done),
    .mg_rdata           (mg_rdata),
    .prf_valid          (prf_valid),
    .prf_op             (prf_op),
    .prf_addr           (prf_addr),
    .prf_wdata          (prf_wdata),
    .prf_done           (prf_done),
    .prf_rdata          (prf_rdata),
    .cfg_sweep_enable   (cfg_sweep_enable),
    .cfg_sweep_interval (cfg_sweep_interval),
    .cfg_ewma_shift     (cfg_ewma_shift),
    .cfg_rate_floor     (cfg_rate_floor)
  );

  // Leave scan out low until the chains are stitched
  assign scan_out = 8'h00;

endmodule
