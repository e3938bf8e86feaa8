// Requests in flight of one pipe

module aqm_top_inflight (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   accept,
  input  logic                                   retire,
  output logic                                   room_next,
  output logic [$clog2(aqm_pkg::INFLIGHT_MAX):0] count
);

  import aqm_pkg::*;

  localparam int COUNT_W = $clog2(INFLIGHT_MAX) + 1;

  logic [COUNT_W-1:0] count_next;

  // Count from the port transfer to the delivered decision
  assign count_next = count + COUNT_W'(accept) - COUNT_W'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Give the registered ready the count of the next cycle
  assign room_next = count_next < COUNT_W'(INFLIGHT_MAX);

endmodule
