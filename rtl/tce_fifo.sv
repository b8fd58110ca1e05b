module tce_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 2,
  parameter int DEPTH = 1 << ADDR_BITS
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

  localparam logic [ADDR_BITS-1:0] LAST = ADDR_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [ADDR_BITS-1:0] write_addr;
  logic [ADDR_BITS-1:0] read_addr;
  logic                 write_wrap;
  logic                 read_wrap;
  logic                 write;
  logic                 read;

  // the wrap bits tell a full queue from an empty one at any depth
  assign empty = write_addr == read_addr && write_wrap == read_wrap;
  assign full = write_addr == read_addr && write_wrap != read_wrap;
  assign write = push && !full;
  assign read = pop && !empty;
  assign pop_data = entries[read_addr];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_addr <= '0;
      write_wrap <= 1'b0;
      read_addr <= '0;
      read_wrap <= 1'b0;
    end else begin
      if (write) begin
        write_addr <= write_addr == LAST ? '0 : write_addr + 1'b1;
        write_wrap <= write_wrap ^ (write_addr == LAST);
      end
      if (read) begin
        read_addr <= read_addr == LAST ? '0 : read_addr + 1'b1;
        read_wrap <= read_wrap ^ (read_addr == LAST);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_addr] <= push_data;
    end
  end

endmodule
