module fakeram7_256x34 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [7:0]       addr_in,
  input  [33:0]      wd_in,
  output reg [33:0]  rd_out
);

  reg [33:0] mem [0:255];

  // read returns the old word on a write; output is unknown after a cycle without enable
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= {34{1'bx}};
    end
  end

endmodule
