// Scan shift through every chain

`timescale 1ns/1ps

`ifndef SCAN_CHAINS
`define SCAN_CHAINS 8
`endif

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int PATTERN_BITS = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Hold both resets off and the design in shift mode. Functional inputs
  // float, because the scan flops take SI while scan_en is high.
`ifdef SCAN_TOP
  lombok_aqm dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .pclk      (pclk),
    .presetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `SCAN_DUT dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  int unsigned cycles;
  logic [CHAINS-1:0] on_pclk;
  logic [PATTERN_BITS-1:0] pattern;
  logic samples [CHAINS][$];
  int failures;

  // Pulse one clock, then wait a quarter period into the low phase, so that
  // a lockup latch at the end of a chain has opened before scan_out is read
  task automatic shift(input bit use_pclk, input logic [CHAINS-1:0] value);
    scan_in = value;
    #(HALF_PERIOD_NS / 2);
    if (use_pclk) begin
      pclk = 1'b1;
    end else begin
      clk = 1'b1;
    end
    #(HALF_PERIOD_NS);
    pclk = 1'b0;
    clk = 1'b0;
    #(HALF_PERIOD_NS / 2);
  endtask

  // Flush the domain's chains with zeros, then send the pattern and zeros
  // behind it, sampling every output after each edge
  task automatic run_domain(input bit use_pclk);
    logic [CHAINS-1:0] members;
    members = use_pclk ? on_pclk : ~on_pclk;
    if (members == '0) begin
      return;
    end
    $display("scan: shifting chains %b on %s, %0d cycles of zeros", members, use_pclk ? "pclk" : "clk", cycles);
    repeat (cycles) begin
      shift(use_pclk, '0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (members[chain]) begin
        samples[chain].delete();
      end
    end
    $display("scan: shifting the pattern on %s, then %0d cycles of zeros", use_pclk ? "pclk" : "clk", cycles);
    for (int index = 0; index < PATTERN_BITS + cycles; index++) begin
      logic bit_in;
      bit_in = index < PATTERN_BITS ? pattern[PATTERN_BITS - 1 - index] : 1'b0;
      shift(use_pclk, members & {CHAINS{bit_in}});
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (members[chain]) begin
          samples[chain].push_back(scan_out[chain]);
        end
      end
    end
  endtask

  // Find where the pattern comes out and check every bit of it
  task automatic judge(input int chain);
    logic flushed;
    int first_change;
    int length;
    int mismatches;
    flushed = samples[chain][0];
    if ($isunknown(flushed)) begin
      $display("scan: FAIL chain %0d gives %b after %0d cycles of zeros", chain, flushed, cycles);
      failures++;
      return;
    end
    first_change = -1;
    foreach (samples[chain][index]) begin
      if (samples[chain][index] !== flushed) begin
        first_change = index;
        break;
      end
    end
    if (first_change < 0) begin
      $display("scan: FAIL chain %0d never passes the pattern within %0d cycles", chain, cycles);
      failures++;
      return;
    end

    // Bit i of the pattern leaves after edge i + length - 1, inverted where the chain inverts
    length = first_change + 1;
    mismatches = 0;
    for (int index = 0; index + length - 1 < samples[chain].size(); index++) begin
      logic expected;
      expected = (index < PATTERN_BITS ? pattern[PATTERN_BITS - 1 - index] : 1'b0) ^ flushed;
      if (samples[chain][index + length - 1] !== expected) begin
        if (mismatches == 0) begin
          $display("scan: FAIL chain %0d bit %0d came out %b, not %b", chain, index, samples[chain][index + length - 1],
                   expected);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      failures++;
      return;
    end
    $display("scan: chain %0d on %s length %0d inverted %0d", chain, on_pclk[chain] ? "pclk" : "clk", length, flushed);
  endtask

  initial begin
    logic [31:0] state;

    // Take the run's sizes from the caller
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan: FAIL no +cycles= given");
    end
    if (!$value$plusargs("pclk_chains=%h", on_pclk)) begin
      on_pclk = '0;
    end

    // Start the pattern with a one, so that its first bit always differs from the flushed value
    state = 32'hACE1_2468;
    for (int index = 0; index < PATTERN_BITS; index++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      pattern[index] = state[0];
    end
    pattern[PATTERN_BITS - 1] = 1'b1;

    $display("scan: %0d chains, %0d-bit pattern, chains on pclk %b", CHAINS, PATTERN_BITS, on_pclk);
    run_domain(1'b0);
    run_domain(1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    if (failures != 0) begin
      $fatal(1, "scan: %0d chain(s) failed", failures);
    end
    $display("scan: PASS");
    $finish;
  end

endmodule
