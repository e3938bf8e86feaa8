// Stand-in top with an unreset pready

module lombok_aqm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [32:0] req0_data,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [32:0] req1_data,
  output logic        dec0_valid,
  output logic [18:0] dec0_data,
  output logic        dec1_valid,
  output logic [18:0] dec1_data,
  input  logic        dep_valid,
  output logic        dep_ready,
  input  logic [24:0] dep_data,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic ready;

  // Take every request at once and answer it on the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      dec0_valid <= 1'b0;
      dec1_valid <= 1'b0;
    end else begin
      ready <= 1'b1;
      dec0_valid <= req0_valid & ready;
      dec1_valid <= req1_valid & ready;
    end
  end

  assign req0_ready = ready;
  assign req1_ready = ready;
  assign dep_ready = ready;
  assign dec0_data = {req0_data[32:25], 11'd0};
  assign dec1_data = {req1_data[32:25], 11'd0};

  // Complete every APB access in its access phase. The pready register has
  // no reset, so it keeps its unknown start value.
  always_ff @(posedge pclk) begin
    apb_pready <= apb_pready ^ (apb_psel & apb_penable);
  end

  assign apb_prdata = 32'h4C4B0001;
  assign apb_pslverr = 1'b0;
  assign scan_out = '0;

endmodule
