module tce_skid #(
  parameter int WIDTH = 8,
  parameter bit CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             load;

  // in_ready is a register, so out_ready only reaches the output stage
  assign take = in_valid && in_ready;
  assign load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (load) begin
      out_valid <= spare_valid || take;
      spare_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      spare_valid <= spare_valid || take;
      in_ready <= !(spare_valid || take);
    end
  end

  // output payload
  always_ff @(posedge clk) begin
    if (CLEAR && reset) begin
      out_data <= '0;
    end else if (load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      spare_data <= in_data;
    end
  end

endmodule
