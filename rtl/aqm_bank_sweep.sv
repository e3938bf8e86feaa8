// Sweep timer and pointer

module aqm_bank_sweep
  import aqm_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               enable,
  input  logic [15:0]        interval,
  input  logic               issue,
  output logic               pending,
  output logic               promoted,
  output logic [LOCAL_W-1:0] index
);

  // Treat an interval of zero as one
  logic [15:0] last_count;

  always_ff @(posedge clk) begin
    last_count <= (interval == 16'd0) ? 16'd0 : interval - 1'b1;
  end

  // Count the interval
  logic [15:0] timer;
  logic        expired;

  assign expired = timer >= last_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timer <= '0;
    end else if (expired) begin
      timer <= '0;
    end else begin
      timer <= timer + 1'b1;
    end
  end

  // Request one sweep an interval
  // A sweep still waiting when the next interval ends is promoted above management, and the
  // missed step lengthens the pass.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      promoted <= 1'b0;
      index <= '0;
    end else begin
      pending <= enable & ((pending & ~issue) | expired);
      promoted <= enable & ~issue & (promoted | (pending & expired));
      if (issue) begin
        index <= index + 1'b1;
      end
    end
  end

endmodule
