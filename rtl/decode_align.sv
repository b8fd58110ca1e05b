module decode_align (
  input  logic [1:0][255:0] words,
  input  logic [4:0]        offset,
  output logic [263:0]      window,
  output logic [2:0][3:0]   field_offset
);

  logic [511:0] shift_16;
  logic [511:0] shift_8;
  logic [511:0] shift_4;
  logic [511:0] shift_2;
  logic [511:0] shift_1;
  logic [7:0]   header;
  logic [3:0]   start_1;
  logic [3:0]   start_2;
  logic [3:0]   start_3;

  // half of a channel width
  function automatic logic [3:0] half_width(input logic [1:0] code);
    case (code)
      2'd0:    half_width = 4'd0;
      2'd1:    half_width = 4'd1;
      2'd2:    half_width = 4'd2;
      default: half_width = 4'd4;
    endcase
  endfunction

  // byte shift by the offset inside the first word
  assign shift_16 = offset[4] ? {128'b0, words[1], words[0][255:128]} : words;
  assign shift_8 = offset[3] ? {64'b0, shift_16[511:64]} : shift_16;
  assign shift_4 = offset[2] ? {32'b0, shift_8[511:32]} : shift_8;
  assign shift_2 = offset[1] ? {16'b0, shift_4[511:16]} : shift_4;
  assign shift_1 = offset[0] ? {8'b0, shift_2[511:8]} : shift_2;

  assign window = shift_1[263:0];

  // channel field starts in 14-bit units, taken from the aligned header
  assign header = shift_1[7:0];
  assign start_1 = half_width(header[1:0]);
  assign start_2 = start_1 + half_width(header[3:2]);
  assign start_3 = start_2 + half_width(header[5:4]);
  assign field_offset = {start_3, start_2, start_1};

endmodule
