// Bank event queue

module aqm_bank_queue #(
  parameter int WIDTH = 31,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);
  localparam bit POWER_OF_TWO = (DEPTH & (DEPTH - 1)) == 0;

  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   count;
  logic                 empty;
  logic                 push;
  logic                 pop_stored;
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [DEPTH-1:0]     entry_clk;
  logic [WIDTH-1:0]     stored;

  // Select the oldest stored entry
  // The select names only real entries, so a depth that is no power of two reads no undefined word.
  always_comb begin
    stored = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_W'(entry)) begin
        stored = storage[entry];
      end
    end
  end

  // Present the arriving entry while the queue is empty
  assign empty = count == '0;
  assign head_valid = empty ? in_valid : 1'b1;
  assign head_data = empty ? in_data : stored;

  // Store an entry unless it leaves in the cycle it arrives
  assign push = in_valid & ~(empty & pop);
  assign pop_stored = pop & ~empty;

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop_stored) begin
        read_pointer <= (POWER_OF_TWO || read_pointer != LAST) ? read_pointer + 1'b1 : '0;
      end
      if (push) begin
        write_pointer <= (POWER_OF_TWO || write_pointer != LAST) ? write_pointer + 1'b1 : '0;
      end
      if (push & ~pop_stored) begin
        count <= count + 1'b1;
      end else if (pop_stored & ~push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Write each entry through its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    aqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_W'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[entry]) begin
      value <= in_data;
    end

    assign storage[entry] = value;
  end

endmodule
