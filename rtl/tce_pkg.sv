package tce_pkg;

  // surface addresses are kept in units of 256 bytes
  typedef struct packed {
    logic [7:0]  tag;
    logic        src_compressed;
    logic        dst_compressed;
    logic [31:0] src_base;
    logic [31:0] src_meta;
    logic [15:0] src_pitch;
    logic [15:0] src_x;
    logic [15:0] src_y;
    logic [31:0] dst_base;
    logic [31:0] dst_meta;
    logic [15:0] dst_pitch;
    logic [15:0] dst_x;
    logic [15:0] dst_y;
    logic [15:0] width;
    logic [15:0] height;
  } desc_t;

  // completion status bits
  typedef struct packed {
    logic aborted;
    logic write_error;
    logic meta_error;
    logic tile_error;
  } cpl_status_t;

  // one destination tile, from the walker
  typedef struct packed {
    logic [31:0] src_tile;
    logic [31:0] dst_tile;
    logic [3:0]  src_code;
    logic [3:0]  dst_code;
    logic        edge_tile;
    logic [7:0]  col_mask;
    logic [7:0]  row_mask;
    logic        dst_compressed;
    logic [36:0] dst_line;
    logic [3:0]  dst_slot;
  } tile_t;

  // one tile whose beats have all landed in staging
  typedef struct packed {
    tile_t       tile;
    logic [3:0]  old_beats;
    logic [3:0]  src_beats;
    logic [6:0]  stage_addr;
    logic        error;
  } decode_job_t;

  // one merged tile, ready to encode
  typedef struct packed {
    logic [31:0] dst_tile;
    logic        dst_compressed;
    logic [36:0] dst_line;
    logic [3:0]  dst_slot;
    logic [3:0]  code;
    logic [63:0] widths;
    logic        buffer;
    logic        error;
  } encode_job_t;

  // result of one tile, after its last sector
  typedef struct packed {
    logic        dst_compressed;
    logic [36:0] dst_line;
    logic [3:0]  dst_slot;
    logic [3:0]  code;
    logic        error;
  } tile_result_t;

  localparam logic [3:0] CODE_CLEARED = 4'd0;
  localparam logic [3:0] CODE_RAW = 4'd8;

  localparam logic [3:0] ARID_META = 4'h8;
  localparam logic [3:0] AWID_DATA = 4'h0;
  localparam logic [3:0] AWID_META = 4'h1;

endpackage
