// Simulation model of the fakeregfile_64x64 macro, on its Liberty pins
module fakeregfile_64x64 (
  rclk,
  wclk,
  rdata_out,
  wen_in,
  ren_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input         rclk;
  input         wclk;
  output [63:0] rdata_out;
  input         wen_in;
  input         ren_in;
  input  [5:0]  raddr_in;
  input  [5:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  reg [63:0] mem [0:63];
  reg [63:0] rdata_q;

  // Masked write
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Registered read, old data on a same-edge write
  always @(posedge rclk) begin
    if (ren_in)
      rdata_q <= mem[raddr_in];
  end

  assign rdata_out = rdata_q;

endmodule
