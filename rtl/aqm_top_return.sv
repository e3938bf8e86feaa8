// Decision return

module aqm_top_return (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [aqm_pkg::BANKS-1:0]               ret_valid,
  input  logic [aqm_pkg::BANKS*aqm_pkg::RET_W-1:0] ret_data,
  output logic                                    dec0_valid,
  output logic [aqm_pkg::RET_W-2:0]               dec0_data,
  output logic                                    dec1_valid,
  output logic [aqm_pkg::RET_W-2:0]               dec1_data
);

  import aqm_pkg::*;

  logic [BANKS-1:0]             capture_valid;
  logic [BANKS*RET_W-1:0]       capture_data;
  logic [BANKS-1:0]             pipe0_valid;
  logic [BANKS-1:0]             pipe1_valid;
  logic [RET_W-2:0]             lane_decision [BANKS];

  // Capture the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
      capture_data <= '0;
    end else begin
      capture_valid <= ret_valid;
      capture_data <= ret_data;
    end
  end

  // Sort by pipe, which is bit 0 of each lane
  always_comb begin
    for (int lane = 0; lane < BANKS; lane++) begin
      pipe0_valid[lane] = capture_valid[lane] & !capture_data[lane*RET_W];
      pipe1_valid[lane] = capture_valid[lane] & capture_data[lane*RET_W];
      lane_decision[lane] = capture_data[lane*RET_W+1 +: RET_W-1];
    end
  end

  aqm_top_return_queue u_queue0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lane_valid (pipe0_valid),
    .lane_data  (lane_decision),
    .out_valid  (dec0_valid),
    .out_data   (dec0_data)
  );

  aqm_top_return_queue u_queue1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lane_valid (pipe1_valid),
    .lane_data  (lane_decision),
    .out_valid  (dec1_valid),
    .out_data   (dec1_data)
  );

endmodule
