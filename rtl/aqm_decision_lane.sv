// Decision lane

module aqm_decision_lane
  import aqm_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   res_valid,
  input  logic [RES_W-1:0]       res_data,
  output logic                   resc_valid,
  output logic                   cor_valid,
  output logic [COR_W-1:0]       cor_data,

  output logic                   ret_valid,
  output logic [RET_W-1:0]       ret_data,

  input  logic                   table_hold,
  input  logic [PROF_W-1:0]      table_row,
  output logic                   profile_enable,
  output logic [PROF_W-1:0]      profile_row,
  input  logic [255:0]           profile_rdata,

  input  logic                   seed_load,
  input  logic [LFSR_W-1:0]      seed
);

  localparam logic [1:0] ACCEPT = 2'd0;
  localparam logic [1:0] MARK = 2'd1;
  localparam logic [1:0] DROP = 2'd2;
  localparam logic [DELAY_OUT_W-1:0] DELAY_OUT_MAX = '1;

  typedef struct packed {
    logic                   overflow;
    logic [PROF_W-1:0]      profile;
    logic [DELAY_W-1:0]     delay;
    logic [LEN_W-1:0]       length;
    logic [LOCAL_W-1:0]     local_index;
    logic [TAG_W-1:0]       tag;
    logic                   pipe;
  } result_t;

  typedef struct packed {
    logic                   overflow;
    logic [DELAY_OUT_W-1:0] delay;
    logic [LEN_W-1:0]       length;
    logic [LOCAL_W-1:0]     local_index;
    logic [TAG_W-1:0]       tag;
    logic                   pipe;
  } payload_t;

  logic               input_valid;
  result_t            input_result;
  logic               fifo_push;
  logic               fifo_pop;
  logic               fifo_empty;
  result_t            fifo_head;
  result_t            head;
  payload_t           head_payload;
  logic               issue;

  logic               read_valid;
  logic [DELAY_W-1:0] read_delay;
  payload_t           read_payload;
  logic               select_valid;
  payload_t           select_payload;
  logic               product_valid;
  payload_t           product_payload;
  logic               decide_valid;
  payload_t           decide_payload;

  logic [PROB_W-1:0]  drop_probability;
  logic [PROB_W-1:0]  mark_probability;
  logic [19:0]        random;
  logic               drop_draw;
  logic               mark_draw;
  logic               correction;
  logic [1:0]         verdict;

  // Capture the bank link
  always_ff @(posedge clk) begin
    input_valid <= res_valid;
    input_result <= res_data;
  end

  // Queue results while the replica is held
  aqm_decision_fifo #(
    .DEPTH (RESULT_CREDITS),
    .WIDTH (RES_W)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data (input_result),
    .pop       (fifo_pop),
    .empty     (fifo_empty),
    .head      (fifo_head)
  );

  // Bypass the queue when it is empty
  assign head = fifo_empty ? input_result : fifo_head;
  assign issue = (input_valid || !fifo_empty) && !table_hold;
  assign fifo_push = input_valid && (table_hold || !fifo_empty);
  assign fifo_pop = !fifo_empty && !table_hold;

  // Read the profile row, or give the replica to table access
  assign profile_enable = issue || table_hold;
  assign profile_row = table_hold ? table_row : head.profile;

  always_comb begin
    head_payload.overflow = head.overflow;
    head_payload.delay = (head.delay > DELAY_W'(DELAY_OUT_MAX)) ? DELAY_OUT_MAX : head.delay[DELAY_OUT_W-1:0];
    head_payload.length = head.length;
    head_payload.local_index = head.local_index;
    head_payload.tag = head.tag;
    head_payload.pipe = head.pipe;
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      select_valid <= read_valid;
      product_valid <= select_valid;
      decide_valid <= product_valid;
    end
  end

  // Stage payloads
  always_ff @(posedge clk) begin
    read_delay <= head.delay;
    read_payload <= head_payload;
    select_payload <= read_payload;
    product_payload <= select_payload;
    decide_payload <= product_payload;
  end

  // Drop and mark probabilities
  aqm_decision_probability u_drop (
    .clk         (clk),
    .segments    (profile_rdata[127:0]),
    .delay       (read_delay),
    .probability (drop_probability)
  );

  aqm_decision_probability u_mark (
    .clk         (clk),
    .segments    (profile_rdata[255:128]),
    .delay       (read_delay),
    .probability (mark_probability)
  );

  // Draw 20 fresh bits per decision
  aqm_decision_lfsr #(
    .RESET_STATE (LFSR_DEFAULT ^ LFSR_W'(LANE))
  ) u_lfsr (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .advance (decide_valid),
    .load    (seed_load),
    .seed    (seed),
    .random  (random)
  );

  // Verdict
  assign drop_draw = {1'b0, random[9:0]} < drop_probability;
  assign mark_draw = {1'b0, random[19:10]} < mark_probability;
  assign correction = drop_draw && !decide_payload.overflow;

  always_comb begin
    if (decide_payload.overflow || drop_draw)
      verdict = DROP;
    else if (mark_draw)
      verdict = MARK;
    else
      verdict = ACCEPT;
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      cor_valid <= 1'b0;
      resc_valid <= 1'b0;
    end else begin
      ret_valid <= decide_valid;
      cor_valid <= decide_valid && correction;
      resc_valid <= decide_valid && !correction;
    end
  end

  always_ff @(posedge clk) begin
    ret_data <= {decide_payload.tag, verdict, decide_payload.delay, decide_payload.pipe};
    cor_data <= {decide_payload.length, decide_payload.local_index};
  end

endmodule
