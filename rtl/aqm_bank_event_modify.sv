// Event lane read and modify

module aqm_bank_event_modify
  import aqm_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // issue register
  input  logic                              ev_valid,
  input  logic                              ev_enqueue,
  input  logic                              ev_pipe,
  input  logic [LOCAL_W-1:0]                ev_local,
  input  logic [LEN_W-1:0]                  ev_length,
  input  logic [TAG_W-1:0]                  ev_tag,
  input  logic [MACROS-1:0]                 ev_macro,
  input  logic                              ev_fwd_event,
  input  logic                              ev_fwd_maint,

  // record sources
  input  logic [MACROS-1:0][RECORD_W-1:0]   read_data,
  input  logic [RECORD_W-1:0]               maint_record,
  input  logic [RATE_W-1:0]                 rate_floor,

  // write port
  output logic                              write_valid,
  output logic [MACROS-1:0]                 write_macro,
  output logic [6:0]                        write_word,
  output logic [RECORD_W-1:0]               write_record,

  // modify register
  output logic [RECORD_W-1:0]               record,
  output logic                              result_valid,
  output logic                              result_overflow,
  output logic [RATE_W-1:0]                 result_divisor,
  output logic [LEN_W-1:0]                  result_length,
  output logic [LOCAL_W-1:0]                result_local,
  output logic [TAG_W-1:0]                  result_tag,
  output logic                              result_pipe
);

  localparam int SUM_W = DEPTH_W + 1;
  localparam int UNITS_W = LEN_W - 5;

  // Prepare the operands during the read
  // An enqueue adds the length and a departure adds its negation, so one adder serves both.
  logic                     read_valid;
  logic                     read_enqueue;
  logic                     read_pipe;
  logic [LOCAL_W-1:0]       read_local;
  logic [LEN_W-1:0]         read_length;
  logic [TAG_W-1:0]         read_tag;
  logic [MACROS-1:0]        read_macro;
  logic [MACROS-1:0]        read_select;
  logic                     read_fwd_event;
  logic                     read_fwd_maint;
  logic [SUM_W-1:0]         read_addend;
  logic [UNITS_W-1:0]       read_units;
  logic [UNITS_W-1:0]       length_units;

  // Round the length to the nearest 64-byte unit
  assign length_units = UNITS_W'(ev_length[LEN_W-1:6]) + UNITS_W'(ev_length[5]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_enqueue <= ev_enqueue;
    read_pipe <= ev_pipe;
    read_local <= ev_local;
    read_length <= ev_length;
    read_tag <= ev_tag;
    read_macro <= ev_macro;
    read_select <= ev_macro & ~{MACROS{ev_fwd_event | ev_fwd_maint}};
    read_fwd_event <= ev_fwd_event;
    read_fwd_maint <= ev_fwd_maint;
    read_addend <= ev_enqueue ? SUM_W'(ev_length) : SUM_W'(0) - SUM_W'(ev_length);
    read_units <= ev_enqueue ? '0 : length_units;
  end

  // Select the newest copy of the record
  logic [RECORD_W-1:0] current;

  always_comb begin
    current = ({RECORD_W{read_fwd_event}} & record) | ({RECORD_W{read_fwd_maint}} & maint_record);
    for (int macro = 0; macro < MACROS; macro++) begin
      current = current | ({RECORD_W{read_select[macro]}} & read_data[macro]);
    end
  end

  logic [DEPTH_W-1:0] depth;
  logic [ACC_W-1:0]   acc;
  logic [RATE_W-1:0]  rate;
  logic [PROF_W-1:0]  profile;

  assign {depth, acc, rate, profile} = current;

  // Update the depth
  // Bit DEPTH_W of the sum flags an enqueue past the maximum, which leaves the depth as it
  // was, or a departure below zero, which clears it.
  logic [SUM_W-1:0]   depth_sum;
  logic               depth_out_of_range;
  logic [DEPTH_W-1:0] new_depth;

  assign depth_sum = {1'b0, depth} + read_addend;
  assign depth_out_of_range = depth_sum[DEPTH_W];
  assign new_depth = depth_out_of_range ? (depth & {DEPTH_W{read_enqueue}}) : depth_sum[DEPTH_W-1:0];

  // Count departed units
  logic [ACC_W:0]   acc_sum;
  logic [ACC_W-1:0] new_acc;

  assign acc_sum = {1'b0, acc} + (ACC_W + 1)'(read_units);
  assign new_acc = acc_sum[ACC_W] ? {ACC_W{1'b1}} : acc_sum[ACC_W-1:0];

  // Write the record back
  assign write_valid = read_valid;
  assign write_macro = read_macro;
  assign write_word = read_local[LOCAL_W-1:2];
  assign write_record = {new_depth, new_acc, rate, profile};

  // Register the record and the divider's operands
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= read_valid & read_enqueue;
    end
  end

  always_ff @(posedge clk) begin
    record <= write_record;
    result_overflow <= read_enqueue & depth_out_of_range;
    result_divisor <= (rate >= rate_floor) ? rate : rate_floor;
    result_length <= read_length;
    result_local <= read_local;
    result_tag <= read_tag;
    result_pipe <= read_pipe;
  end

endmodule
