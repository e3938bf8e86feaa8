// Spine stage of one bank

module aqm_top_spine (
  input  logic                        clk,
  input  logic                        rst_n,

  // results east to west
  input  logic                        bank_res_valid,
  input  logic [aqm_pkg::RES_W-1:0]   bank_res_data,
  output logic                        lane_res_valid,
  output logic [aqm_pkg::RES_W-1:0]   lane_res_data,

  // credits and corrections back
  input  logic                        lane_resc_valid,
  input  logic                        lane_cor_valid,
  input  logic [aqm_pkg::COR_W-1:0]   lane_cor_data,
  output logic                        bank_resc_valid,
  output logic                        bank_cor_valid,
  output logic [aqm_pkg::COR_W-1:0]   bank_cor_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_res_valid <= 1'b0;
      lane_res_data <= '0;
      bank_resc_valid <= 1'b0;
      bank_cor_valid <= 1'b0;
      bank_cor_data <= '0;
    end else begin
      lane_res_valid <= bank_res_valid;
      lane_res_data <= bank_res_data;
      bank_resc_valid <= lane_resc_valid;
      bank_cor_valid <= lane_cor_valid;
      bank_cor_data <= lane_cor_data;
    end
  end

endmodule
