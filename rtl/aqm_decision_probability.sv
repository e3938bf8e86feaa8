// Segment select and interpolation

module aqm_decision_probability
  import aqm_pkg::*;
(
  input  logic               clk,
  input  logic [127:0]       segments,
  input  logic [DELAY_W-1:0] delay,
  output logic [PROB_W-1:0]  probability
);

  localparam int SEGMENTS = 4;
  localparam int BASE_W = 10;
  localparam int SLOPE_W = 10;
  localparam int SCALED_W = SLOPE_W + DELAY_W - SLOPE_SHIFT;
  localparam int HIGH_W = SCALED_W;
  localparam int LOW_W = SLOPE_W + SLOPE_SHIFT;
  localparam logic [PROB_W-1:0] CERTAIN = PROB_W'(1024);
  localparam logic [SCALED_W:0] SUM_CERTAIN = (SCALED_W + 1)'(CERTAIN);

  logic [DELAY_W-1:0]  start [SEGMENTS];
  logic [BASE_W-1:0]   base [SEGMENTS];
  logic [SLOPE_W-1:0]  slope [SEGMENTS];
  logic [DELAY_W-1:0]  offset [SEGMENTS];
  logic [SEGMENTS-1:0] below;
  logic [SEGMENTS-1:0] later_wins [SEGMENTS];
  logic [SEGMENTS-1:0] chosen;
  logic [DELAY_W-1:0]  chosen_offset;
  logic [BASE_W-1:0]   chosen_base;
  logic [SLOPE_W-1:0]  chosen_slope;

  logic [DELAY_W-1:0]  select_offset;
  logic [BASE_W-1:0]   select_base;
  logic [SLOPE_W-1:0]  select_slope;
  logic [HIGH_W-1:0]   high_product;
  logic [LOW_W-1:0]    low_product;
  logic [SCALED_W-1:0] product_high;
  logic [SLOPE_W-1:0]  product_low;
  logic [BASE_W-1:0]   product_base;
  logic [SCALED_W:0]   sum;
  logic                certain;

  // Split the segments
  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      start[s] = segments[32*s+20 +: DELAY_W];
      base[s] = segments[32*s+10 +: BASE_W];
      slope[s] = segments[32*s +: SLOPE_W];
    end
  end

  // Measure the delay past each start
  always_comb begin
    for (int s = 0; s < SEGMENTS; s++)
      {below[s], offset[s]} = {1'b0, delay} - {1'b0, start[s]};
  end

  // Rank each pair of starts, ties to the higher segment
  always_comb begin
    for (int a = 0; a < SEGMENTS; a++) begin
      later_wins[a] = '0;
      for (int b = a + 1; b < SEGMENTS; b++)
        later_wins[a][b] = (start[b] >= start[a]);
    end
  end

  // Pick the applicable segment that wins every pair
  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      chosen[s] = !below[s];
      for (int t = 0; t < SEGMENTS; t++) begin
        if (t < s)
          chosen[s] = chosen[s] && (below[t] || later_wins[t][s]);
        else if (t > s)
          chosen[s] = chosen[s] && (below[t] || !later_wins[s][t]);
      end
    end
  end

  // Gather the chosen fields, all zero when no segment applies
  always_comb begin
    chosen_offset = '0;
    chosen_base = '0;
    chosen_slope = '0;
    for (int s = 0; s < SEGMENTS; s++) begin
      chosen_offset = chosen_offset | (offset[s] & {DELAY_W{chosen[s]}});
      chosen_base = chosen_base | (base[s] & {BASE_W{chosen[s]}});
      chosen_slope = chosen_slope | (slope[s] & {SLOPE_W{chosen[s]}});
    end
  end

  // Select stage
  always_ff @(posedge clk) begin
    select_offset <= chosen_offset;
    select_base <= chosen_base;
    select_slope <= chosen_slope;
  end

  // Split the offset at SLOPE_SHIFT, so that the shift falls on the low
  // product alone and the two halves fit in one stage each.
  assign high_product = HIGH_W'(select_slope) * HIGH_W'(select_offset[DELAY_W-1:SLOPE_SHIFT]);
  assign low_product = LOW_W'(select_slope) * LOW_W'(select_offset[SLOPE_SHIFT-1:0]);

  // Product stage
  always_ff @(posedge clk) begin
    product_high <= high_product;
    product_low <= SLOPE_W'(low_product >> SLOPE_SHIFT);
    product_base <= select_base;
  end

  // Add the base and saturate
  assign sum = (SCALED_W + 1)'(product_high) + (SCALED_W + 1)'(product_low) + (SCALED_W + 1)'(product_base);

  // Treat a base of 1023 as certain, so that a segment can drop or mark
  // every packet from its start on, delay 0 included
  assign certain = (sum >= SUM_CERTAIN) || (product_base == '1);

  always_ff @(posedge clk)
    probability <= certain ? CERTAIN : sum[PROB_W-1:0];

endmodule
