module tce_stage_bank (
  input  logic        clk,
  input  logic        hold,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (re & ~hold),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (we & ~hold),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
