// Two-flop synchronizer

module aqm_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  // Leave both stages without reset so that nothing but d reaches the first one.
  // The domain's own reset lasts longer than the two cycles that flush them.
  always_ff @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
