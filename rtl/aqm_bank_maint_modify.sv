// Maintenance lane read and modify

module aqm_bank_maint_modify
  import aqm_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  // issue register
  input  logic                              mt_valid,
  input  logic                              mt_correct,
  input  logic                              mt_read,
  input  logic                              mt_profile_write,
  input  logic                              mt_sweep,
  input  logic [6:0]                        mt_word,
  input  logic [LEN_W-1:0]                  mt_length,
  input  logic [PROF_W-1:0]                 mt_profile,
  input  logic [MACROS-1:0]                 mt_macro,
  input  logic                              mt_fwd_event,
  input  logic                              mt_fwd_maint,

  // record sources
  input  logic [MACROS-1:0][RECORD_W-1:0]   read_data,
  input  logic [RECORD_W-1:0]               event_record,
  input  logic [3:0]                        ewma_shift,

  // write port
  output logic                              write_valid,
  output logic [MACROS-1:0]                 write_macro,
  output logic [6:0]                        write_word,
  output logic [RECORD_W-1:0]               write_record,

  // modify register
  output logic [RECORD_W-1:0]               record,
  output logic                              correction_done,

  // management response
  output logic                              mg_done,
  output logic [RECORD_W-1:0]               mg_rdata
);

  localparam int SUM_W = DEPTH_W + 1;
  localparam int STEP_W = RATE_W + 1;

  // Prepare the operands during the read
  logic                read_valid;
  logic                read_correct;
  logic                read_read;
  logic                read_profile_write;
  logic                read_sweep;
  logic [6:0]          read_word;
  logic [SUM_W-1:0]    read_subtrahend;
  logic [PROF_W-1:0]   read_profile;
  logic [MACROS-1:0]   read_macro;
  logic [MACROS-1:0]   read_select;
  logic                read_fwd_event;
  logic                read_fwd_maint;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= mt_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_correct <= mt_correct;
    read_read <= mt_read;
    read_profile_write <= mt_profile_write;
    read_sweep <= mt_sweep;
    read_word <= mt_word;
    read_subtrahend <= SUM_W'(0) - SUM_W'(mt_length);
    read_profile <= mt_profile;
    read_macro <= mt_macro;
    read_select <= mt_macro & ~{MACROS{mt_fwd_event | mt_fwd_maint}};
    read_fwd_event <= mt_fwd_event;
    read_fwd_maint <= mt_fwd_maint;
  end

  // Select the newest copy of the record
  logic [RECORD_W-1:0] current;

  always_comb begin
    current = ({RECORD_W{read_fwd_event}} & event_record) | ({RECORD_W{read_fwd_maint}} & record);
    for (int macro = 0; macro < MACROS; macro++) begin
      current = current | ({RECORD_W{read_select[macro]}} & read_data[macro]);
    end
  end

  logic [DEPTH_W-1:0] depth;
  logic [ACC_W-1:0]   acc;
  logic [RATE_W-1:0]  rate;
  logic [PROF_W-1:0]  profile;

  assign {depth, acc, rate, profile} = current;

  // Apply a correction
  logic [SUM_W-1:0]   depth_sum;
  logic [DEPTH_W-1:0] corrected_depth;

  assign depth_sum = {1'b0, depth} + read_subtrahend;
  assign corrected_depth = depth_sum[DEPTH_W] ? '0 : depth_sum[DEPTH_W-1:0];

  // Start the sweep's average
  // The step is (acc - rate) shifted right arithmetically, so rate + step always lies between
  // the old rate and acc and needs no clamp.
  logic [STEP_W-1:0] sweep_difference;
  logic [RATE_W-1:0] sweep_step;

  assign sweep_difference = {1'b0, acc, {RATE_FRAC{1'b0}}} - {1'b0, rate};
  assign sweep_step = RATE_W'($signed(sweep_difference) >>> ewma_shift);

  // Hold the sweep for its second modify cycle
  logic                sweep_valid;
  logic [MACROS-1:0]   sweep_macro;
  logic [6:0]          sweep_word;
  logic [DEPTH_W-1:0]  sweep_depth;
  logic [RATE_W-1:0]   sweep_rate;
  logic [PROF_W-1:0]   sweep_profile;
  logic [RATE_W-1:0]   sweep_step_q;
  logic [RATE_W-1:0]   swept_rate;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_valid <= 1'b0;
    end else begin
      sweep_valid <= read_valid & read_sweep;
    end
  end

  always_ff @(posedge clk) begin
    sweep_macro <= read_macro;
    sweep_word <= read_word;
    sweep_depth <= depth;
    sweep_rate <= rate;
    sweep_profile <= profile;
    sweep_step_q <= sweep_step;
  end

  assign swept_rate = sweep_rate + sweep_step_q;

  // Write the record back
  // The lane issues nothing in the cycle after a sweep, so a sweep's second cycle never meets
  // a first-cycle write.
  logic                first_writes;
  logic [RECORD_W-1:0] first_record;
  logic [RECORD_W-1:0] sweep_record;

  assign first_writes = read_valid & (read_correct | read_profile_write);
  assign first_record = {read_correct ? corrected_depth : depth,
                         acc,
                         rate,
                         read_profile_write ? read_profile : profile};
  assign sweep_record = {sweep_depth, {ACC_W{1'b0}}, swept_rate, sweep_profile};

  assign write_valid = first_writes | sweep_valid;
  assign write_macro = sweep_valid ? sweep_macro : read_macro;
  assign write_word = sweep_valid ? sweep_word : read_word;
  assign write_record = sweep_valid ? sweep_record : first_record;
  assign correction_done = read_valid & read_correct;

  always_ff @(posedge clk) begin
    record <= write_record;
  end

  // Answer management requests
  logic mg_read_done;
  logic mg_rdata_clk;

  assign mg_read_done = read_valid & read_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mg_done <= 1'b0;
    end else begin
      mg_done <= read_valid & (read_read | read_profile_write);
    end
  end

  aqm_clock_gate u_mg_rdata_gate (
    .clk         (clk),
    .enable      (mg_read_done),
    .test_enable (scan_en),
    .gated_clk   (mg_rdata_clk)
  );

  always_ff @(posedge mg_rdata_clk) begin
    mg_rdata <= current;
  end

endmodule
