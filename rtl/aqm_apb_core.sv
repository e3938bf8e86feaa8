// APB bridge, core side

module aqm_apb_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // the engine has finished initializing since the last core reset
  input  logic        running,

  // handshake with the pclk side
  input  logic        bridge_req,
  input  logic        bridge_write,
  input  logic [9:0]  bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,
  output logic        bridge_error,

  // access to the register block
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    BUSY,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   req_sync;
  logic   aborted;
  logic   accept;
  logic   respond;
  logic   command_gated_clk;
  logic   response_gated_clk;

  // Synchronize the request
  aqm_sync u_req_sync (
    .clk (clk),
    .d   (bridge_req),
    .q   (req_sync)
  );

  assign accept = (state == IDLE) & req_sync;
  assign respond = (state == BUSY) & access_done & !aborted & req_sync;

  // Sequence the handshake. After a core reset no request is taken until the
  // engine has finished initializing and the request has been seen low once.
  // The pclk side decides from a core-ready level that is two pclk edges old,
  // so after a short core reset it can raise a request that this side sees
  // only once released, and it then refuses that access with pslverr: such a
  // request must find this side waiting, as must one raised before the reset.
  // A request that falls before its access completes (an APB reset, or the
  // pclk side refusing) is finished here and its response dropped without an
  // acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      aborted <= 1'b0;
      access_valid <= 1'b0;
      bridge_ack <= 1'b0;
    end else begin
      access_valid <= accept;
      case (state)
        WAIT_LOW: begin
          if (running && !req_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          aborted <= 1'b0;
          if (req_sync) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (!req_sync) begin
            aborted <= 1'b1;
          end
          if (access_done) begin
            if (respond) begin
              state <= ACKNOWLEDGE;
              bridge_ack <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            bridge_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the command
  aqm_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_gated_clk)
  );

  always_ff @(posedge command_gated_clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= bridge_write;
      access_addr <= bridge_addr;
      access_wdata <= bridge_wdata;
    end
  end

  // Hold the response while acknowledged
  // These registers take no reset. The pclk side can still see the acknowledge for two pclk
  // edges after a core reset clears it, and then takes the response, which must be the access's.
  aqm_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_gated_clk)
  );

  always_ff @(posedge response_gated_clk) begin
    bridge_rdata <= access_rdata;
    bridge_error <= access_error;
  end

endmodule
