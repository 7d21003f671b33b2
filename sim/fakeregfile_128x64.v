// ============================================================================
// fakeregfile_128x64.v  Behavioural 128x64 register file macro
// ============================================================================

module fakeregfile_128x64 (
  rclk, wclk, ren_in, wen_in, raddr_in, waddr_in, wdata_in, wmask_in, rdata_out
);

  input         rclk;
  input         wclk;
  input         ren_in;
  input         wen_in;
  input  [6:0]  raddr_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  output [63:0] rdata_out;

  reg [63:0] memory [0:127];
  reg [63:0] read_data;

  // Registered read, old data on a write to the same word
  always @(posedge rclk)
    if (ren_in)
      read_data <= memory[raddr_in];

  // Masked write
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  assign rdata_out = read_data;

endmodule
