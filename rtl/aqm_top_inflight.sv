// Requests in flight of one pipe

module aqm_top_inflight (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   issue,
  input  logic                                   retire,
  output logic                                   room,
  output logic [$clog2(aqm_pkg::INFLIGHT_MAX):0] count
);

  import aqm_pkg::*;

  localparam int COUNT_W = $clog2(INFLIGHT_MAX) + 1;

  // Count from issue to the delivered decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(issue) - COUNT_W'(retire);
    end
  end

  assign room = count < COUNT_W'(INFLIGHT_MAX);

endmodule
