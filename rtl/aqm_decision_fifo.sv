// Lane result queue

module aqm_decision_fifo #(
  parameter int DEPTH = 24,
  parameter int WIDTH = 51
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   read_select;
  logic [COUNT_W-1:0] count;
  logic [WIDTH-1:0]   entries [DEPTH];

  // Keep both pointers one-hot, so that entry enables and the head mux need no decoder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  assign empty = (count == '0);

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    aqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= push_data;

    assign entries[entry] = value;
  end

  // Select the head
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++)
      head = head | (entries[entry] & {WIDTH{read_select[entry]}});
  end

endmodule
