// Delay divider

module aqm_bank_divider
  import aqm_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // modify register
  input  logic                in_valid,
  input  logic [DEPTH_W-1:0]  in_depth,
  input  logic [RATE_W-1:0]   in_divisor,
  input  logic                in_overflow,
  input  logic [PROF_W-1:0]   in_profile,
  input  logic [LEN_W-1:0]    in_length,
  input  logic [LOCAL_W-1:0]  in_local,
  input  logic [TAG_W-1:0]    in_tag,
  input  logic                in_pipe,

  // result register
  output logic                res_valid,
  output logic [RES_W-1:0]    res_data
);

  localparam int STAGES = DELAY_W / 2;
  localparam int PAYLOAD_W = 1 + PROF_W + LEN_W + LOCAL_W + TAG_W + 1;
  localparam int LOW_W = LEN_W + LOCAL_W + TAG_W + 1;
  localparam int REMAINDER_W = RATE_W;

  // Take one quotient bit
  // The remainder stays below the divisor, so it fits the divisor's width after the subtraction.
  function automatic logic [REMAINDER_W:0] divide_step(
    input logic [REMAINDER_W-1:0] remainder,
    input logic                   dividend_bit,
    input logic [RATE_W-1:0]      divisor
  );
    logic [REMAINDER_W:0] trial;
    logic [REMAINDER_W:0] shifted;
    shifted = {remainder, dividend_bit};
    trial = shifted - {1'b0, divisor};
    if (trial[REMAINDER_W]) begin
      return {shifted[REMAINDER_W-1:0], 1'b0};
    end
    return {trial[REMAINDER_W-1:0], 1'b1};
  endfunction

  logic [PAYLOAD_W-1:0] in_payload;

  assign in_payload = {in_overflow, in_profile, in_length, in_local, in_tag, in_pipe};

  // Divide (depth << 10) by the divisor, two quotient bits a stage
  // The dividend's top 20 bits start as the remainder. A quotient of 4096 or more shows as a
  // first remainder no smaller than the divisor, and saturates to 4095.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic                   valid;
    logic [2*stage+1:0]     quotient;
    logic                   saturated;
    logic [PAYLOAD_W-1:0]   payload;

    logic                   enable;
    logic [REMAINDER_W-1:0] remainder_in;
    logic [RATE_W-1:0]      divisor_in;
    logic [1:0]             dividend_bits;
    logic                   saturated_in;
    logic [PAYLOAD_W-1:0]   payload_in;
    logic [REMAINDER_W:0]   first_step;
    logic                   second_bit;
    logic                   stage_clk;

    if (stage == 0) begin : g_first
      assign enable = in_valid;
      assign remainder_in = REMAINDER_W'(in_depth[DEPTH_W-1:2]);
      assign divisor_in = in_divisor;
      assign dividend_bits = in_depth[1:0];
      assign saturated_in = remainder_in >= divisor_in;
      assign payload_in = in_payload;
    end else begin : g_next
      assign enable = g_stage[stage-1].valid;
      assign remainder_in = g_stage[stage-1].g_remainder.remainder;
      assign divisor_in = g_stage[stage-1].g_remainder.divisor;
      assign dividend_bits = 2'b00;
      assign saturated_in = g_stage[stage-1].saturated;
      assign payload_in = g_stage[stage-1].payload;
    end

    assign first_step = divide_step(remainder_in, dividend_bits[1], divisor_in);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid <= 1'b0;
      end else begin
        valid <= enable;
      end
    end

    aqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      saturated <= saturated_in;
      payload <= payload_in;
    end

    // Keep the remainder for the next stage
    if (stage < STAGES - 1) begin : g_remainder
      logic [REMAINDER_W:0]   second_step;
      logic [REMAINDER_W-1:0] remainder;
      logic [RATE_W-1:0]      divisor;

      assign second_step = divide_step(first_step[REMAINDER_W:1], dividend_bits[0], divisor_in);
      assign second_bit = second_step[0];

      always_ff @(posedge stage_clk) begin
        remainder <= second_step[REMAINDER_W:1];
        divisor <= divisor_in;
      end
    end else begin : g_last
      assign second_bit = {first_step[REMAINDER_W:1], dividend_bits[0]} >= {1'b0, divisor_in};
    end

    if (stage == 0) begin : g_first_quotient
      always_ff @(posedge stage_clk) begin
        quotient <= {first_step[0], second_bit};
      end
    end else begin : g_next_quotient
      always_ff @(posedge stage_clk) begin
        quotient <= {g_stage[stage-1].quotient, first_step[0], second_bit};
      end
    end
  end

  // Register the result
  logic                 last_valid;
  logic [DELAY_W-1:0]   delay;
  logic [PAYLOAD_W-1:0] last_payload;
  logic                 result_clk;

  assign last_valid = g_stage[STAGES-1].valid;
  assign delay = g_stage[STAGES-1].saturated ? {DELAY_W{1'b1}} : g_stage[STAGES-1].quotient;
  assign last_payload = g_stage[STAGES-1].payload;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= last_valid;
    end
  end

  aqm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (last_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= {last_payload[PAYLOAD_W-1:LOW_W], delay, last_payload[LOW_W-1:0]};
  end

endmodule
