// Ingress steering

module aqm_top_ingress #(
  parameter int DATA_W = 33
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    running,
  input  logic                                    in_valid,
  input  logic [DATA_W-1:0]                       in_data,
  output logic                                    in_ready,
  input  logic [aqm_pkg::BANKS-1:0]               credit_return,
  output logic [aqm_pkg::BANKS-1:0]               issue_valid,
  output logic [DATA_W-3:0]                       issue_data
);

  import aqm_pkg::*;

  localparam int CREDIT_W = $clog2(EVENT_QUEUE_DEPTH + 1);

  logic                head_valid;
  logic [DATA_W-1:0]   head_data;
  logic                head_pop;
  logic [1:0]          head_bank;
  logic [CREDIT_W-1:0] credit [BANKS];
  logic [BANKS-1:0]    credit_available;

  // Hold the request in a skid register
  aqm_top_skid #(
    .WIDTH (DATA_W)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .running   (running),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (head_valid),
    .out_data  (head_data),
    .out_pop   (head_pop)
  );

  // Steer by the low VOQ bits
  assign head_bank = head_data[1:0];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_available[bank] = credit[bank] != '0;
    end
  end

  assign head_pop = head_valid & credit_available[head_bank];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      issue_valid[bank] = head_pop & (head_bank == 2'(bank));
    end
  end

  // Drop the bank bits from the payload
  assign issue_data = {head_data[DATA_W-1:VOQ_W], head_data[VOQ_W-1:2]};

  // Count credits of each bank queue
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) begin
        credit[bank] <= CREDIT_W'(EVENT_QUEUE_DEPTH);
      end else begin
        credit[bank] <= credit[bank] + CREDIT_W'(credit_return[bank]) - CREDIT_W'(issue_valid[bank]);
      end
    end
  end

endmodule
