module encode_pack (
  input  logic [255:0] row,
  input  logic [7:0]   widths,
  input  logic         raw,
  output logic [263:0] packed_row,
  output logic [5:0]   length
);

  logic [7:0]   difference [4][8];
  logic [55:0]  field      [4];
  logic [2:0]   half_bits  [4];
  logic [3:0]   step       [4];
  logic [223:0] placed     [4];
  logic [223:0] payload;
  logic [4:0]   total_half;
  logic [6:0]   scaled;

  // differences from pixel 0
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      difference[channel][0] = 8'd0;
      for (int pixel = 1; pixel < 8; pixel++) begin
        difference[channel][pixel] = row[32*pixel + 8*channel +: 8] - row[8*channel +: 8];
      end
    end
  end

  // channel fields, first difference in the low bits
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      field[channel] = 56'd0;
      for (int pixel = 1; pixel < 8; pixel++) begin
        case (widths[2*channel +: 2])
          2'd1: field[channel][2*(pixel-1) +: 2] = difference[channel][pixel][1:0];
          2'd2: field[channel][4*(pixel-1) +: 4] = difference[channel][pixel][3:0];
          2'd3: field[channel][8*(pixel-1) +: 8] = difference[channel][pixel];
          default: field[channel] = 56'd0;
        endcase
      end
    end
  end

  // field offsets in steps of 14 bits
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      case (widths[2*channel +: 2])
        2'd0: half_bits[channel] = 3'd0;
        2'd1: half_bits[channel] = 3'd1;
        2'd2: half_bits[channel] = 3'd2;
        default: half_bits[channel] = 3'd4;
      endcase
    end
  end

  assign step[0] = 4'd0;
  assign step[1] = {1'b0, half_bits[0]};
  assign step[2] = step[1] + {1'b0, half_bits[1]};
  assign step[3] = step[2] + {1'b0, half_bits[2]};

  // one 14-bit-step shifter per channel
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      placed[channel] = {168'd0, field[channel]};
      if (step[channel][0]) begin
        placed[channel] = placed[channel] << 14;
      end
      if (step[channel][1]) begin
        placed[channel] = placed[channel] << 28;
      end
      if (step[channel][2]) begin
        placed[channel] = placed[channel] << 56;
      end
      if (step[channel][3]) begin
        placed[channel] = placed[channel] << 112;
      end
    end
  end

  assign payload = placed[0] | placed[1] | placed[2] | placed[3];

  assign total_half = {1'b0, step[3]} + {2'b00, half_bits[3]};
  assign scaled = 7'd7 * {2'b00, total_half} + 7'd3;

  always_comb begin
    if (raw) begin
      packed_row = {8'd0, row};
      length = 6'd32;
    end
    else begin
      packed_row = {payload, row[31:0], widths};
      length = 6'd5 + {1'b0, scaled[6:2]};
    end
  end

endmodule
