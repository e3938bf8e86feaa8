// Queue-state bank

module aqm_bank #(
  parameter int EVENT_QUEUE_DEPTH = aqm_pkg::EVENT_QUEUE_DEPTH
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                      scan_out,

  // event bus
  input  logic                            ev_req0_valid,
  input  logic [aqm_pkg::REQ_W-1:0]       ev_req0_data,
  input  logic                            ev_req1_valid,
  input  logic [aqm_pkg::REQ_W-1:0]       ev_req1_data,
  input  logic                            ev_dep_valid,
  input  logic [aqm_pkg::DEP_W-1:0]       ev_dep_data,
  output logic                            evc_req0,
  output logic                            evc_req1,
  output logic                            evc_dep,

  // results and corrections
  output logic                            res_valid,
  output logic [aqm_pkg::RES_W-1:0]       res_data,
  input  logic                            resc_valid,
  input  logic                            cor_valid,
  input  logic [aqm_pkg::COR_W-1:0]       cor_data,

  // management
  input  logic                            mg_valid,
  input  logic                            mg_write,
  input  logic [aqm_pkg::LOCAL_W-1:0]     mg_index,
  input  logic [aqm_pkg::PROF_W-1:0]      mg_profile,
  output logic                            mg_done,
  output logic [aqm_pkg::RECORD_W-1:0]    mg_rdata,
  output logic                            mg_ready,

  // configuration
  input  logic                            cfg_sweep_enable,
  input  logic [15:0]                     cfg_sweep_interval,
  input  logic [3:0]                      cfg_ewma_shift,
  input  logic [aqm_pkg::RATE_W-1:0]      cfg_rate_floor
);

  import aqm_pkg::*;

  localparam int CREDIT_W = $clog2(RESULT_CREDITS + 1);
  localparam int WORD_W = $clog2(WORDS);

  assign scan_out = 2'b00;

  // Capture the reset pin
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Capture the input pins
  logic               req0_in_valid;
  logic [REQ_W-1:0]   req0_in_data;
  logic               req1_in_valid;
  logic [REQ_W-1:0]   req1_in_data;
  logic               dep_in_valid;
  logic [DEP_W-1:0]   dep_in_data;
  logic               resc_in_valid;
  logic               cor_in_valid;
  logic [COR_W-1:0]   cor_in_data;
  logic               mg_in_valid;
  logic               mg_in_write;
  logic [LOCAL_W-1:0] mg_in_index;
  logic [PROF_W-1:0]  mg_in_profile;
  logic               sweep_enable;
  logic [15:0]        sweep_interval;
  logic [3:0]         ewma_shift;
  logic [RATE_W-1:0]  rate_floor_in;

  always_ff @(posedge clk) begin
    req0_in_valid <= ev_req0_valid;
    req0_in_data <= ev_req0_data;
    req1_in_valid <= ev_req1_valid;
    req1_in_data <= ev_req1_data;
    dep_in_valid <= ev_dep_valid;
    dep_in_data <= ev_dep_data;
    resc_in_valid <= resc_valid;
    cor_in_valid <= cor_valid;
    cor_in_data <= cor_data;
    mg_in_valid <= mg_valid;
    mg_in_write <= mg_write;
    mg_in_index <= mg_index;
    mg_in_profile <= mg_profile;
    sweep_enable <= cfg_sweep_enable;
    sweep_interval <= cfg_sweep_interval;
    ewma_shift <= cfg_ewma_shift;
    rate_floor_in <= cfg_rate_floor;
  end

  // Keep the divisor floor at one or more
  logic [RATE_W-1:0] rate_floor;

  always_ff @(posedge clk) begin
    rate_floor <= (rate_floor_in == '0) ? RATE_W'(1) : rate_floor_in;
  end

  // Clear the records after reset
  logic              init_busy;
  logic [WORD_W-1:0] init_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_busy <= 1'b1;
      init_word <= '0;
      mg_ready <= 1'b0;
    end else begin
      if (init_busy) begin
        init_word <= init_word + 1'b1;
      end
      if (init_word == WORD_W'(WORDS - 1)) begin
        init_busy <= 1'b0;
      end
      mg_ready <= ~init_busy;
    end
  end

  // Queue the events
  logic               req0_head_valid;
  logic [REQ_W-1:0]   req0_head_data;
  logic               req0_pop;
  logic               req1_head_valid;
  logic [REQ_W-1:0]   req1_head_data;
  logic               req1_pop;
  logic               dep_head_valid;
  logic [DEP_W-1:0]   dep_head_data;
  logic               dep_pop;
  logic               cor_head_valid;
  logic [COR_W-1:0]   cor_head_data;
  logic               cor_pop;

  aqm_bank_queue #(
    .WIDTH (REQ_W),
    .DEPTH (EVENT_QUEUE_DEPTH)
  ) u_req0_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .in_valid   (req0_in_valid),
    .in_data    (req0_in_data),
    .head_valid (req0_head_valid),
    .head_data  (req0_head_data),
    .pop        (req0_pop)
  );

  aqm_bank_queue #(
    .WIDTH (REQ_W),
    .DEPTH (EVENT_QUEUE_DEPTH)
  ) u_req1_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .in_valid   (req1_in_valid),
    .in_data    (req1_in_data),
    .head_valid (req1_head_valid),
    .head_data  (req1_head_data),
    .pop        (req1_pop)
  );

  aqm_bank_queue #(
    .WIDTH (DEP_W),
    .DEPTH (EVENT_QUEUE_DEPTH)
  ) u_dep_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .in_valid   (dep_in_valid),
    .in_data    (dep_in_data),
    .head_valid (dep_head_valid),
    .head_data  (dep_head_data),
    .pop        (dep_pop)
  );

  // Queue the corrections
  // Every correction holds a result credit, so RESULT_CREDITS entries never overflow.
  aqm_bank_queue #(
    .WIDTH (COR_W),
    .DEPTH (RESULT_CREDITS)
  ) u_cor_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .in_valid   (cor_in_valid),
    .in_data    (cor_in_data),
    .head_valid (cor_head_valid),
    .head_data  (cor_head_data),
    .pop        (cor_pop)
  );

  // Return event credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evc_req0 <= 1'b0;
      evc_req1 <= 1'b0;
      evc_dep <= 1'b0;
    end else begin
      evc_req0 <= req0_pop;
      evc_req1 <= req1_pop;
      evc_dep <= dep_pop;
    end
  end

  // Hold one management request
  logic               mg_pending;
  logic               mg_issue;
  logic               mg_request_clk;
  logic               mg_request_write;
  logic [LOCAL_W-1:0] mg_request_index;
  logic [PROF_W-1:0]  mg_request_profile;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mg_pending <= 1'b0;
    end else if (mg_in_valid) begin
      mg_pending <= 1'b1;
    end else if (mg_issue) begin
      mg_pending <= 1'b0;
    end
  end

  aqm_clock_gate u_mg_request_gate (
    .clk         (clk),
    .enable      (mg_in_valid),
    .test_enable (scan_en),
    .gated_clk   (mg_request_clk)
  );

  always_ff @(posedge mg_request_clk) begin
    mg_request_write <= mg_in_write;
    mg_request_index <= mg_in_index;
    mg_request_profile <= mg_in_profile;
  end

  // Time the sweeps
  logic               sweep_pending;
  logic               sweep_promoted;
  logic [LOCAL_W-1:0] sweep_index;
  logic               sweep_issue;

  aqm_bank_sweep u_sweep (
    .clk      (clk),
    .reset_n  (reset_n),
    .enable   (sweep_enable & ~init_busy),
    .interval (sweep_interval),
    .issue    (sweep_issue),
    .pending  (sweep_pending),
    .promoted (sweep_promoted),
    .index    (sweep_index)
  );

  // Count result credits
  // A credit is taken when an enqueue issues and comes back when the lane keeps the result
  // or when the bank writes its correction.
  logic [CREDIT_W-1:0] credit_count;
  logic                credit_available;
  logic                correction_done;
  logic                credit_take;

  assign credit_available = credit_count != '0;
  assign credit_take = req0_pop | req1_pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_count <= CREDIT_W'(RESULT_CREDITS);
    end else begin
      credit_count <= credit_count - CREDIT_W'(credit_take) + CREDIT_W'(resc_in_valid) + CREDIT_W'(correction_done);
    end
  end

  // Issue both lanes
  logic               ev_valid;
  logic               ev_enqueue;
  logic               ev_pipe;
  logic [LOCAL_W-1:0] ev_local;
  logic [LEN_W-1:0]   ev_length;
  logic [TAG_W-1:0]   ev_tag;
  logic [MACROS-1:0]  ev_macro;
  logic               ev_fwd_event;
  logic               ev_fwd_maint;
  logic               mt_valid;
  logic               mt_correct;
  logic               mt_read;
  logic               mt_profile_write;
  logic               mt_sweep;
  logic [WORD_W-1:0]  mt_word;
  logic [LEN_W-1:0]   mt_length;
  logic [PROF_W-1:0]  mt_profile;
  logic [MACROS-1:0]  mt_macro;
  logic               mt_fwd_event;
  logic               mt_fwd_maint;

  aqm_bank_issue u_issue (
    .clk              (clk),
    .reset_n          (reset_n),
    .init_busy        (init_busy),
    .credit_available (credit_available),
    .req0_valid       (req0_head_valid),
    .req0_data        (req0_head_data),
    .req0_pop         (req0_pop),
    .req1_valid       (req1_head_valid),
    .req1_data        (req1_head_data),
    .req1_pop         (req1_pop),
    .dep_valid        (dep_head_valid),
    .dep_data         (dep_head_data),
    .dep_pop          (dep_pop),
    .cor_valid        (cor_head_valid),
    .cor_data         (cor_head_data),
    .cor_pop          (cor_pop),
    .mg_pending       (mg_pending),
    .mg_write         (mg_request_write),
    .mg_index         (mg_request_index),
    .mg_profile       (mg_request_profile),
    .mg_issue         (mg_issue),
    .sweep_pending    (sweep_pending),
    .sweep_promoted   (sweep_promoted),
    .sweep_index      (sweep_index),
    .sweep_issue      (sweep_issue),
    .ev_valid         (ev_valid),
    .ev_enqueue       (ev_enqueue),
    .ev_pipe          (ev_pipe),
    .ev_local         (ev_local),
    .ev_length        (ev_length),
    .ev_tag           (ev_tag),
    .ev_macro         (ev_macro),
    .ev_fwd_event     (ev_fwd_event),
    .ev_fwd_maint     (ev_fwd_maint),
    .mt_valid         (mt_valid),
    .mt_correct       (mt_correct),
    .mt_read          (mt_read),
    .mt_profile_write (mt_profile_write),
    .mt_sweep         (mt_sweep),
    .mt_word          (mt_word),
    .mt_length        (mt_length),
    .mt_profile       (mt_profile),
    .mt_macro         (mt_macro),
    .mt_fwd_event     (mt_fwd_event),
    .mt_fwd_maint     (mt_fwd_maint)
  );

  // Modify records in both lanes
  logic [MACROS-1:0][RECORD_W-1:0] read_data;
  logic                            event_write_valid;
  logic [MACROS-1:0]               event_write_macro;
  logic [WORD_W-1:0]               event_write_word;
  logic [RECORD_W-1:0]             event_write_record;
  logic [RECORD_W-1:0]             event_record;
  logic                            maint_write_valid;
  logic [MACROS-1:0]               maint_write_macro;
  logic [WORD_W-1:0]               maint_write_word;
  logic [RECORD_W-1:0]             maint_write_record;
  logic [RECORD_W-1:0]             maint_record;
  logic                            result_valid;
  logic                            result_overflow;
  logic [RATE_W-1:0]               result_divisor;
  logic [LEN_W-1:0]                result_length;
  logic [LOCAL_W-1:0]              result_local;
  logic [TAG_W-1:0]                result_tag;
  logic                            result_pipe;

  aqm_bank_event_modify u_event_modify (
    .clk             (clk),
    .reset_n         (reset_n),
    .ev_valid        (ev_valid),
    .ev_enqueue      (ev_enqueue),
    .ev_pipe         (ev_pipe),
    .ev_local        (ev_local),
    .ev_length       (ev_length),
    .ev_tag          (ev_tag),
    .ev_macro        (ev_macro),
    .ev_fwd_event    (ev_fwd_event),
    .ev_fwd_maint    (ev_fwd_maint),
    .read_data       (read_data),
    .maint_record    (maint_record),
    .rate_floor      (rate_floor),
    .write_valid     (event_write_valid),
    .write_macro     (event_write_macro),
    .write_word      (event_write_word),
    .write_record    (event_write_record),
    .record          (event_record),
    .result_valid    (result_valid),
    .result_overflow (result_overflow),
    .result_divisor  (result_divisor),
    .result_length   (result_length),
    .result_local    (result_local),
    .result_tag      (result_tag),
    .result_pipe     (result_pipe)
  );

  aqm_bank_maint_modify u_maint_modify (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .mt_valid         (mt_valid),
    .mt_correct       (mt_correct),
    .mt_read          (mt_read),
    .mt_profile_write (mt_profile_write),
    .mt_sweep         (mt_sweep),
    .mt_word          (mt_word),
    .mt_length        (mt_length),
    .mt_profile       (mt_profile),
    .mt_macro         (mt_macro),
    .mt_fwd_event     (mt_fwd_event),
    .mt_fwd_maint     (mt_fwd_maint),
    .read_data        (read_data),
    .event_record     (event_record),
    .ewma_shift       (ewma_shift),
    .write_valid      (maint_write_valid),
    .write_macro      (maint_write_macro),
    .write_word       (maint_write_word),
    .write_record     (maint_write_record),
    .record           (maint_record),
    .correction_done  (correction_done),
    .mg_done          (mg_done),
    .mg_rdata         (mg_rdata)
  );

  // Divide depth by rate
  aqm_bank_divider u_divider (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (result_valid),
    .in_depth    (event_record[RECORD_W-1-:DEPTH_W]),
    .in_divisor  (result_divisor),
    .in_overflow (result_overflow),
    .in_profile  (event_record[PROF_W-1:0]),
    .in_length   (result_length),
    .in_local    (result_local),
    .in_tag      (result_tag),
    .in_pipe     (result_pipe),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

  // Drive the record memories
  // The lanes never read or write one macro in the same cycle, and initialization runs alone,
  // so each port takes whichever lane names it and idles at zero otherwise.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic                event_reads;
    logic                maint_reads;
    logic                event_writes;
    logic                maint_writes;
    logic                ren;
    logic [WORD_W-1:0]   raddr;
    logic                wen;
    logic [WORD_W-1:0]   waddr;
    logic [RECORD_W-1:0] wdata;

    assign event_reads = ev_valid & ev_macro[macro];
    assign maint_reads = mt_valid & mt_macro[macro];
    assign event_writes = event_write_valid & event_write_macro[macro];
    assign maint_writes = maint_write_valid & maint_write_macro[macro];

    assign ren = event_reads | maint_reads;
    assign raddr = event_reads ? ev_local[LOCAL_W-1:2] : mt_word;
    assign wen = init_busy | event_writes | maint_writes;
    assign waddr = init_busy ? init_word : (event_writes ? event_write_word : maint_write_word);
    assign wdata = ({RECORD_W{event_writes}} & event_write_record) | ({RECORD_W{maint_writes}} & maint_write_record);

    aqm_sram_128x64 u_sram (
      .clk   (clk),
      .ren   (ren),
      .raddr (raddr),
      .rdata (read_data[macro]),
      .wen   (wen),
      .waddr (waddr),
      .wdata (wdata)
    );
  end

endmodule
