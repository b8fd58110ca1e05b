module tce_arbiter #(
  parameter int SOURCES = 2
) (
  input  logic               clk,
  input  logic               reset,
  input  logic [SOURCES-1:0] request,
  input  logic               enable,
  output logic [SOURCES-1:0] grant
);

  logic [SOURCES-1:0] last;

  // first request after the last grant
  always_comb begin
    grant = '0;
    for (int previous = 0; previous < SOURCES; previous++) begin
      if (last[previous]) begin
        for (int offset = SOURCES; offset >= 1; offset--) begin
          if (request[(previous + offset) % SOURCES]) begin
            grant = '0;
            grant[(previous + offset) % SOURCES] = 1'b1;
          end
        end
      end
    end
    if (!enable) begin
      grant = '0;
    end
  end

  // source 0 goes first after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      last <= '0;
      last[SOURCES-1] <= 1'b1;
    end else if (|grant) begin
      last <= grant;
    end
  end

endmodule
