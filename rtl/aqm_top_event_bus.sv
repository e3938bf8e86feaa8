// Event bus and credit return

module aqm_top_event_bus (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // steered events
  input  logic [aqm_pkg::BANKS-1:0]           issue_req0_valid,
  input  logic [aqm_pkg::REQ_W-1:0]           issue_req0_data,
  input  logic [aqm_pkg::BANKS-1:0]           issue_req1_valid,
  input  logic [aqm_pkg::REQ_W-1:0]           issue_req1_data,
  input  logic [aqm_pkg::BANKS-1:0]           issue_dep_valid,
  input  logic [aqm_pkg::DEP_W-1:0]           issue_dep_data,

  // bus to the banks
  output logic [aqm_pkg::BANKS-1:0]           ev_req0_valid,
  output logic [aqm_pkg::REQ_W-1:0]           ev_req0_data,
  output logic [aqm_pkg::BANKS-1:0]           ev_req1_valid,
  output logic [aqm_pkg::REQ_W-1:0]           ev_req1_data,
  output logic [aqm_pkg::BANKS-1:0]           ev_dep_valid,
  output logic [aqm_pkg::DEP_W-1:0]           ev_dep_data,

  // credits from the banks
  input  logic [aqm_pkg::BANKS-1:0]           evc_req0,
  input  logic [aqm_pkg::BANKS-1:0]           evc_req1,
  input  logic [aqm_pkg::BANKS-1:0]           evc_dep,
  output logic [aqm_pkg::BANKS-1:0]           credit_req0,
  output logic [aqm_pkg::BANKS-1:0]           credit_req1,
  output logic [aqm_pkg::BANKS-1:0]           credit_dep
);

  logic req0_gated_clk;
  logic req1_gated_clk;
  logic dep_gated_clk;

  // Register the valid bits and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_req0_valid <= '0;
      ev_req1_valid <= '0;
      ev_dep_valid <= '0;
      credit_req0 <= '0;
      credit_req1 <= '0;
      credit_dep <= '0;
    end else begin
      ev_req0_valid <= issue_req0_valid;
      ev_req1_valid <= issue_req1_valid;
      ev_dep_valid <= issue_dep_valid;
      credit_req0 <= evc_req0;
      credit_req1 <= evc_req1;
      credit_dep <= evc_dep;
    end
  end

  // Register the pipe 0 payload
  aqm_clock_gate u_req0_gate (
    .clk         (clk),
    .enable      ((|issue_req0_valid) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (req0_gated_clk)
  );

  always_ff @(posedge req0_gated_clk) begin
    if (!rst_n) begin
      ev_req0_data <= '0;
    end else begin
      ev_req0_data <= issue_req0_data;
    end
  end

  // Register the pipe 1 payload
  aqm_clock_gate u_req1_gate (
    .clk         (clk),
    .enable      ((|issue_req1_valid) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (req1_gated_clk)
  );

  always_ff @(posedge req1_gated_clk) begin
    if (!rst_n) begin
      ev_req1_data <= '0;
    end else begin
      ev_req1_data <= issue_req1_data;
    end
  end

  // Register the departure payload
  aqm_clock_gate u_dep_gate (
    .clk         (clk),
    .enable      ((|issue_dep_valid) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dep_gated_clk)
  );

  always_ff @(posedge dep_gated_clk) begin
    if (!rst_n) begin
      ev_dep_data <= '0;
    end else begin
      ev_dep_data <= issue_dep_data;
    end
  end

endmodule
