module row_widths (
  input  logic [255:0] row,
  output logic [7:0]   widths,
  output logic         zero
);

  logic [7:0] difference [4][8];
  logic [3:0] nonzero;
  logic [3:0] over_two;
  logic [3:0] over_four;

  // differences from pixel 0, per channel
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      difference[channel][0] = 8'd0;
      for (int pixel = 1; pixel < 8; pixel++) begin
        difference[channel][pixel] = row[32*pixel + 8*channel +: 8] - row[8*channel +: 8];
      end
    end
  end

  // range checks
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      nonzero[channel] = 1'b0;
      over_two[channel] = 1'b0;
      over_four[channel] = 1'b0;
      for (int pixel = 1; pixel < 8; pixel++) begin
        nonzero[channel] = nonzero[channel] | (row[32*pixel + 8*channel +: 8] != row[8*channel +: 8]);
        over_two[channel] = over_two[channel] | (difference[channel][pixel][7:1] != {7{difference[channel][pixel][7]}});
        over_four[channel] = over_four[channel] | (difference[channel][pixel][7:3] != {5{difference[channel][pixel][7]}});
      end
    end
  end

  // width codes 0..3 for 0, 2, 4 and 8 bits
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      widths[2*channel+1] = over_two[channel];
      widths[2*channel] = over_four[channel] | (nonzero[channel] & ~over_two[channel]);
    end
  end

  assign zero = (row == 256'd0);

endmodule
