package tce_bench_pkg;
  import tce_model_pkg::*;

  localparam logic [3:0] TILE_ERROR  = 4'b0001;
  localparam logic [3:0] META_ERROR  = 4'b0010;
  localparam logic [3:0] WRITE_ERROR = 4'b0100;

  localparam real RESET_NS = 16.0;

  typedef enum int {KIND_ZERO, KIND_NOISE, KIND_HALF, KIND_SMOOTH, KIND_EXTREME, KIND_MIXED} kind_t;

  typedef struct {
    logic [39:0] base;
    logic [39:0] meta;
    int          pitch;
    int          rows;
    bit          compressed;
  } surface_t;

  typedef struct {
    surface_t    source;
    surface_t    destination;
    int          source_x;
    int          source_y;
    int          destination_x;
    int          destination_y;
    int          width;
    int          height;
    logic [7:0]  tag;
    logic [3:0]  status;
  } descriptor_t;

  // test pixels

  function automatic int random_range(int low, int high);
    /*verilator no_inline_task*/
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic row_t make_row(kind_t kind, int row_number);
    /*verilator no_inline_task*/
    row_t row;
    int widths[4];
    row = '0;
    if (kind == KIND_MIXED)
      kind = kind_t'($urandom % 5);
    case (kind)
      KIND_ZERO: row = '0;
      KIND_NOISE:
        for (int b = 0; b < 8; b++)
          row[32*b +: 32] = $urandom;
      KIND_HALF, KIND_SMOOTH: begin
        // 2:1 rows are at most 16 bytes, smooth rows at most 12
        case ($urandom % 4)
          0: widths = '{4, 4, 2, 2};
          1: widths = '{4, 4, 2, 0};
          2: widths = '{4, 2, 2, 2};
          default: widths = '{2, 4, 4, 2};
        endcase
        if (kind == KIND_SMOOTH)
          for (int c = 0; c < 4; c++)
            widths[c] = ($urandom % 2 == 0) ? 0 : 2;
        for (int c = 0; c < 4; c++) begin
          logic [7:0] base;
          base = 8'($urandom);
          row[8*c +: 8] = base;
          for (int i = 1; i < 8; i++) begin
            int difference;
            difference = (widths[c] == 0) ? 0 : random_range(-(1 << (widths[c] - 1)), (1 << (widths[c] - 1)) - 1);
            row[32*i + 8*c +: 8] = base + 8'(difference);
          end
        end
      end
      KIND_EXTREME:
        // minimum or maximum at every pixel position, with wrap-around differences
        for (int c = 0; c < 4; c++) begin
          int position;
          logic [7:0] level;
          logic [7:0] extreme;
          position = (row_number + 3 * c + int'($urandom % 8)) % 8;
          case ($urandom % 7)
            0: begin level = 8'd1;   extreme = 8'd9;   end
            1: begin level = 8'd255; extreme = 8'd0;   end
            2: begin level = 8'd0;   extreme = 8'd255; end
            3: begin level = 8'd128; extreme = 8'd127; end
            4: begin level = 8'd127; extreme = 8'd128; end
            5: begin level = 8'd9;   extreme = 8'd1;   end
            default: begin level = 8'($urandom); extreme = level + 8'd8; end
          endcase
          for (int i = 0; i < 8; i++)
            row[32*i + 8*c +: 8] = (i == position) ? extreme : level;
        end
      default: row = '0;
    endcase
    return row;
  endfunction

  function automatic tile_t make_pixels(kind_t kind);
    /*verilator no_inline_task*/
    tile_t pixels;
    for (int r = 0; r < 8; r++)
      pixels[256*r +: 256] = make_row(kind, r);
    return pixels;
  endfunction

  // 2:1 tile of exactly four sectors
  function automatic tile_t make_half_tile();
    /*verilator no_inline_task*/
    tile_t pixels;
    do
      pixels = make_pixels(KIND_HALF);
    while (encoded_bytes(pixels) <= 96 || encoded_bytes(pixels) > 128);
    return pixels;
  endfunction

  // Row r of tile t carries width codes t + 32r, so 32 tiles hold all 256
  // headers and none needs more than 7 sectors.
  function automatic tile_t make_width_tile(int tile_number);
    /*verilator no_inline_task*/
    tile_t pixels;
    for (int r = 0; r < 8; r++) begin
      logic [7:0] header;
      header = 8'((tile_number + 32 * r) % 256);
      for (int c = 0; c < 4; c++) begin
        logic [7:0] base;
        base = 8'($urandom);
        pixels[256*r + 8*c +: 8] = base;
        for (int i = 1; i < 8; i++) begin
          int difference;
          case (header[2*c +: 2])
            2'd0: difference = 0;
            2'd1: difference = (i == 1) ? -2 : random_range(-2, 1);
            2'd2: difference = (i == 1) ? 7 : random_range(-8, 7);
            default: difference = (i == 1) ? 100 : random_range(0, 255);
          endcase
          pixels[256*r + 32*i + 8*c +: 8] = base + 8'(difference);
        end
      end
    end
    return pixels;
  endfunction

  function automatic kind_t random_kind();
    /*verilator no_inline_task*/
    int pick;
    pick = int'($urandom % 16);
    if (pick < 2) return KIND_ZERO;
    if (pick < 4) return KIND_NOISE;
    if (pick < 8) return KIND_HALF;
    if (pick < 10) return KIND_SMOOTH;
    if (pick < 13) return KIND_EXTREME;
    return KIND_MIXED;
  endfunction

  function automatic surface_t make_surface(logic [39:0] base, int pitch, int rows, bit compressed);
    /*verilator no_inline_task*/
    surface_t surface;
    surface.base = base;
    surface.meta = base + 40'(longint'(pitch) * rows * 256) + 40'h10000;
    surface.pitch = pitch;
    surface.rows = rows;
    surface.compressed = compressed;
    return surface;
  endfunction

  function automatic descriptor_t make_descriptor(surface_t source, surface_t destination, int source_x, int source_y,
                                                  int destination_x, int destination_y, int width, int height);
    /*verilator no_inline_task*/
    descriptor_t descriptor;
    descriptor.source = source;
    descriptor.destination = destination;
    descriptor.source_x = source_x;
    descriptor.source_y = source_y;
    descriptor.destination_x = destination_x;
    descriptor.destination_y = destination_y;
    descriptor.width = width;
    descriptor.height = height;
    descriptor.tag = 8'($urandom);
    descriptor.status = '0;
    return descriptor;
  endfunction

  // whether a metadata sector holds a code of the box, on either surface
  function automatic bit footprint_sector(descriptor_t descriptor, logic [34:0] sector);
    /*verilator no_inline_task*/
    int first_x;
    int first_y;
    first_x = descriptor.destination_x / 8;
    first_y = descriptor.destination_y / 8;
    for (int ty = first_y; ty <= (descriptor.destination_y + descriptor.height - 1) / 8; ty++)
      for (int tx = first_x; tx <= (descriptor.destination_x + descriptor.width - 1) / 8; tx++) begin
        int source_x;
        int source_y;
        source_x = descriptor.source_x / 8 + tx - first_x;
        source_y = descriptor.source_y / 8 + ty - first_y;
        if (descriptor.source.compressed
            && meta_sector_address(descriptor.source.meta, tile_index(descriptor.source.pitch, source_x, source_y)) == sector)
          return 1'b1;
        if (descriptor.destination.compressed
            && meta_sector_address(descriptor.destination.meta, tile_index(descriptor.destination.pitch, tx, ty)) == sector)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  // scoreboard

  function automatic bit tile_matches(logic [3:0] code, tile_t sectors, logic [3:0] expected_code,
                                      tile_t expected_sectors);
    /*verilator no_inline_task*/
    int count;
    if (code != expected_code)
      return 1'b0;
    count = code_sectors(code);
    for (int k = 0; k < count; k++)
      if (sectors[256*k +: 256] != expected_sectors[256*k +: 256])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string pixel_difference(tile_t sectors, logic [3:0] code, tile_t expected_sectors,
                                             logic [3:0] expected_code);
    /*verilator no_inline_task*/
    tile_t pixels;
    tile_t expected_pixels;
    bit good;
    good = decode_tile(sectors, code, pixels);
    void'(decode_tile(expected_sectors, expected_code, expected_pixels));
    if (!good)
      return "tile does not decode";
    for (int p = 0; p < 64; p++)
      if (pixels[32*p +: 32] != expected_pixels[32*p +: 32])
        return $sformatf("first pixel difference at row %0d column %0d: %h, expected %h",
                         p / 8, p % 8, pixels[32*p +: 32], expected_pixels[32*p +: 32]);
    return "pixels equal, encoding differs";
  endfunction

  class tce_memory_image;
    logic [255:0] beats [logic [34:0]];
    logic [1:0]   read_error [logic [34:0]];
    logic [1:0]   write_error [logic [34:0]];
  endclass

  // Class methods stay out of line in Verilator, unlike module functions.
  class tce_scoreboard;
    tce_memory_image actual;
    tce_memory_image expected;
    int              errors = 0;

    function new(tce_memory_image memory_image);
      actual = memory_image;
      expected = new;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 30)
        $display("BENCH FAIL at %0t ns: %s", $time, message);
    endfunction

    // memory images

    tile_t        alternative_sectors [logic [31:0]];
    logic [3:0]   alternative_code [logic [31:0]];
    bit           unchecked [logic [31:0]];

    // The test is a statement of its own because in a wide ternary Verilator reads the element
    // first, which adds a missing beat with a random value under random initial values.
    function logic [255:0] image_read(bit real_image, logic [34:0] beat);
      if (real_image) begin
        if (actual.beats.exists(beat))
          return actual.beats[beat];
      end
      else if (expected.beats.exists(beat))
        return expected.beats[beat];
      return '0;
    endfunction

    function void image_write(bit real_image, logic [34:0] beat, logic [255:0] value);
      if (real_image)
        actual.beats[beat] = value;
      else
        expected.beats[beat] = value;
    endfunction

    function tile_t tile_read(bit real_image, logic [39:0] address);
      tile_t sectors;
      for (int k = 0; k < 8; k++)
        sectors[256*k +: 256] = image_read(real_image, address[39:5] + 35'(k));
      return sectors;
    endfunction

    function logic [3:0] code_read(bit real_image, surface_t surface, int tile_x, int tile_y);
      longint index;
      logic [39:0] address;
      logic [255:0] line;
      if (!surface.compressed)
        return CODE_RAW;
      index = tile_index(surface.pitch, tile_x, tile_y);
      address = meta_byte_address(surface.meta, index);
      line = image_read(real_image, address[39:5]);
      return meta_code(line[8*address[4:0] +: 8], index);
    endfunction

    function void code_write(bit real_image, surface_t surface, int tile_x, int tile_y, logic [3:0] code);
      longint index;
      logic [39:0] address;
      logic [255:0] line;
      index = tile_index(surface.pitch, tile_x, tile_y);
      address = meta_byte_address(surface.meta, index);
      line = image_read(real_image, address[39:5]);
      line[8*address[4:0] +: 8] = meta_with_code(line[8*address[4:0] +: 8], index, code);
      image_write(real_image, address[39:5], line);
    endfunction

    // surfaces in memory

    // Sectors past the code get junk, so a read beyond them would show.
    function void store_tile(surface_t surface, int tile_x, int tile_y, tile_t pixels);
      tile_t sectors;
      logic [3:0] code;
      logic [39:0] address;
      code = encode_tile(pixels, surface.compressed, sectors);
      for (int k = code_sectors(code); k < 8; k++)
        for (int w = 0; w < 8; w++)
          sectors[256*k + 32*w +: 32] = $urandom;
      address = tile_address(surface.base, surface.pitch, tile_x, tile_y);
      for (int k = 0; k < 8; k++) begin
        image_write(1'b1, address[39:5] + 35'(k), sectors[256*k +: 256]);
        image_write(1'b0, address[39:5] + 35'(k), sectors[256*k +: 256]);
      end
      if (surface.compressed) begin
        code_write(1'b1, surface, tile_x, tile_y, code);
        code_write(1'b0, surface, tile_x, tile_y, code);
      end
    endfunction

    function void set_code(surface_t surface, int tile_x, int tile_y, logic [3:0] code);
      code_write(1'b1, surface, tile_x, tile_y, code);
      code_write(1'b0, surface, tile_x, tile_y, code);
    endfunction

    // metadata beats of the whole surface start zero, so unused codes are defined
    function void fill_surface(surface_t surface, kind_t kind, bit random_kinds = 1'b0);
      longint tiles;
      tiles = longint'(surface.pitch) * surface.rows;
      if (surface.compressed)
        for (longint beat = 0; beat < (tiles + 63) / 64; beat++) begin
          image_write(1'b1, surface.meta[39:5] + 35'(beat), '0);
          image_write(1'b0, surface.meta[39:5] + 35'(beat), '0);
        end
      for (int ty = 0; ty < surface.rows; ty++)
        for (int tx = 0; tx < surface.pitch; tx++)
          store_tile(surface, tx, ty, (kind == KIND_HALF && !random_kinds) ? make_half_tile()
                                       : make_pixels(random_kinds ? random_kind() : kind));
    endfunction

    // reference copy on the expected image

    function bit read_error_on(logic [39:0] address, logic [3:0] code);
      for (int k = 0; k < code_sectors(code); k++)
        if (actual.read_error.exists(address[39:5] + 35'(k)))
          return 1'b1;
      return 1'b0;
    endfunction

    // Applies a descriptor to the expected image and returns TILE_ERROR when a
    // tile is dropped. The walk stops once the engine sees that error, so every
    // tile after it in processing order may keep its old value. With uncertain
    // set, every tile may, as after an error stop or an abort.
    function logic [3:0] apply_descriptor(descriptor_t descriptor, bit uncertain = 1'b0);
      logic [3:0] status;
      int first_x;
      int first_y;
      int last_x;
      int last_y;
      int columns;
      int tiles;
      bit one_surface;
      bit shared;
      bit reverse;
      int source_first_x;
      int source_first_y;
      logic [39:0] source_first;
      logic [39:0] source_last;
      logic [39:0] destination_first;
      logic [39:0] destination_last;
      tile_t source_sectors [int];
      logic [3:0] source_codes [int];
      status = '0;
      first_x = descriptor.destination_x / 8;
      first_y = descriptor.destination_y / 8;
      last_x = (descriptor.destination_x + descriptor.width - 1) / 8;
      last_y = (descriptor.destination_y + descriptor.height - 1) / 8;
      columns = last_x - first_x + 1;
      tiles = columns * (last_y - first_y + 1);

      // reverse raster order when the boxes can share a tile and the destination starts higher
      source_first_x = descriptor.source_x / 8;
      source_first_y = descriptor.source_y / 8;
      source_first = tile_address(descriptor.source.base, descriptor.source.pitch, source_first_x, source_first_y);
      source_last = tile_address(descriptor.source.base, descriptor.source.pitch, source_first_x + last_x - first_x,
                                 source_first_y + last_y - first_y);
      destination_first = tile_address(descriptor.destination.base, descriptor.destination.pitch, first_x, first_y);
      destination_last = tile_address(descriptor.destination.base, descriptor.destination.pitch, last_x, last_y);

      // One surface is judged on the register fields, so an uncompressed pair with
      // different metadata bases counts as two surfaces and falls back to the ranges.
      one_surface = descriptor.source.base[39:8] == descriptor.destination.base[39:8]
                    && descriptor.source.meta[39:8] == descriptor.destination.meta[39:8]
                    && descriptor.source.pitch == descriptor.destination.pitch
                    && descriptor.source.compressed == descriptor.destination.compressed;
      if (one_surface)
        shared = source_first_x <= last_x && first_x <= source_first_x + last_x - first_x
                 && source_first_y <= last_y && first_y <= source_first_y + last_y - first_y;
      else
        shared = destination_first <= source_last && source_first <= destination_last;
      reverse = shared && destination_first > source_first;

      // Every source tile is taken before the first write, as memmove does, so
      // that a box overlapping its source on one surface copies the old pixels.
      for (int ty = first_y; ty <= last_y; ty++)
        for (int tx = first_x; tx <= last_x; tx++) begin
          int source_x;
          int source_y;
          int key;
          source_x = descriptor.source_x / 8 + (tx - first_x);
          source_y = descriptor.source_y / 8 + (ty - first_y);
          key = (ty - first_y) * (last_x - first_x + 1) + (tx - first_x);
          source_sectors[key] = tile_read(1'b0, tile_address(descriptor.source.base, descriptor.source.pitch,
                                                             source_x, source_y));
          source_codes[key] = code_read(1'b0, descriptor.source, source_x, source_y);
        end

      for (int step = 0; step < tiles; step++) begin
        int tx;
        int ty;
        int source_x;
        int source_y;
        int key;
        logic [39:0] source_address;
        logic [39:0] address;
        logic [3:0] source_code;
        logic [3:0] old_code;
        logic [3:0] new_code;
        logic [7:0] column_mask;
        logic [7:0] row_mask;
        tile_t old_sectors;
        tile_t new_sectors;
        key = reverse ? tiles - 1 - step : step;
        tx = first_x + key % columns;
        ty = first_y + key / columns;
        source_x = descriptor.source_x / 8 + (tx - first_x);
        source_y = descriptor.source_y / 8 + (ty - first_y);
        source_address = tile_address(descriptor.source.base, descriptor.source.pitch, source_x, source_y);
        address = tile_address(descriptor.destination.base, descriptor.destination.pitch, tx, ty);
        source_code = source_codes[key];
        old_code = code_read(1'b0, descriptor.destination, tx, ty);
        old_sectors = tile_read(1'b0, address);
        column_mask = edge_mask(descriptor.destination_x, descriptor.width, tx);
        row_mask = edge_mask(descriptor.destination_y, descriptor.height, ty);
        if ((uncertain || status != '0) && !alternative_code.exists(address[39:8])) begin
          alternative_sectors[address[39:8]] = old_sectors;
          alternative_code[address[39:8]] = old_code;
        end
        if (!copy_tile(source_sectors[key], source_code,
                       read_error_on(source_address, source_code),
                       old_sectors, old_code, read_error_on(address, old_code),
                       column_mask, row_mask, descriptor.destination.compressed,
                       new_sectors, new_code)) begin
          status |= TILE_ERROR;
          continue;
        end
        for (int k = 0; k < code_sectors(new_code); k++)
          image_write(1'b0, address[39:5] + 35'(k), new_sectors[256*k +: 256]);
        if (descriptor.destination.compressed)
          code_write(1'b0, descriptor.destination, tx, ty, new_code);
      end
      return status;
    endfunction

    // Compares the tiles of a region and settles uncertain ones on what memory holds.
    function void check_region(surface_t surface, int first_x, int first_y, int last_x, int last_y,
                                         string label);
      int reported;
      reported = 0;
      for (int ty = first_y; ty <= last_y; ty++)
        for (int tx = first_x; tx <= last_x; tx++) begin
          logic [39:0] address;
          logic [3:0] code;
          logic [3:0] expected_code;
          tile_t sectors;
          tile_t expected_sectors;
          logic [31:0] key;
          address = tile_address(surface.base, surface.pitch, tx, ty);
          key = address[39:8];
          code = code_read(1'b1, surface, tx, ty);
          sectors = tile_read(1'b1, address);
          expected_code = code_read(1'b0, surface, tx, ty);
          expected_sectors = tile_read(1'b0, address);
          if (unchecked.exists(key)) begin
            for (int k = 0; k < 8; k++)
              image_write(1'b0, address[39:5] + 35'(k), sectors[256*k +: 256]);
            if (surface.compressed)
              code_write(1'b0, surface, tx, ty, code);
            unchecked.delete(key);
            alternative_code.delete(key);
            alternative_sectors.delete(key);
            continue;
          end
          if (!tile_matches(code, sectors, expected_code, expected_sectors)) begin
            if (alternative_code.exists(key)
                && tile_matches(code, sectors, alternative_code[key], alternative_sectors[key])) begin
              // every sector, since the expected image may hold new sectors past the old code
              for (int k = 0; k < 8; k++)
                image_write(1'b0, address[39:5] + 35'(k), sectors[256*k +: 256]);
              if (surface.compressed)
                code_write(1'b0, surface, tx, ty, code);
            end else begin
              if (reported < 4)
                fail($sformatf("%s: tile (%0d,%0d) at 0x%010h has code %0d, expected %0d; %s", label, tx, ty,
                               address, code, expected_code,
                               pixel_difference(sectors, code, expected_sectors, expected_code)));
              else
                errors++;
              reported++;
            end
          end
          alternative_code.delete(key);
          alternative_sectors.delete(key);
        end
    endfunction

    function void check_surface(surface_t surface, string label);
      check_region(surface, 0, 0, surface.pitch - 1, surface.rows - 1, label);
    endfunction

    // Checks a surface that was both source and destination of one descriptor.
    // Pixels inside the overlap of the two boxes are not compared, and a tile
    // that holds some must carry the code that its own pixels encode to. Every
    // other tile must match in code and sectors. The expected image then takes
    // what memory holds.
    function void check_overlap(surface_t surface, descriptor_t descriptor, string label);
      int reported;
      reported = 0;
      for (int ty = 0; ty < surface.rows; ty++)
        for (int tx = 0; tx < surface.pitch; tx++) begin
          logic [63:0] overlap;
          logic [39:0] address;
          logic [3:0] code;
          logic [3:0] expected_code;
          tile_t sectors;
          tile_t expected_sectors;
          tile_t pixels;
          tile_t expected_pixels;
          tile_t recoded;
          string difference;
          for (int p = 0; p < 64; p++) begin
            int x;
            int y;
            x = 8 * tx + p % 8;
            y = 8 * ty + p / 8;
            overlap[p] = x >= descriptor.source_x && x < descriptor.source_x + descriptor.width
                         && y >= descriptor.source_y && y < descriptor.source_y + descriptor.height
                         && x >= descriptor.destination_x && x < descriptor.destination_x + descriptor.width
                         && y >= descriptor.destination_y && y < descriptor.destination_y + descriptor.height;
          end
          address = tile_address(surface.base, surface.pitch, tx, ty);
          code = code_read(1'b1, surface, tx, ty);
          sectors = tile_read(1'b1, address);
          expected_code = code_read(1'b0, surface, tx, ty);
          expected_sectors = tile_read(1'b0, address);
          if (overlap == '0 && tile_matches(code, sectors, expected_code, expected_sectors))
            continue;

          void'(decode_tile(expected_sectors, expected_code, expected_pixels));
          difference = "";
          if (!decode_tile(sectors, code, pixels))
            difference = $sformatf("code %0d does not decode", code);
          else if (overlap != '0 && encode_tile(pixels, surface.compressed, recoded) != code)
            difference = $sformatf("code %0d, its pixels encode to %0d", code,
                                   encode_tile(pixels, surface.compressed, recoded));
          else begin
            for (int p = 0; p < 64; p++)
              if (!overlap[p] && pixels[32*p +: 32] != expected_pixels[32*p +: 32]) begin
                difference = $sformatf("pixel (%0d,%0d) is %h, expected %h", 8 * tx + p % 8, 8 * ty + p / 8,
                                       pixels[32*p +: 32], expected_pixels[32*p +: 32]);
                break;
              end
            if (difference == "" && overlap == '0)
              difference = $sformatf("code %0d, expected %0d, with equal pixels", code, expected_code);
          end
          if (difference != "") begin
            if (reported < 4)
              fail($sformatf("%s: tile (%0d,%0d) at 0x%010h: %s", label, tx, ty, address, difference));
            reported++;
          end
          for (int k = 0; k < 8; k++)
            image_write(1'b0, address[39:5] + 35'(k), sectors[256*k +: 256]);
          if (surface.compressed)
            code_write(1'b0, surface, tx, ty, code);
        end
      if (reported > 4)
        fail($sformatf("%s: %0d tiles differ in all", label, reported));
    endfunction

    function void mark_box(descriptor_t descriptor);
      for (int ty = descriptor.destination_y / 8; ty <= (descriptor.destination_y + descriptor.height - 1) / 8; ty++)
        for (int tx = descriptor.destination_x / 8; tx <= (descriptor.destination_x + descriptor.width - 1) / 8; tx++) begin
          logic [39:0] address;
          address = tile_address(descriptor.destination.base, descriptor.destination.pitch, tx, ty);
          unchecked[address[39:8]] = 1'b1;
        end
    endfunction

  endclass

endpackage
