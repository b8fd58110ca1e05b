module decode_align (
  input  logic [3:0][255:0] words,
  input  logic [6:0]        pointer,
  output logic [263:0]      window
);

  logic [1:0]   first;
  logic [1:0]   second;
  logic [511:0] pair;
  logic [511:0] shift_16;
  logic [511:0] shift_8;
  logic [511:0] shift_4;
  logic [511:0] shift_2;
  logic [511:0] shift_1;

  // word pair under the pointer
  assign first = pointer[6:5];
  assign second = pointer[6:5] + 2'd1;
  assign pair = {words[second], words[first]};

  // byte shift by the offset inside the first word
  assign shift_16 = pointer[4] ? {128'b0, pair[511:128]} : pair;
  assign shift_8 = pointer[3] ? {64'b0, shift_16[511:64]} : shift_16;
  assign shift_4 = pointer[2] ? {32'b0, shift_8[511:32]} : shift_8;
  assign shift_2 = pointer[1] ? {16'b0, shift_4[511:16]} : shift_4;
  assign shift_1 = pointer[0] ? {8'b0, shift_2[511:8]} : shift_2;

  assign window = shift_1[263:0];

endmodule
