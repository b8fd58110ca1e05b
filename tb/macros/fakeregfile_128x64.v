module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input  [6:0]      raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input  [6:0]      waddr_in,
  input  [63:0]     wdata_in,
  input  [63:0]     wmask_in
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  // output is unknown after a cycle without read enable
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
