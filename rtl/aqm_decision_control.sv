// Profile table access

module aqm_decision_control
  import aqm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     prf_valid,
  input  logic [1:0]               prf_op,
  input  logic [8:0]               prf_addr,
  input  logic [31:0]              prf_wdata,
  output logic                     prf_done,
  output logic [31:0]              prf_rdata,
  output logic                     prf_ready,

  output logic                     table_hold,
  output logic                     table_write,
  output logic [PROF_W-1:0]        table_row,
  output logic [255:0]             table_wdata,
  input  logic [255:0]             table_rdata,

  output logic [BANKS-1:0]         seed_load,
  output logic [LFSR_W-1:0]        seed
);

  localparam logic [1:0] OP_STAGE = 2'd0;
  localparam logic [1:0] OP_COMMIT = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_SEED = 2'd3;
  localparam int WORDS_PER_ROW = 8;

  logic              request_valid;
  logic [1:0]        request_op;
  logic [8:0]        request_addr;
  logic [31:0]       request_wdata;

  logic [PROF_W-1:0] clear_row;
  logic              accepted;
  logic              stage_write;
  logic              commit;
  logic              read;
  logic              seed_write;
  logic              read_pending;
  logic [2:0]        read_word;
  logic [31:0]       word_rdata [WORDS_PER_ROW];
  logic              rdata_clk;

  // Capture the request
  always_ff @(posedge clk) begin
    request_valid <= prf_valid;
    request_op <= prf_op;
    request_addr <= prf_addr;
    request_wdata <= prf_wdata;
  end

  // Clear every row after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= '0;
      prf_ready <= 1'b0;
    end else if (!prf_ready) begin
      clear_row <= clear_row + 1'b1;
      prf_ready <= (clear_row == PROF_W'(PROFILE_ROWS - 1));
    end
  end

  // Decode the operation
  assign accepted = request_valid && prf_ready;
  assign stage_write = accepted && request_op == OP_STAGE;
  assign commit = accepted && request_op == OP_COMMIT;
  assign read = accepted && request_op == OP_READ;
  assign seed_write = accepted && request_op == OP_SEED;

  // Take the replicas from the lanes
  assign table_hold = !prf_ready || commit || read;
  assign table_write = !prf_ready || commit;
  assign table_row = prf_ready ? request_addr[8:3] : clear_row;

  // Staging row, zero from reset so that the clear writes zeros
  for (genvar word = 0; word < WORDS_PER_ROW; word++) begin : gen_stage
    logic        word_clk;
    logic [31:0] value;

    aqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (stage_write && request_addr[2:0] == 3'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      value <= request_wdata & {32{rst_n}};

    assign table_wdata[32*word +: 32] = value;

    assign word_rdata[word] = table_rdata[32*word +: 32];
  end

  // Return the read word a cycle after the replica read
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read;
  end

  always_ff @(posedge clk)
    read_word <= request_addr[2:0];

  aqm_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    prf_rdata <= word_rdata[read_word];

  // Completion
  always_ff @(posedge clk) begin
    if (!rst_n)
      prf_done <= 1'b0;
    else
      prf_done <= stage_write || commit || seed_write || read_pending;
  end

  // Seed loads, zero replaced by the default
  for (genvar lane = 0; lane < BANKS; lane++) begin : gen_seed
    assign seed_load[lane] = seed_write && request_addr[1:0] == 2'(lane);
  end

  assign seed = (request_wdata == '0) ? LFSR_DEFAULT : request_wdata;

endmodule
