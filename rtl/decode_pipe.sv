module decode_pipe
  import tce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         job_valid,
  output logic         job_ready,
  input  decode_job_t  job,
  output logic         stage_re,
  output logic [6:0]   stage_raddr,
  input  logic [255:0] stage_rdata,
  output logic [7:0]   stage_free,
  output logic         row_valid,
  input  logic         row_ready,
  output logic [255:0] row_data,
  output logic [2:0]   row_index,
  output logic         row_old,
  output logic         row_last,
  output logic         row_error,
  output tile_t        row_tile
);

  localparam logic [1:0] KIND_CLEARED = 2'd0;
  localparam logic [1:0] KIND_RAW = 2'd1;
  localparam logic [1:0] KIND_PACKED = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam logic [1:0] MODE_ZERO = 2'd0;
  localparam logic [1:0] MODE_RAW = 2'd1;
  localparam logic [1:0] MODE_PACKED = 2'd2;

  // one surface of a tile: the old destination or the source
  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] beats;
    logic       old;
    logic       tile_end;
  } part_t;

  function automatic logic [1:0] code_kind(input logic [3:0] code);
    if (code == CODE_CLEARED)
      code_kind = KIND_CLEARED;
    else if (code >= CODE_RAW)
      code_kind = KIND_RAW;
    else
      code_kind = KIND_PACKED;
  endfunction

  // row length from the header, 5 + ceil(7 * (w0 + w1 + w2 + w3) / 8)
  function automatic logic [5:0] row_length(input logic [7:0] header);
    logic [4:0] half;
    logic [6:0] bytes;
    half = 5'd0;
    for (int c = 0; c < 4; c++) begin
      case (header[2 * c +: 2])
        2'd0:    half = half + 5'd0;
        2'd1:    half = half + 5'd1;
        2'd2:    half = half + 5'd2;
        default: half = half + 5'd4;
      endcase
    end
    bytes = 7'd5 + 7'((7'd7 * 7'(half) + 7'd3) >> 2);
    row_length = bytes[5:0];
  endfunction

  logic       advance;
  logic       accept;
  logic [2:0] part_count;
  logic [2:0] tile_count;
  logic       parts_room;
  logic       tiles_room;

  // fill side
  logic [3:0]        fill_words;
  logic [3:0]        fill_next;
  logic [6:0]        fill_addr;
  logic [2:0]        alloc_ptr;
  logic [2:0]        write_ptr;
  logic [7:0]        pointer;
  logic [2:0]        ring_used;
  logic              read_pending;
  logic [1:0]        read_slot;
  logic              read_last;
  logic [3:0][255:0] ring;
  logic [3:0]        ring_last;
  logic              fill_drained;
  logic [4:0]        skipped_beats;

  assign ring_used = alloc_ptr - pointer[7:5];
  assign stage_re = fill_words != 4'd0 && !ring_used[2];
  assign stage_raddr = fill_addr;

  assign fill_drained = fill_words == 4'd0 || (fill_words == 4'd1 && fill_next == 4'd0 && stage_re);
  assign job_ready = fill_drained && parts_room && tiles_room;
  assign accept = job_valid && job_ready;
  assign skipped_beats = accept && job.error ? 5'(job.old_beats) + 5'(job.src_beats) : 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_words <= '0;
      fill_next <= '0;
      fill_addr <= '0;
      alloc_ptr <= '0;
      write_ptr <= '0;
      read_pending <= 1'b0;
      stage_free <= '0;
    end else begin
      if (stage_re) begin
        fill_addr <= fill_addr + 7'd1;
        alloc_ptr <= alloc_ptr + 3'd1;
        if (fill_words == 4'd1) begin
          fill_words <= fill_next;
          fill_next <= 4'd0;
        end else begin
          fill_words <= fill_words - 4'd1;
        end
      end

      if (accept && !job.error) begin
        fill_addr <= job.stage_addr;
        if (job.old_beats != 4'd0) begin
          fill_words <= job.old_beats;
          fill_next <= job.src_beats;
        end else begin
          fill_words <= job.src_beats;
          fill_next <= 4'd0;
        end
      end

      stage_free <= stage_free + 8'(stage_re) + 8'(skipped_beats);

      read_pending <= stage_re;
      if (read_pending)
        write_ptr <= write_ptr + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_re) begin
      read_slot <= alloc_ptr[1:0];
      read_last <= fill_words == 4'd1;
    end
  end

  // staging word is registered into the ring before any shift
  always_ff @(posedge clk) begin
    if (read_pending) begin
      ring[read_slot] <= stage_rdata;
      ring_last[read_slot] <= read_last;
    end
  end

  // part queue, two entries pushed per edge tile
  part_t      part_mem [4];
  logic [1:0] part_write;
  logic [1:0] part_read;
  logic       part_pop;
  part_t      part_head;
  part_t      first_part;
  part_t      second_part;
  logic       two_parts;

  assign parts_room = part_count <= 3'd2;
  assign part_head = part_mem[part_read];
  assign two_parts = !job.error && job.tile.edge_tile;

  always_comb begin
    first_part.kind = code_kind(job.tile.dst_code);
    first_part.beats = job.old_beats;
    first_part.old = 1'b1;
    first_part.tile_end = 1'b0;
    second_part.kind = job.error ? KIND_ERROR : code_kind(job.tile.src_code);
    second_part.beats = job.error ? 4'd0 : job.src_beats;
    second_part.old = 1'b0;
    second_part.tile_end = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      if (two_parts) begin
        part_mem[part_write] <= first_part;
        part_mem[part_write + 2'd1] <= second_part;
      end else begin
        part_mem[part_write] <= second_part;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      part_write <= '0;
      part_read <= '0;
      part_count <= '0;
    end else begin
      if (accept)
        part_write <= part_write + (two_parts ? 2'd2 : 2'd1);
      if (part_pop)
        part_read <= part_read + 2'd1;
      part_count <= part_count + (accept ? (two_parts ? 3'd2 : 3'd1) : 3'd0) - 3'(part_pop);
    end
  end

  // pointer loop
  part_t       part;
  logic        part_valid;
  logic [2:0]  row_count;
  logic [8:0]  remain;
  logic        skip;
  logic        drop;
  logic [2:0]  avail;
  logic        last_row;
  logic        words_ready;
  logic [7:0]  header_byte [4];
  logic [7:0]  header;
  logic [5:0]  length;
  logic [6:0]  step;
  logic [7:0]  pointer_sum;
  logic [8:0]  remain_left;
  logic        overrun;
  logic        emit;
  logic        skip_step;
  logic        part_end;
  logic        error_beat;

  assign avail = write_ptr - pointer[7:5];
  assign last_row = row_count == 3'd7;

  always_comb begin
    case (part.kind)
      KIND_RAW:    words_ready = avail != 3'd0;
      KIND_PACKED: words_ready = avail[2] || avail[1] || (avail[0] && ring_last[pointer[6:5]]) || remain == 9'd0;
      default:     words_ready = 1'b1;
    endcase
  end

  // header byte mux, length table and pointer add
  for (genvar slot = 0; slot < 4; slot++) begin : g_header
    assign header_byte[slot] = ring[slot][8 * pointer[4:0] +: 8];
  end

  assign header = header_byte[pointer[6:5]];
  assign length = row_length(header);
  assign step = last_row ? 7'(length) + 7'd31 : 7'(length);
  assign pointer_sum = pointer + 8'(step);

  // overrun is checked against the bytes left in the part's beats
  assign remain_left = remain - 9'(length);
  assign overrun = remain[8:6] == 3'd0 && length > remain[5:0];

  assign emit = advance && part_valid && !skip && words_ready;
  assign skip_step = part_valid && skip && remain != 9'd0 && avail != 3'd0;
  assign error_beat = part.kind == KIND_ERROR || (part.kind == KIND_PACKED && overrun);

  always_comb begin
    part_end = 1'b0;
    if (part_valid && skip && remain == 9'd0)
      part_end = 1'b1;
    if (emit) begin
      case (part.kind)
        KIND_ERROR:  part_end = 1'b1;
        KIND_PACKED: part_end = last_row && !overrun && remain_left[8:5] == 4'd0;
        default:     part_end = last_row;
      endcase
    end
  end

  assign part_pop = part_count != 3'd0 && (!part_valid || part_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
      pointer <= '0;
      skip <= 1'b0;
      drop <= 1'b0;
      row_count <= '0;
      remain <= '0;
      part <= '0;
    end else begin
      if (emit)
        row_count <= row_count + 3'd1;

      if (emit && part.kind == KIND_RAW)
        pointer <= pointer + 8'd32;

      if (emit && part.kind == KIND_PACKED) begin
        if (overrun) begin
          skip <= 1'b1;
          drop <= !part.tile_end;
        end else if (last_row) begin
          pointer <= {pointer_sum[7:5], 5'd0};
          remain <= {remain_left[8:5], 5'd0};
          skip <= remain_left[8:5] != 4'd0;
        end else begin
          pointer <= pointer_sum;
          remain <= remain_left;
        end
      end

      // unused beats of the part are read and dropped a word a cycle
      if (skip_step) begin
        pointer <= {pointer[7:5] + 3'd1, 5'd0};
        remain <= remain + 9'(pointer[4:0]) - 9'd32;
      end

      if (part_end)
        part_valid <= 1'b0;

      if (part_pop) begin
        part <= part_head;
        part_valid <= 1'b1;
        row_count <= '0;
        remain <= {part_head.beats, 5'd0};
        skip <= drop;
        drop <= 1'b0;
      end
    end
  end

  // window capture
  logic [263:0] window;
  logic [263:0] s1_window;
  logic [1:0]   s1_mode;
  logic         s1_valid;
  logic [2:0]   s1_index;
  logic         s1_old;
  logic         s1_last;
  logic         s1_error;

  decode_align u_align (
    .words   (ring),
    .pointer (pointer[6:0]),
    .window  (window)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && emit) begin
      s1_window <= window;
      s1_index <= row_count;
      s1_old <= part.old;
      s1_error <= error_beat;
      s1_last <= error_beat || (last_row && part.tile_end);
      if (error_beat || part.kind == KIND_CLEARED)
        s1_mode <= MODE_ZERO;
      else if (part.kind == KIND_RAW)
        s1_mode <= MODE_RAW;
      else
        s1_mode <= MODE_PACKED;
    end
  end

  // unpack
  logic [255:0] s2_row;
  logic         s2_valid;
  logic [2:0]   s2_index;
  logic         s2_old;
  logic         s2_last;
  logic         s2_error;

  decode_row u_row (
    .clk    (clk),
    .enable (advance && s1_valid),
    .mode   (s1_mode),
    .window (s1_window),
    .row    (s2_row)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s1_valid) begin
      s2_index <= s1_index;
      s2_old <= s1_old;
      s2_last <= s1_last;
      s2_error <= s1_error;
    end
  end

  // output register with a spare entry, so row_ready only reaches the last stage
  logic         spare_valid;
  logic [255:0] spare_data;
  logic [2:0]   spare_index;
  logic         spare_old;
  logic         spare_last;
  logic         spare_error;
  logic         out_free;

  assign advance = !spare_valid;
  assign out_free = !row_valid || row_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      row_valid <= spare_valid || s2_valid;
      spare_valid <= 1'b0;
    end else if (s2_valid && advance) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (spare_valid) begin
        row_data <= spare_data;
        row_index <= spare_index;
        row_old <= spare_old;
        row_last <= spare_last;
        row_error <= spare_error;
      end else if (s2_valid) begin
        row_data <= s2_row;
        row_index <= s2_index;
        row_old <= s2_old;
        row_last <= s2_last;
        row_error <= s2_error;
      end
    end else if (s2_valid && advance) begin
      spare_data <= s2_row;
      spare_index <= s2_index;
      spare_old <= s2_old;
      spare_last <= s2_last;
      spare_error <= s2_error;
    end
  end

  // tiles in flight, popped by the last beat at the output
  tile_t      tile_mem [4];
  logic [1:0] tile_write;
  logic [1:0] tile_read;
  logic       tile_done;

  assign tiles_room = tile_count != 3'd4;
  assign tile_done = row_valid && row_ready && row_last;
  assign row_tile = tile_mem[tile_read];

  always_ff @(posedge clk) begin
    if (accept)
      tile_mem[tile_write] <= job.tile;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_write <= '0;
      tile_read <= '0;
      tile_count <= '0;
    end else begin
      if (accept)
        tile_write <= tile_write + 2'd1;
      if (tile_done)
        tile_read <= tile_read + 2'd1;
      tile_count <= tile_count + 3'(accept) - 3'(tile_done);
    end
  end

endmodule
