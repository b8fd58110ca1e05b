module decode_row (
  input  logic            clk,
  input  logic            enable,
  input  logic [1:0]      mode,
  input  logic [263:0]    window,
  input  logic [2:0][3:0] field_offset,
  output logic [255:0]    row
);

  localparam logic [1:0] MODE_ZERO = 2'd0;
  localparam logic [1:0] MODE_RAW = 2'd1;
  localparam logic [1:0] MODE_PACKED = 2'd2;

  // channel fields start at multiples of 14 bits (seven 2-bit steps)
  function automatic logic [55:0] field_at(input logic [223:0] bits, input logic [3:0] units);
    logic [223:0] shifted;
    shifted = bits;
    if (units[3])
      shifted = {112'b0, shifted[223:112]};
    if (units[2])
      shifted = {56'b0, shifted[223:56]};
    if (units[1])
      shifted = {28'b0, shifted[223:28]};
    if (units[0])
      shifted = {14'b0, shifted[223:14]};
    field_at = shifted[55:0];
  endfunction

  // difference of pixel i, sign-extended from the channel width
  function automatic logic [7:0] difference(input logic [55:0] field, input logic [1:0] code, input int i);
    logic [1:0] two;
    logic [3:0] four;
    two = field[2 * (i - 1) +: 2];
    four = field[4 * (i - 1) +: 4];
    case (code)
      2'd0:    difference = 8'd0;
      2'd1:    difference = {{6{two[1]}}, two};
      2'd2:    difference = {{4{four[3]}}, four};
      default: difference = field[8 * (i - 1) +: 8];
    endcase
  endfunction

  logic [7:0]   header;
  logic [223:0] payload;
  logic [55:0]  field [4];
  logic [255:0] term_next;
  logic [255:0] term;
  logic         add_base;

  assign header = window[7:0];
  assign payload = window[263:40];

  assign field[0] = payload[55:0];
  assign field[1] = field_at(payload, field_offset[0]);
  assign field[2] = field_at(payload, field_offset[1]);
  assign field[3] = field_at(payload, field_offset[2]);

  // pixel 0 and the differences, laid out as the row
  always_comb begin
    term_next = '0;
    case (mode)
      MODE_RAW: begin
        term_next = window[255:0];
      end
      MODE_PACKED: begin
        term_next[31:0] = window[39:8];
        for (int p = 1; p < 8; p++) begin
          for (int c = 0; c < 4; c++) begin
            term_next[8 * (4 * p + c) +: 8] = difference(field[c], header[2 * c +: 2], p);
          end
        end
      end
      MODE_ZERO: begin
        term_next = '0;
      end
      default: begin
        term_next = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      term <= term_next;
      add_base <= mode == MODE_PACKED;
    end
  end

  // base plus difference, modulo 256
  assign row[31:0] = term[31:0];

  for (genvar p = 1; p < 8; p++) begin : g_pixel
    for (genvar c = 0; c < 4; c++) begin : g_channel
      assign row[8 * (4 * p + c) +: 8] = term[8 * (4 * p + c) +: 8] + (add_base ? term[8 * c +: 8] : 8'd0);
    end
  end

endmodule
