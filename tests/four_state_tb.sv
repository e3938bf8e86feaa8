// Control outputs after reset

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF_NS = 0.588;
  localparam real PCLK_HALF_NS = 5.0;
  localparam int RESET_CYCLES = 16;
  localparam int READY_TIMEOUT = 2000;
  localparam int DECISION_TIMEOUT = 500;
  localparam int APB_TIMEOUT = 100;
  localparam int REQUESTS = 8;
  localparam int DEPARTURES = 4;
  localparam int CONTROLS = 15;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic req0_valid;
  logic req0_ready;
  logic [32:0] req0_data;
  logic req1_valid;
  logic req1_ready;
  logic [32:0] req1_data;
  logic dec0_valid;
  logic [18:0] dec0_data;
  logic dec1_valid;
  logic [18:0] dec1_data;
  logic dep_valid;
  logic dep_ready;
  logic [24:0] dep_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  lombok_aqm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .req0_valid  (req0_valid),
    .req0_ready  (req0_ready),
    .req0_data   (req0_data),
    .req1_valid  (req1_valid),
    .req1_ready  (req1_ready),
    .req1_data   (req1_data),
    .dec0_valid  (dec0_valid),
    .dec0_data   (dec0_data),
    .dec1_valid  (dec1_valid),
    .dec1_data   (dec1_data),
    .dep_valid   (dep_valid),
    .dep_ready   (dep_ready),
    .dep_data    (dep_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run both clocks
  always #(CLK_HALF_NS) clk = !clk;
  always #(PCLK_HALF_NS) pclk = !pclk;

  // Control outputs, one bit each
  wire [CONTROLS-1:0] controls = {scan_out, apb_pslverr, apb_pready, dec1_valid, dec0_valid, dep_ready, req1_ready, req0_ready};
  string names [CONTROLS] = '{"req0_ready", "req1_ready", "dep_ready", "dec0_valid", "dec1_valid", "apb_pready",
                              "apb_pslverr", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
                              "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};

  bit checking;
  int unknown_count [CONTROLS];
  realtime first_unknown [CONTROLS];
  int samples;
  int failures;
  int decisions;

  // Sample every control output on both clocks once reset has ended
  task automatic sample_controls(input string clock_name);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = $realtime;
          $display("four-state: %s is %b at %0t (%s edge)", names[index], controls[index], $realtime, clock_name);
        end
        unknown_count[index]++;
      end
    end
    samples++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample_controls("clk");
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample_controls("pclk");
    end
  end

  // Count decisions as they leave
  always @(posedge clk) begin
    if (checking) begin
      decisions += (dec0_valid === 1'b1) + (dec1_valid === 1'b1);
    end
  end

  task automatic fail(input string message);
    $display("four-state: FAIL %s", message);
    failures++;
  endtask

  // APB access, setup then access phase until pready
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (waited >= APB_TIMEOUT) begin
      fail($sformatf("APB access to 0x%03h had no pready after %0d pclk cycles", address, APB_TIMEOUT));
    end
  endtask

  // Offer requests on both pipes and departures, each held until taken
  task automatic offer_traffic();
    int sent0;
    int sent1;
    int sent_departures;
    int cycles;
    sent0 = 0;
    sent1 = 0;
    sent_departures = 0;
    cycles = 0;
    while ((sent0 < REQUESTS || sent1 < REQUESTS || sent_departures < DEPARTURES) && cycles < DECISION_TIMEOUT) begin
      req0_valid <= sent0 < REQUESTS;
      req0_data <= {8'(sent0), 14'd64, 11'(sent0 * 5)};
      req1_valid <= sent1 < REQUESTS;
      req1_data <= {8'(sent1 + 128), 14'd1500, 11'(sent1 * 7 + 1)};
      dep_valid <= sent_departures < DEPARTURES;
      dep_data <= {14'd64, 11'(sent_departures * 5)};
      @(posedge clk);
      sent0 += (req0_valid === 1'b1 && req0_ready === 1'b1);
      sent1 += (req1_valid === 1'b1 && req1_ready === 1'b1);
      sent_departures += (dep_valid === 1'b1 && dep_ready === 1'b1);
      cycles++;
    end
    req0_valid <= 1'b0;
    req1_valid <= 1'b0;
    dep_valid <= 1'b0;
    if (cycles >= DECISION_TIMEOUT) begin
      fail($sformatf("only %0d + %0d requests and %0d departures taken in %0d cycles", sent0, sent1, sent_departures, cycles));
    end
  endtask

  // Stop a run that hangs
  initial begin
    #100us;
    $fatal(1, "four-state: FAIL the run did not end within 100 us");
  end

  initial begin
    logic [31:0] read_data;
    logic error;
    int waited;

    $timeformat(-9, 3, " ns", 12);

    // Hold every input at a known value and both resets asserted
    rst_n = 1'b0;
    presetn = 1'b0;
    req0_valid = 1'b0;
    req0_data = '0;
    req1_valid = 1'b0;
    req1_data = '0;
    dep_valid = 1'b0;
    dep_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    $display("four-state: resets asserted for %0d pclk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge pclk);

    // Release both resets away from either clock's edge
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("four-state: resets released at %0t, checking control outputs from here on", $realtime);

    // Wait for the partitions to finish their initialization
    waited = 0;
    while (!(req0_ready === 1'b1 && req1_ready === 1'b1 && dep_ready === 1'b1) && waited < READY_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= READY_TIMEOUT) begin
      fail($sformatf("readies not all 1 after %0d cycles (req0 %b, req1 %b, dep %b)", READY_TIMEOUT, req0_ready,
                     req1_ready, dep_ready));
    end else begin
      $display("four-state: readies up %0d cycles after reset", waited);
    end

    // Read the ID register and an unmapped address
    apb_access(1'b0, 12'h000, 32'h0, read_data, error);
    $display("four-state: ID read 0x%08h, pslverr %b", read_data, error);
    if (read_data !== 32'h4C4B0001 || error !== 1'b0) begin
      fail("ID read returned the wrong value");
    end
    apb_access(1'b0, 12'hFFC, 32'h0, read_data, error);
    $display("four-state: unmapped read, pslverr %b", error);
    if (error !== 1'b1) begin
      fail("unmapped read gave no pslverr");
    end

    // Send traffic and wait for every decision
    offer_traffic();
    waited = 0;
    while (decisions < 2 * REQUESTS && waited < DECISION_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    $display("four-state: %0d of %0d decisions delivered", decisions, 2 * REQUESTS);
    if (decisions != 2 * REQUESTS) begin
      fail("decisions missing");
    end

    // Run on idle for a while
    repeat (64) @(posedge clk);

    // Report each output
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] != 0) begin
        fail($sformatf("%s unknown in %0d samples, first at %0t", names[index], unknown_count[index],
                       first_unknown[index]));
      end
    end
    $display("four-state: %0d samples of %0d control outputs", samples, CONTROLS);
    if (failures != 0) begin
      $fatal(1, "four-state: %0d failure(s)", failures);
    end
    $display("four-state: PASS");
    $finish;
  end

endmodule
