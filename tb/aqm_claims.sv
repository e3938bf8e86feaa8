// Design claims of the RTL

// Sign-off refuses a bench that reaches inside the design, so these checkers
// are left out of the bench's file list and bound only in the project's own
// runs of the bench. Each is bound to an RTL module rather than an instance
// path, so that it has no target where a level is a flat netlist, and arms at
// the first reset it sees, because registers start unknown.

// Head of an ingress pipe
module aqm_claim_head #(
  parameter bit REQUEST_PIPE = 1'b1
) (
  input logic clk,
  input logic rst_n,
  input logic head_valid,
  input logic head_pop
);

  bit armed = 1'b0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      armed <= 1'b1;

  // Check that every request at the head leaves at once
  // Each bank's request credits equal the in-flight limit of a request pipe,
  // so its head never finds the bank without credit. The departure pipe has
  // no such limit, and its head waits whenever a departure queue is full.
  if (REQUEST_PIPE) begin : g_request
    head_never_waits: assert property (@(posedge clk) !(armed && rst_n && head_valid && !head_pop))
      else $error("claim head_never_waits failed in %m: the request head waited for a bank credit");
  end

endmodule

// Bank reset as the divider sees it
module aqm_claim_reset (
  input logic clk,
  input logic reset_n
);

  bit seen_high = 1'b0;

  always @(posedge clk)
    if (reset_n === 1'b1)
      seen_high <= 1'b1;

  // Check that every bank reset spans two edges
  // The divider's later stage valids follow the stage before them, so a
  // reset of two edges clears them even without a reset of their own.
  reset_two_edges: assert property (@(posedge clk) seen_high && $fell(reset_n) |=> !reset_n)
    else $error("claim reset_two_edges failed in %m: the bank reset lasted a single edge");

endmodule

// Lane result queue
module aqm_claim_queue (
  input logic clk,
  input logic rst_n,
  input logic full
);

  bit armed = 1'b0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      armed <= 1'b1;

  // Check that no result queue fills
  // Results queue only while the profile replicas are held. After the clear
  // that follows reset, a hold lasts one cycle for each table access, and the
  // accesses come many cycles apart, so the queue drains between them.
  queue_never_full: assert property (@(posedge clk) !(armed && rst_n && full))
    else $error("claim queue_never_full failed in %m: the result queue filled");

endmodule

// Event lane turn of a bank
module aqm_claim_turn (
  input logic       clk,
  input logic       reset_n,
  input logic [2:0] offered,
  input logic [2:0] issued,
  input logic [1:0] turn
);

  bit armed = 1'b0;

  always @(posedge clk)
    if (reset_n === 1'b0)
      armed <= 1'b1;

  // Check the round robin of the event lane
  // The turn names pipe 0, pipe 1 or the departures. A stream that holds the
  // turn and is offered but can't issue keeps it, a bank with nothing
  // offered keeps its turn, and a stream that issues passes the turn on.
  turn_valid: assert property (@(posedge clk) !(armed && reset_n && turn == 2'd3))
    else $error("claim turn_valid failed in %m: the turn names no stream");
  turn_kept_blocked: assert property (@(posedge clk)
      armed && reset_n && turn != 2'd3 && offered[turn] && !issued[turn] |=> !reset_n || turn == $past(turn))
    else $error("claim turn_kept_blocked failed in %m: a blocked stream lost its turn");
  turn_kept_idle: assert property (@(posedge clk)
      armed && reset_n && offered == 3'b000 |=> !reset_n || turn == $past(turn))
    else $error("claim turn_kept_idle failed in %m: the turn moved with nothing offered");
  turn_passed: assert property (@(posedge clk)
      armed && reset_n && issued != 3'b000 |=> !reset_n || turn == 2'd3 || (($past(issued) >> turn) & 3'b001) == 3'b000)
    else $error("claim turn_passed failed in %m: the stream that issued kept the turn");

endmodule

bind aqm_top_ingress aqm_claim_head #(
  .REQUEST_PIPE (DATA_W - 2 == aqm_pkg::REQ_W)
) u_claim_head (
  .clk        (clk),
  .rst_n      (rst_n),
  .head_valid (head_valid),
  .head_pop   (head_pop)
);

bind aqm_bank_divider aqm_claim_reset u_claim_reset (
  .clk     (clk),
  .reset_n (reset_n)
);

bind aqm_decision_fifo aqm_claim_queue u_claim_queue (
  .clk   (clk),
  .rst_n (rst_n),
  .full  (count == DEPTH)
);

bind aqm_bank_issue aqm_claim_turn u_claim_turn (
  .clk     (clk),
  .reset_n (reset_n),
  .offered (offered),
  .issued  (pick),
  .turn    (round_robin)
);
