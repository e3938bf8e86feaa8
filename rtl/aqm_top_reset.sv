// Resets and core ready

module aqm_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,
  input  logic [aqm_pkg::BANKS-1:0] mg_ready,
  input  logic prf_ready,
  output logic rst_stage_n,
  output logic rst_core_n,
  output logic running,
  output logic core_ready,
  output logic apb_rst_n,
  output logic core_ready_pclk
);

  logic core_sync_n;
  logic [aqm_pkg::BANKS-1:0] mg_ready_capture;
  logic prf_ready_capture;
  logic ready_set;

  // Synchronize the core reset
  aqm_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n)
  );

  // Stage the reset once for the partition pins and once more for the top.
  // Each partition registers its pin again, so top and partitions enter and
  // leave reset on the same edges.
  always_ff @(posedge clk) begin
    rst_stage_n <= core_sync_n;
    rst_core_n <= rst_stage_n;
  end

  // Capture the partition readies
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      mg_ready_capture <= '0;
      prf_ready_capture <= 1'b0;
    end else begin
      mg_ready_capture <= mg_ready;
      prf_ready_capture <= prf_ready;
    end
  end

  // Set ready only once every stage of the reset has been released, because
  // the captured partition readies still hold their old value until then.
  assign ready_set = (&mg_ready_capture) & prf_ready_capture & rst_core_n & rst_stage_n & core_sync_n;

  // Clear core ready as soon as the pin falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (ready_set) begin
      core_ready <= 1'b1;
    end
  end

  // Flag the core logic as running
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      running <= 1'b0;
    end else if (ready_set) begin
      running <= 1'b1;
    end
  end

  // Synchronize the APB reset
  aqm_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // Carry core ready into pclk
  aqm_sync u_core_ready_sync (
    .clk (pclk),
    .d   (core_ready),
    .q   (core_ready_pclk)
  );

endmodule
