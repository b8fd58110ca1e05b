package tce_model_pkg;

  // Every function here is kept out of line, because Verilator would
  // otherwise unroll its bit loops at each call site.

  // byte i of a row or tile sits at bits [8i+7:8i]
  typedef logic [255:0]  row_t;
  typedef logic [2047:0] tile_t;
  typedef logic [263:0]  coded_row_t;

  localparam logic [3:0] CODE_CLEARED = 4'd0;
  localparam logic [3:0] CODE_RAW     = 4'd8;

  // row format

  function automatic int width_bits(logic [1:0] code);
    /*verilator no_inline_task*/
    case (code)
      2'd0: return 0;
      2'd1: return 2;
      2'd2: return 4;
      default: return 8;
    endcase
  endfunction

  function automatic logic [1:0] channel_width(row_t row, int channel);
    /*verilator no_inline_task*/
    logic [1:0] code;
    code = 2'd0;
    for (int i = 1; i < 8; i++) begin
      logic signed [7:0] difference;
      difference = row[32*i + 8*channel +: 8] - row[8*channel +: 8];
      if (difference < -8 || difference > 7)
        code = 2'd3;
      else if ((difference < -2 || difference > 1) && code < 2'd2)
        code = 2'd2;
      else if (difference != 0 && code < 2'd1)
        code = 2'd1;
    end
    return code;
  endfunction

  function automatic logic [7:0] row_header(row_t row);
    /*verilator no_inline_task*/
    logic [7:0] header;
    for (int c = 0; c < 4; c++)
      header[2*c +: 2] = channel_width(row, c);
    return header;
  endfunction

  function automatic int row_length(logic [7:0] header);
    /*verilator no_inline_task*/
    int sum;
    sum = 0;
    for (int c = 0; c < 4; c++)
      sum += width_bits(header[2*c +: 2]);
    return 5 + (7 * sum + 7) / 8;
  endfunction

  function automatic coded_row_t encode_row(row_t row);
    /*verilator no_inline_task*/
    coded_row_t coded;
    logic [7:0] header;
    int position;
    coded = '0;
    header = row_header(row);
    coded[7:0] = header;
    coded[39:8] = row[31:0];
    position = 40;
    for (int c = 0; c < 4; c++) begin
      int width;
      width = width_bits(header[2*c +: 2]);
      for (int i = 1; i < 8; i++) begin
        logic [7:0] difference;
        difference = row[32*i + 8*c +: 8] - row[8*c +: 8];
        for (int b = 0; b < width; b++)
          coded[position + b] = difference[b];
        position += width;
      end
    end
    return coded;
  endfunction

  function automatic row_t decode_row(coded_row_t coded);
    /*verilator no_inline_task*/
    row_t row;
    logic [7:0] header;
    int position;
    header = coded[7:0];
    row = '0;
    row[31:0] = coded[39:8];
    position = 40;
    for (int c = 0; c < 4; c++) begin
      int width;
      width = width_bits(header[2*c +: 2]);
      for (int i = 1; i < 8; i++) begin
        logic [7:0] difference;
        difference = '0;
        for (int b = 0; b < width; b++)
          difference[b] = coded[position + b];
        if (width > 0 && width < 8 && difference[width-1])
          for (int b = width; b < 8; b++)
            difference[b] = 1'b1;
        row[32*i + 8*c +: 8] = row[8*c +: 8] + difference;
        position += width;
      end
    end
    return row;
  endfunction

  // tile encode and decode

  function automatic row_t tile_row(tile_t tile, int index);
    /*verilator no_inline_task*/
    return tile[256*index +: 256];
  endfunction

  // Sectors past the returned code are left zero. A destination that is not
  // compressed always takes the pixels as they are (code 8).
  function automatic logic [3:0] encode_tile(input tile_t pixels, input bit compressed,
                                             output tile_t sectors);
    /*verilator no_inline_task*/
    int offset;
    sectors = '0;
    if (!compressed) begin
      sectors = pixels;
      return CODE_RAW;
    end
    if (pixels == '0)
      return CODE_CLEARED;
    offset = 0;
    for (int r = 0; r < 8; r++) begin
      coded_row_t coded;
      int length;
      coded = encode_row(tile_row(pixels, r));
      length = row_length(coded[7:0]);
      for (int b = 0; b < length; b++)
        if (offset + b < 256)
          sectors[8*(offset + b) +: 8] = coded[8*b +: 8];
      offset += length;
    end
    if (offset > 224) begin
      sectors = pixels;
      return CODE_RAW;
    end
    return 4'((offset + 31) / 32);
  endfunction

  function automatic int encoded_bytes(tile_t pixels);
    /*verilator no_inline_task*/
    int offset;
    offset = 0;
    for (int r = 0; r < 8; r++)
      offset += row_length(row_header(tile_row(pixels, r)));
    return offset;
  endfunction

  // returns 0 for a reserved code or a row that runs past the tile's sectors
  function automatic bit decode_tile(input tile_t sectors, input logic [3:0] code,
                                     output tile_t pixels);
    /*verilator no_inline_task*/
    int limit;
    int offset;
    pixels = '0;
    if (code == CODE_CLEARED)
      return 1'b1;
    if (code == CODE_RAW) begin
      pixels = sectors;
      return 1'b1;
    end
    if (code > CODE_RAW)
      return 1'b0;
    limit = 32 * int'(code);
    offset = 0;
    for (int r = 0; r < 8; r++) begin
      coded_row_t coded;
      int length;
      if (offset >= limit)
        return 1'b0;
      length = row_length(sectors[8*offset +: 8]);
      if (offset + length > limit)
        return 1'b0;
      coded = '0;
      for (int b = 0; b < length; b++)
        coded[8*b +: 8] = sectors[8*(offset + b) +: 8];
      pixels[256*r +: 256] = decode_row(coded);
      offset += length;
    end
    return 1'b1;
  endfunction

  function automatic int code_sectors(logic [3:0] code);
    /*verilator no_inline_task*/
    return (code > CODE_RAW) ? 0 : int'(code);
  endfunction

  // box edges

  function automatic logic [7:0] edge_mask(int box_start, int box_size, int tile_index);
    /*verilator no_inline_task*/
    logic [7:0] mask;
    for (int i = 0; i < 8; i++) begin
      int pixel;
      pixel = 8 * tile_index + i;
      mask[i] = (pixel >= box_start) && (pixel < box_start + box_size);
    end
    return mask;
  endfunction

  function automatic tile_t merge_tile(tile_t old_pixels, tile_t new_pixels,
                                       logic [7:0] column_mask, logic [7:0] row_mask);
    /*verilator no_inline_task*/
    tile_t merged;
    merged = old_pixels;
    for (int r = 0; r < 8; r++)
      for (int p = 0; p < 8; p++)
        if (row_mask[r] && column_mask[p])
          merged[256*r + 32*p +: 32] = new_pixels[256*r + 32*p +: 32];
    return merged;
  endfunction

  // One destination tile of a copy. Returns 0 when the tile is dropped, and
  // the caller then keeps the old sectors and code.
  function automatic bit copy_tile(input tile_t source_sectors, input logic [3:0] source_code,
                                   input bit source_read_error,
                                   input tile_t old_sectors, input logic [3:0] old_code,
                                   input bit old_read_error,
                                   input logic [7:0] column_mask, input logic [7:0] row_mask,
                                   input bit destination_compressed,
                                   output tile_t new_sectors, output logic [3:0] new_code);
    /*verilator no_inline_task*/
    tile_t source_pixels;
    tile_t old_pixels;
    tile_t merged;
    bit edge_tile;
    new_sectors = old_sectors;
    new_code = old_code;
    edge_tile = (column_mask != 8'hFF) || (row_mask != 8'hFF);
    if (source_read_error && source_code != CODE_CLEARED)
      return 1'b0;
    if (!decode_tile(source_sectors, source_code, source_pixels))
      return 1'b0;
    merged = source_pixels;
    if (edge_tile) begin
      if (old_read_error && old_code != CODE_CLEARED)
        return 1'b0;
      if (!decode_tile(old_sectors, old_code, old_pixels))
        return 1'b0;
      merged = merge_tile(old_pixels, source_pixels, column_mask, row_mask);
    end
    new_code = encode_tile(merged, destination_compressed, new_sectors);
    return 1'b1;
  endfunction

  // addresses and metadata codes

  function automatic logic [39:0] tile_address(logic [39:0] base, int pitch, int tile_x, int tile_y);
    return base + 40'((longint'(tile_y) * pitch + tile_x) * 256);
  endfunction

  function automatic longint tile_index(int pitch, int tile_x, int tile_y);
    return longint'(tile_y) * pitch + tile_x;
  endfunction

  function automatic logic [39:0] meta_byte_address(logic [39:0] meta_base, longint index);
    return meta_base + 40'(index / 2);
  endfunction

  function automatic logic [3:0] meta_code(logic [7:0] meta_byte, longint index);
    return index[0] ? meta_byte[7:4] : meta_byte[3:0];
  endfunction

  function automatic logic [7:0] meta_with_code(logic [7:0] meta_byte, longint index, logic [3:0] code);
    logic [7:0] updated;
    updated = meta_byte;
    if (index[0])
      updated[7:4] = code;
    else
      updated[3:0] = code;
    return updated;
  endfunction

  function automatic logic [36:0] meta_line_address(logic [39:0] meta_base, longint index);
    return 37'(meta_base >> 3) + 37'(index / 16);
  endfunction

  function automatic logic [34:0] meta_sector_address(logic [39:0] meta_base, longint index);
    return 35'(meta_base >> 5) + 35'(index / 64);
  endfunction

endpackage
