// Lane random source

module aqm_decision_lfsr
  import aqm_pkg::*;
#(
  parameter logic [LFSR_W-1:0] RESET_STATE = LFSR_DEFAULT
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      advance,
  input  logic                      load,
  input  logic [LFSR_W-1:0]         seed,
  output logic [19:0]               random
);

  typedef logic [LFSR_W-1:0][LFSR_W-1:0] leap_t;

  // Run LFSR_STEPS single steps on one-hot bit masks, so that each row of the
  // result lists the old state bits whose XOR gives one new state bit.
  function automatic leap_t leap_matrix();
    leap_t rows;
    logic [LFSR_W-1:0] feedback;
    for (int bit_index = 0; bit_index < LFSR_W; bit_index++)
      rows[bit_index] = LFSR_W'(1) << bit_index;
    for (int step = 0; step < LFSR_STEPS; step++) begin
      feedback = rows[31] ^ rows[21] ^ rows[1] ^ rows[0];
      rows = {rows[LFSR_W-2:0], feedback};
    end
    return rows;
  endfunction

  localparam leap_t LEAP = leap_matrix();

  logic [LFSR_W-1:0] state;
  logic [LFSR_W-1:0] leaped;
  logic              state_clk;

  // Leap forward
  always_comb begin
    for (int bit_index = 0; bit_index < LFSR_W; bit_index++)
      leaped[bit_index] = ^(state & LEAP[bit_index]);
  end

  assign random = leaped[19:0];

  // State register
  aqm_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (advance || load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n)
      state <= RESET_STATE;
    else if (load)
      state <= seed;
    else
      state <= leaped;
  end

endmodule
