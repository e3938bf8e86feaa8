// APB bridge, pclk side

module aqm_apb_pclk (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // handshake with the core side
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [9:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error,
  input  logic        core_ready
);

  logic        ack_sync;
  logic        access;
  logic        start;
  logic        refuse;
  logic        finish;
  logic        complete;
  logic [31:0] rdata_next;
  logic        hold_gated_clk;
  logic        rdata_gated_clk;

  // Synchronize the acknowledge
  aqm_sync u_ack_sync (
    .clk (pclk),
    .d   (bridge_ack),
    .q   (ack_sync)
  );

  // Decide the access phase
  assign access = psel & penable & !pready;
  assign refuse = access & !core_ready;
  assign start = access & core_ready & !bridge_req & !ack_sync;
  assign finish = access & core_ready & bridge_req & ack_sync;
  assign complete = refuse | finish;
  assign rdata_next = (finish && !pwrite) ? bridge_rdata : 32'h0;

  // Raise the request and complete the access
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      bridge_req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      if (start) begin
        bridge_req <= 1'b1;
      end else if (complete) begin
        bridge_req <= 1'b0;
      end
      pready <= complete;
      pslverr <= refuse | (finish & bridge_error);
    end
  end

  // Hold the command while the request is high. These registers take no
  // reset, so that an APB reset can never change them under a request that
  // the core side may be sampling.
  aqm_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_gated_clk)
  );

  always_ff @(posedge hold_gated_clk) begin
    bridge_write <= pwrite;
    bridge_addr <= paddr[11:2];
    bridge_wdata <= pwdata;
  end

  // Return the read data
  aqm_clock_gate u_rdata_gate (
    .clk         (pclk),
    .enable      (complete | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_gated_clk)
  );

  always_ff @(posedge rdata_gated_clk) begin
    if (!rst_n) begin
      prdata <= '0;
    end else begin
      prdata <= rdata_next;
    end
  end

endmodule
