// Skid register

module aqm_top_skid #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             running,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             accept;
  logic             head_free;
  logic             head_load;
  logic             spare_load;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             spare_valid_next;
  logic             head_gated_clk;
  logic             spare_gated_clk;

  assign accept = in_valid & in_ready;
  assign head_free = !out_valid | out_pop;
  assign head_load = head_free & (spare_valid | accept);
  assign spare_load = accept & !head_free;

  // Keep the spare while the head cannot move
  always_comb begin
    spare_valid_next = spare_valid;
    if (head_free) begin
      spare_valid_next = 1'b0;
    end
    if (spare_load) begin
      spare_valid_next = 1'b1;
    end
  end

  // Update the valid flags and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= !head_free | spare_valid | accept;
      spare_valid <= spare_valid_next;
      in_ready <= running & !spare_valid_next;
    end
  end

  // Load the head
  aqm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (spare_valid) begin
      out_data <= spare_data;
    end else begin
      out_data <= in_data;
    end
  end

  // Load the spare
  aqm_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (spare_gated_clk)
  );

  always_ff @(posedge spare_gated_clk) begin
    if (!rst_n) begin
      spare_data <= '0;
    end else begin
      spare_data <= in_data;
    end
  end

endmodule
