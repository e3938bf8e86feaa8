// Register block

module aqm_regs (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // accesses from the bridge
  input  logic                                      access_valid,
  input  logic                                      access_write,
  input  logic [9:0]                                access_addr,
  input  logic [31:0]                               access_wdata,
  output logic                                      access_done,
  output logic [31:0]                               access_rdata,
  output logic                                      access_error,

  // status and delivered decisions
  input  logic [$clog2(aqm_pkg::INFLIGHT_MAX):0]    inflight0,
  input  logic [$clog2(aqm_pkg::INFLIGHT_MAX):0]    inflight1,
  input  logic                                      dec0_valid,
  input  logic [1:0]                                dec0_verdict,
  input  logic                                      dec1_valid,
  input  logic [1:0]                                dec1_verdict,

  // management of the bank records
  output logic [aqm_pkg::BANKS-1:0]                 mg_valid,
  output logic                                      mg_write,
  output logic [aqm_pkg::LOCAL_W-1:0]               mg_index,
  output logic [aqm_pkg::PROF_W-1:0]                mg_profile,
  input  logic [aqm_pkg::BANKS-1:0]                 mg_done,
  input  logic [aqm_pkg::BANKS*aqm_pkg::RECORD_W-1:0] mg_rdata,

  // profile operations
  output logic                                      prf_valid,
  output logic [1:0]                                prf_op,
  output logic [8:0]                                prf_addr,
  output logic [31:0]                               prf_wdata,
  input  logic                                      prf_done,
  input  logic [31:0]                               prf_rdata,

  // static configuration
  output logic                                      cfg_sweep_enable,
  output logic [15:0]                               cfg_sweep_interval,
  output logic [3:0]                                cfg_ewma_shift,
  output logic [21:0]                               cfg_rate_floor
);

  import aqm_pkg::*;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_SWEEP_INTERVAL = 10'h002;
  localparam logic [9:0] ADDR_RATE_FLOOR = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_SEED = 10'h008;
  localparam logic [9:0] ADDR_PROFILE_STAGE = 10'h010;
  localparam logic [9:0] ADDR_PROFILE_COMMIT = 10'h018;
  localparam logic [9:0] ADDR_PROFILE_READ = 10'h019;
  localparam logic [9:0] ADDR_PROFILE_DATA = 10'h01A;
  localparam logic [9:0] ADDR_RECORD_READ = 10'h020;
  localparam logic [9:0] ADDR_RECORD_PROFILE = 10'h021;
  localparam logic [9:0] ADDR_RECORD_DEPTH = 10'h022;
  localparam logic [9:0] ADDR_RECORD_ACC = 10'h023;
  localparam logic [9:0] ADDR_RECORD_RATE = 10'h024;
  localparam logic [9:0] ADDR_RECORD_PROFILE_INDEX = 10'h025;
  localparam logic [9:0] ADDR_COUNT_ACCEPT = 10'h028;
  localparam logic [9:0] ADDR_COUNT_MARK = 10'h029;
  localparam logic [9:0] ADDR_COUNT_DROP = 10'h02A;

  localparam logic [31:0] ID_VALUE = 32'h4C4B0001;

  localparam logic [1:0] OP_STAGE = 2'd0;
  localparam logic [1:0] OP_COMMIT = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_SEED = 2'd3;

  logic                    sweep_enable;
  logic [3:0]              ewma_shift;
  logic [15:0]             sweep_interval;
  logic [21:0]             rate_floor;
  logic [31:0]             seed [BANKS];
  logic [31:0]             profile_data;
  logic [RECORD_W-1:0]     record;
  logic [31:0]             count_accept;
  logic [31:0]             count_mark;
  logic [31:0]             count_drop;

  logic [BANKS-1:0]        mg_done_capture;
  logic [BANKS*RECORD_W-1:0] mg_rdata_capture;
  logic                    prf_done_capture;
  logic [31:0]             prf_rdata_capture;

  logic                    wait_record;
  logic                    wait_profile;

  logic                    is_id;
  logic                    is_control;
  logic                    is_sweep_interval;
  logic                    is_rate_floor;
  logic                    is_status;
  logic                    is_seed;
  logic                    is_profile_stage;
  logic                    is_profile_commit;
  logic                    is_profile_read;
  logic                    is_profile_data;
  logic                    is_record_read;
  logic                    is_record_profile;
  logic                    is_record_field;
  logic                    is_count;
  logic                    known;
  logic                    write_access;
  logic                    record_issue;
  logic                    profile_issue;
  logic                    immediate;
  logic [1:0]              record_bank;
  logic                    record_finish;
  logic                    profile_finish;
  logic [1:0]              profile_op_next;
  logic [8:0]              profile_addr_next;
  logic [BANKS-1:0]        seed_load;
  logic [2:0]              clear_counts;
  logic [1:0]              add_accept;
  logic [1:0]              add_mark;
  logic [1:0]              add_drop;

  logic                    floor_gated_clk;
  logic                    interval_gated_clk;
  logic [BANKS-1:0]        seed_gated_clk;
  logic                    profile_data_gated_clk;
  logic                    record_gated_clk;
  logic                    mg_gated_clk;
  logic                    prf_gated_clk;

  // Decode the word address
  assign is_id = access_addr == ADDR_ID;
  assign is_control = access_addr == ADDR_CONTROL;
  assign is_sweep_interval = access_addr == ADDR_SWEEP_INTERVAL;
  assign is_rate_floor = access_addr == ADDR_RATE_FLOOR;
  assign is_status = access_addr == ADDR_STATUS;
  assign is_seed = access_addr[9:2] == ADDR_SEED[9:2];
  assign is_profile_stage = access_addr[9:3] == ADDR_PROFILE_STAGE[9:3];
  assign is_profile_commit = access_addr == ADDR_PROFILE_COMMIT;
  assign is_profile_read = access_addr == ADDR_PROFILE_READ;
  assign is_profile_data = access_addr == ADDR_PROFILE_DATA;
  assign is_record_read = access_addr == ADDR_RECORD_READ;
  assign is_record_profile = access_addr == ADDR_RECORD_PROFILE;
  assign is_record_field = access_addr >= ADDR_RECORD_DEPTH && access_addr <= ADDR_RECORD_PROFILE_INDEX;
  assign is_count = access_addr >= ADDR_COUNT_ACCEPT && access_addr <= ADDR_COUNT_DROP;

  assign known = is_id | is_control | is_sweep_interval | is_rate_floor | is_status | is_seed
               | is_profile_stage | is_profile_commit | is_profile_read | is_profile_data
               | is_record_read | is_record_profile | is_record_field | is_count;

  // Start the access
  assign write_access = access_valid & access_write & known;
  assign record_issue = write_access & (is_record_read | is_record_profile);
  assign profile_issue = write_access & (is_seed | is_profile_stage | is_profile_commit | is_profile_read);
  assign immediate = access_valid & !record_issue & !profile_issue;

  // Finish the access
  assign record_bank = is_record_profile ? access_wdata[17:16] : access_wdata[1:0];
  assign record_finish = wait_record & (|mg_done_capture);
  assign profile_finish = wait_profile & prf_done_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      wait_record <= 1'b0;
      wait_profile <= 1'b0;
    end else begin
      access_done <= immediate | record_finish | profile_finish;
      if (record_issue) begin
        wait_record <= 1'b1;
      end else if (record_finish) begin
        wait_record <= 1'b0;
      end
      if (profile_issue) begin
        wait_profile <= 1'b1;
      end else if (profile_finish) begin
        wait_profile <= 1'b0;
      end
    end
  end

  // Write the control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_enable <= 1'b1;
      ewma_shift <= 4'd3;
    end else if (write_access && is_control) begin
      sweep_enable <= access_wdata[0];
      ewma_shift <= access_wdata[7:4];
    end
  end

  // Write the sweep interval
  aqm_clock_gate u_interval_gate (
    .clk         (clk),
    .enable      ((write_access & is_sweep_interval) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (interval_gated_clk)
  );

  always_ff @(posedge interval_gated_clk) begin
    if (!rst_n) begin
      sweep_interval <= 16'd8;
    end else begin
      sweep_interval <= access_wdata[15:0];
    end
  end

  // Write the rate floor
  aqm_clock_gate u_floor_gate (
    .clk         (clk),
    .enable      ((write_access & is_rate_floor) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (floor_gated_clk)
  );

  always_ff @(posedge floor_gated_clk) begin
    if (!rst_n) begin
      rate_floor <= 22'd256;
    end else begin
      rate_floor <= access_wdata[21:0];
    end
  end

  // Keep the seeds for read-back
  for (genvar lane = 0; lane < BANKS; lane++) begin : g_seed
    logic [31:0] value;

    assign seed_load[lane] = write_access & is_seed & (access_addr[1:0] == 2'(lane));

    aqm_clock_gate u_seed_gate (
      .clk         (clk),
      .enable      (seed_load[lane] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (seed_gated_clk[lane])
    );

    always_ff @(posedge seed_gated_clk[lane]) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= access_wdata;
      end
    end

    assign seed[lane] = value;
  end

  // Send a management request to one bank
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) begin
        mg_valid[bank] <= 1'b0;
      end else begin
        mg_valid[bank] <= record_issue & (record_bank == 2'(bank));
      end
    end
  end

  aqm_clock_gate u_mg_gate (
    .clk         (clk),
    .enable      (record_issue | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mg_gated_clk)
  );

  always_ff @(posedge mg_gated_clk) begin
    if (!rst_n) begin
      mg_write <= 1'b0;
      mg_index <= '0;
      mg_profile <= '0;
    end else begin
      mg_write <= is_record_profile;
      mg_index <= is_record_profile ? access_wdata[26:18] : access_wdata[10:2];
      mg_profile <= access_wdata[5:0];
    end
  end

  // Send a profile operation
  always_comb begin
    profile_op_next = OP_STAGE;
    profile_addr_next = {6'd0, access_addr[2:0]};
    if (is_seed) begin
      profile_op_next = OP_SEED;
      profile_addr_next = {7'd0, access_addr[1:0]};
    end
    if (is_profile_commit) begin
      profile_op_next = OP_COMMIT;
      profile_addr_next = {access_wdata[5:0], 3'd0};
    end
    if (is_profile_read) begin
      profile_op_next = OP_READ;
      profile_addr_next = access_wdata[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prf_valid <= 1'b0;
    end else begin
      prf_valid <= profile_issue;
    end
  end

  aqm_clock_gate u_prf_gate (
    .clk         (clk),
    .enable      (profile_issue | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (prf_gated_clk)
  );

  always_ff @(posedge prf_gated_clk) begin
    if (!rst_n) begin
      prf_op <= OP_STAGE;
      prf_addr <= '0;
      prf_wdata <= '0;
    end else begin
      prf_op <= profile_op_next;
      prf_addr <= profile_addr_next;
      prf_wdata <= access_wdata;
    end
  end

  // Capture the partition responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mg_done_capture <= '0;
      mg_rdata_capture <= '0;
      prf_done_capture <= 1'b0;
      prf_rdata_capture <= '0;
    end else begin
      mg_done_capture <= mg_done;
      mg_rdata_capture <= mg_rdata;
      prf_done_capture <= prf_done;
      prf_rdata_capture <= prf_rdata;
    end
  end

  // Keep the record read
  aqm_clock_gate u_record_gate (
    .clk         (clk),
    .enable      ((record_finish & is_record_read) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_gated_clk)
  );

  always_ff @(posedge record_gated_clk) begin
    if (!rst_n) begin
      record <= '0;
    end else begin
      record <= mg_rdata_capture[record_bank*RECORD_W +: RECORD_W];
    end
  end

  // Keep the profile word read
  aqm_clock_gate u_profile_data_gate (
    .clk         (clk),
    .enable      ((profile_finish & is_profile_read) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (profile_data_gated_clk)
  );

  always_ff @(posedge profile_data_gated_clk) begin
    if (!rst_n) begin
      profile_data <= '0;
    end else begin
      profile_data <= prf_rdata_capture;
    end
  end

  // Count delivered decisions. A write clears the counter, and decisions
  // delivered in the same cycle count after the clear.
  assign clear_counts[0] = write_access & (access_addr == ADDR_COUNT_ACCEPT);
  assign clear_counts[1] = write_access & (access_addr == ADDR_COUNT_MARK);
  assign clear_counts[2] = write_access & (access_addr == ADDR_COUNT_DROP);
  assign add_accept = 2'(dec0_valid && dec0_verdict == 2'd0) + 2'(dec1_valid && dec1_verdict == 2'd0);
  assign add_mark = 2'(dec0_valid && dec0_verdict == 2'd1) + 2'(dec1_valid && dec1_verdict == 2'd1);
  assign add_drop = 2'(dec0_valid && dec0_verdict == 2'd2) + 2'(dec1_valid && dec1_verdict == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_accept <= '0;
      count_mark <= '0;
      count_drop <= '0;
    end else begin
      count_accept <= clear_counts[0] ? 32'(add_accept) : count_accept + 32'(add_accept);
      count_mark <= clear_counts[1] ? 32'(add_mark) : count_mark + 32'(add_mark);
      count_drop <= clear_counts[2] ? 32'(add_drop) : count_drop + 32'(add_drop);
    end
  end

  // Select the read data and error
  always_comb begin
    access_rdata = 32'd0;
    if (!access_write) begin
      if (is_id) begin
        access_rdata = ID_VALUE;
      end
      if (is_control) begin
        access_rdata = {24'd0, ewma_shift, 3'd0, sweep_enable};
      end
      if (is_sweep_interval) begin
        access_rdata = {16'd0, sweep_interval};
      end
      if (is_rate_floor) begin
        access_rdata = {10'd0, rate_floor};
      end
      if (is_status) begin
        access_rdata = {18'd0, 6'(inflight1), 2'd0, 6'(inflight0)};
      end
      if (is_seed) begin
        access_rdata = seed[access_addr[1:0]];
      end
      if (is_profile_data) begin
        access_rdata = profile_data;
      end
      if (access_addr == ADDR_RECORD_DEPTH) begin
        access_rdata = {10'd0, record[63:42]};
      end
      if (access_addr == ADDR_RECORD_ACC) begin
        access_rdata = {18'd0, record[41:28]};
      end
      if (access_addr == ADDR_RECORD_RATE) begin
        access_rdata = {10'd0, record[27:6]};
      end
      if (access_addr == ADDR_RECORD_PROFILE_INDEX) begin
        access_rdata = {26'd0, record[5:0]};
      end
      if (access_addr == ADDR_COUNT_ACCEPT) begin
        access_rdata = count_accept;
      end
      if (access_addr == ADDR_COUNT_MARK) begin
        access_rdata = count_mark;
      end
      if (access_addr == ADDR_COUNT_DROP) begin
        access_rdata = count_drop;
      end
    end
  end

  assign access_error = !known;

  // Register the configuration once more on its way out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_sweep_enable <= 1'b1;
      cfg_sweep_interval <= 16'd8;
      cfg_ewma_shift <= 4'd3;
      cfg_rate_floor <= 22'd256;
    end else begin
      cfg_sweep_enable <= sweep_enable;
      cfg_sweep_interval <= (sweep_interval == 16'd0) ? 16'd1 : sweep_interval;
      cfg_ewma_shift <= ewma_shift;
      cfg_rate_floor <= rate_floor;
    end
  end

endmodule
