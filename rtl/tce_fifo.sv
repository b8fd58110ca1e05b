module tce_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0]   entries [DEPTH];
  logic [ADDR_BITS:0] write_ptr;
  logic [ADDR_BITS:0] read_ptr;
  logic               write;
  logic               read;

  assign empty = write_ptr == read_ptr;
  assign full = write_ptr == {~read_ptr[ADDR_BITS], read_ptr[ADDR_BITS-1:0]};
  assign write = push && !full;
  assign read = pop && !empty;
  assign pop_data = entries[read_ptr[ADDR_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (read) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_ptr[ADDR_BITS-1:0]] <= push_data;
    end
  end

endmodule
