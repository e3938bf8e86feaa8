// Register file model, 128 words of 64 bits

module fakeregfile_128x64 (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  reg [63:0] rdata_q;

  assign rdata_out = rdata_q;

  // Read a word, registered
  // A read of the word that is written on the same edge returns the old contents.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_q <= mem[raddr_in];
    end
  end

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
