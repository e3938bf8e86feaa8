// Return queue of one pipe

module aqm_top_return_queue (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [aqm_pkg::BANKS-1:0]         lane_valid,
  input  logic [aqm_pkg::RET_W-2:0]         lane_data [aqm_pkg::BANKS],
  output logic                              out_valid,
  output logic [aqm_pkg::RET_W-2:0]         out_data
);

  import aqm_pkg::*;

  localparam int ENTRIES = INFLIGHT_MAX;
  localparam int PTR_W = $clog2(ENTRIES);
  localparam int DATA_W = RET_W - 1;

  logic [DATA_W-1:0]  entry [ENTRIES];
  logic [ENTRIES-1:0] write_slot;
  logic [ENTRIES-1:0] rotated [BANKS+1];
  logic [ENTRIES-1:0] target [BANKS];
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W:0]     count;
  logic [1:0]         offset [BANKS];
  logic [2:0]         arrivals;
  logic [ENTRIES-1:0] entry_write;
  logic [DATA_W-1:0]  entry_next [ENTRIES];
  logic [ENTRIES-1:0] entry_gated_clk;
  logic               queue_empty;
  logic               read;
  logic [DATA_W-1:0]  first_lane_data;
  logic [DATA_W-1:0]  read_data;
  logic               out_gated_clk;

  // Place each arrival after the ones of lower lanes
  always_comb begin
    offset[0] = 2'd0;
    for (int lane = 1; lane < BANKS; lane++) begin
      offset[lane] = offset[lane-1] + 2'(lane_valid[lane-1]);
    end
    arrivals = 3'(offset[BANKS-1]) + 3'(lane_valid[BANKS-1]);
  end

  // Rotate the one-hot write slot. The targets come from a choice of four
  // rotations rather than an adder and a decoder, because the entry clock
  // gates need their enables early.
  always_comb begin
    for (int step = 0; step <= BANKS; step++) begin
      rotated[step] = ENTRIES'({write_slot, write_slot} >> (ENTRIES - step));
    end
    for (int lane = 0; lane < BANKS; lane++) begin
      target[lane] = rotated[3'(offset[lane])];
    end
  end

  // Select the writing lane of each entry
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      entry_write[index] = 1'b0;
      entry_next[index] = '0;
      for (int lane = 0; lane < BANKS; lane++) begin
        if (lane_valid[lane] && target[lane][index]) begin
          entry_write[index] = 1'b1;
          entry_next[index] = entry_next[index] | lane_data[lane];
        end
      end
    end
  end

  // Store the entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [DATA_W-1:0] value;

    aqm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[index] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_gated_clk[index])
    );

    always_ff @(posedge entry_gated_clk[index]) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= entry_next[index];
      end
    end

    assign entry[index] = value;
  end

  // Bypass the array when it is empty
  always_comb begin
    first_lane_data = lane_data[BANKS-1];
    for (int lane = BANKS - 2; lane >= 0; lane--) begin
      if (lane_valid[lane]) begin
        first_lane_data = lane_data[lane];
      end
    end
  end

  assign queue_empty = count == '0;
  assign read = !queue_empty | (|lane_valid);
  assign read_data = queue_empty ? first_lane_data : entry[read_ptr];

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= ENTRIES'(1);
      read_ptr <= '0;
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      write_slot <= rotated[arrivals];
      read_ptr <= read_ptr + PTR_W'(read);
      count <= count + (PTR_W+1)'(arrivals) - (PTR_W+1)'(read);
      out_valid <= read;
    end
  end

  // Load the output register
  aqm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (read | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= read_data;
    end
  end

endmodule
