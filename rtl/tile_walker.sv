module tile_walker
  import tce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         abort,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  desc_t        desc,
  output logic         done_valid,
  input  logic         done_ready,
  output logic [7:0]   done_tag,
  output cpl_status_t  done_status,
  output logic         busy,
  output logic         draining,
  output logic         desc_start,
  input  logic         meta_ready,
  output logic         ml_req_valid,
  input  logic         ml_req_ready,
  output logic [36:0]  ml_req_line,
  output logic         ml_req_dst,
  output logic         ml_req_nofill,
  output logic         ml_req_prefetch,
  input  logic         ml_rsp_valid,
  input  logic [63:0]  ml_rsp_codes,
  input  logic         ml_rsp_error,
  output logic         mt_tile_valid,
  output logic [34:0]  mt_tile_sector,
  output logic         mt_leave_valid,
  output logic [34:0]  mt_leave_sector,
  output logic         mt_flush,
  input  logic         meta_idle,
  input  logic         meta_error,
  output logic         tile_valid,
  input  logic         tile_ready,
  output tile_t        tile,
  input  logic         retire_valid,
  input  logic         retire_error,
  input  logic         write_idle,
  input  logic         write_error,
  output logic         write_wait
);

  localparam int TILE_DEPTH = 2;
  localparam int RSP_DEPTH = 2;

  typedef enum logic [3:0] {
    IDLE,
    SETUP_SUM,
    SETUP_LAST,
    SETUP_SPAN,
    MULTIPLY,
    ADD_X,
    NEXT_ROW,
    WAIT_META,
    WALK,
    DRAIN,
    FLUSH,
    SETTLE,
    WAIT_IDLE,
    DONE
  } state_t;

  typedef struct packed {
    logic [31:0] src_tile;
    logic [31:0] dst_tile;
    logic [36:0] dst_line;
    logic [3:0]  src_slot;
    logic [3:0]  dst_slot;
    logic [7:0]  col_mask;
    logic [7:0]  row_mask;
    logic        new_src;
    logic        new_dst;
    logic        new_dst_sector;
  } walk_tile_t;

  state_t state;
  desc_t  d;

  logic stop;
  logic aborted;
  logic tile_error_seen;
  logic meta_error_seen;
  logic write_error_seen;

  // box geometry
  logic [16:0] x_sum;
  logic [16:0] y_sum;
  logic [15:0] x_last;
  logic [15:0] y_last;
  logic [15:0] cols_m1;
  logic [15:0] rows_m1;
  logic        left_partial;
  logic        right_partial;
  logic        top_partial;
  logic        bottom_partial;
  logic        dst_prefetch_enable;

  // box edges in walk order
  logic [7:0]  start_col_mask;
  logic [7:0]  end_col_mask;
  logic [7:0]  start_row_mask;
  logic [7:0]  end_row_mask;
  logic        start_col_partial;
  logic        end_col_partial;
  logic        start_row_partial;
  logic        end_row_partial;

  // first row offset by shift and add
  logic [31:0] src_acc;
  logic [31:0] dst_acc;
  logic [12:0] src_multiplier;
  logic [12:0] dst_multiplier;
  logic [3:0]  multiply_count;
  logic [1:0]  settle_count;

  // metadata sector of the last tile of the box, by the same shift and add
  logic [31:0] src_last_acc;
  logic [31:0] dst_last_acc;
  logic [12:0] src_last_multiplier;
  logic [12:0] dst_last_multiplier;
  logic [34:0] src_end_sector;
  logic [34:0] dst_end_sector;

  // tile address ranges of both boxes, in units of 256 bytes
  logic [32:0] src_first_address;
  logic [32:0] src_last_address;
  logic [32:0] dst_first_address;
  logic [32:0] dst_last_address;
  logic        reverse;

  // tile rectangles of both boxes, for a copy within one surface
  logic        one_surface;
  logic [15:0] src_col_last;
  logic [15:0] src_row_last;
  logic        cols_meet;
  logic        rows_meet;
  logic        ranges_meet;
  logic        boxes_meet;
  logic [31:0] src_row_step;
  logic [31:0] dst_row_step;

  // position generator
  logic        gen_active;
  logic        gen_first;
  logic [31:0] gen_src_index;
  logic [31:0] gen_dst_index;
  logic [31:0] gen_src_next_row;
  logic [31:0] gen_dst_next_row;
  logic [15:0] cols_left;
  logic [15:0] rows_left;
  logic        first_col;
  logic        first_row;
  logic        last_col;
  logic        last_row;

  // address stage
  logic        s1_valid;
  logic        s1_first;
  logic [31:0] s1_src_tile;
  logic [31:0] s1_dst_tile;
  logic [36:0] s1_src_line;
  logic [36:0] s1_dst_line;
  logic [36:0] s1_src_next_line;
  logic [36:0] s1_dst_next_line;
  logic [3:0]  s1_src_slot;
  logic [3:0]  s1_dst_slot;
  logic [7:0]  s1_col_mask;
  logic [7:0]  s1_row_mask;
  logic        s1_nofill;
  logic        s1_src_continues;
  logic        s1_dst_continues;
  logic        s1_last_row;

  // line change and prefetch stage
  logic        s2_valid;
  walk_tile_t  s2_tile;
  logic        s2_new_src_line;
  logic        s2_new_src_sector;
  logic        s2_new_dst_line;
  logic        s2_new_dst_sector;
  logic [36:0] s2_src_line;
  logic [36:0] s2_src_prefetch;
  logic [36:0] s2_dst_prefetch;
  logic        s2_src_prefetch_ok;
  logic        s2_dst_prefetch_ok;
  logic        s2_nofill;

  // request stage
  logic        s3_valid;
  walk_tile_t  s3_tile;
  logic [36:0] s3_src_line;
  logic [36:0] s3_src_prefetch;
  logic [36:0] s3_dst_prefetch;
  logic        s3_nofill;
  logic        s3_src_request;
  logic        s3_dst_request;
  logic        s3_src_fetch_ahead;
  logic        s3_dst_fetch_ahead;

  // tile and response queues
  walk_tile_t  tile_queue [TILE_DEPTH];
  logic        tile_wr;
  logic        tile_rd;
  logic [1:0]  tile_count;
  logic [63:0] rsp_codes [RSP_DEPTH];
  logic        rsp_error [RSP_DEPTH];
  logic        rsp_wr;
  logic        rsp_rd;
  logic [1:0]  rsp_count;
  logic [1:0]  outstanding;

  // held lines
  logic [63:0] src_codes;
  logic [63:0] dst_codes;
  logic        src_loaded;
  logic        dst_loaded;
  logic        any_issued;
  logic [15:0] in_flight;

  logic        src_c;
  logic        dst_c;
  assign src_c = d.src_compressed;
  assign dst_c = d.dst_compressed;

  // flow control
  logic        s3_done;
  logic        s3_advance;
  logic        s2_advance;
  logic        s1_advance;
  logic        gen_step;
  logic        request_free;
  logic        credit;
  walk_tile_t  head;
  logic        head_valid;
  logic        head_needs_src;
  logic        head_needs_dst;
  logic        rsp_pop;
  logic        tile_pop;
  logic        tile_issue;
  logic        issue_request;
  logic        request_counts;
  logic        pipe_empty;

  assign s3_done = !s3_src_request && !s3_dst_request && !s3_src_fetch_ahead && !s3_dst_fetch_ahead;
  assign s3_advance = s3_valid && s3_done && (tile_count != 2'(TILE_DEPTH)) && !stop;
  assign s2_advance = s2_valid && (!s3_valid || s3_advance) && !stop;
  assign s1_advance = s1_valid && (!s2_valid || s2_advance) && !stop;
  assign gen_step = (state == WALK) && gen_active && (!s1_valid || s1_advance) && !stop;

  assign request_free = !ml_req_valid || ml_req_ready;
  assign credit = outstanding != 2'(RSP_DEPTH);

  assign head = tile_queue[tile_rd];
  assign head_valid = tile_count != 2'd0;
  assign head_needs_src = head.new_src && !src_loaded;
  assign head_needs_dst = head.new_dst && !dst_loaded;

  assign pipe_empty = !gen_active && !s1_valid && !s2_valid && !s3_valid && !head_valid;

  // the response queue always drains, and only into the line that waits for it
  assign rsp_pop = (rsp_count != 2'd0) && (stop || (head_valid && (head_needs_src || head_needs_dst)));
  assign tile_pop = head_valid && !head_needs_src && !head_needs_dst && !stop && (!tile_valid || tile_ready);
  assign tile_issue = tile_valid && tile_ready;

  // descriptor handshake
  assign desc_ready = (state == IDLE) && !abort;
  assign busy = state != IDLE;
  assign draining = busy && aborted;
  assign done_tag = d.tag;

  // sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      desc_start <= 1'b0;
      mt_flush <= 1'b0;
      done_valid <= 1'b0;
      aborted <= 1'b0;
      tile_error_seen <= 1'b0;
      meta_error_seen <= 1'b0;
      write_error_seen <= 1'b0;
      multiply_count <= '0;
      settle_count <= '0;
    end
    else begin
      desc_start <= 1'b0;
      mt_flush <= 1'b0;

      if (state != IDLE) begin
        if (abort) begin
          aborted <= 1'b1;
        end
        if (retire_valid && retire_error) begin
          tile_error_seen <= 1'b1;
        end
        if (meta_error || (rsp_pop && rsp_error[rsp_rd])) begin
          meta_error_seen <= 1'b1;
        end
        if (write_error) begin
          write_error_seen <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (desc_valid && !abort) begin
            state <= SETUP_SUM;
            desc_start <= 1'b1;
            aborted <= 1'b0;
            tile_error_seen <= 1'b0;
            meta_error_seen <= 1'b0;
            write_error_seen <= 1'b0;
          end
        end

        SETUP_SUM: begin
          state <= SETUP_LAST;
        end

        SETUP_LAST: begin
          state <= SETUP_SPAN;
        end

        SETUP_SPAN: begin
          state <= MULTIPLY;
          multiply_count <= 4'd12;
        end

        MULTIPLY: begin
          multiply_count <= multiply_count - 4'd1;
          if (multiply_count == 4'd0) begin
            state <= ADD_X;
          end
        end

        ADD_X: begin
          state <= NEXT_ROW;
        end

        NEXT_ROW: begin
          state <= WAIT_META;
        end

        WAIT_META: begin
          if (stop) begin
            state <= DRAIN;
          end
          else if (meta_ready) begin
            state <= WALK;
          end
        end

        WALK: begin
          if (stop || pipe_empty) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (!ml_req_valid && (outstanding == 2'd0) && !tile_valid) begin
            state <= FLUSH;
          end
        end

        // the flush reaches the cache tables a few cycles before meta_idle can be trusted
        FLUSH: begin
          mt_flush <= dst_c;
          settle_count <= 2'd3;
          state <= SETTLE;
        end

        SETTLE: begin
          settle_count <= settle_count - 2'd1;
          if (settle_count == 2'd0) begin
            state <= WAIT_IDLE;
          end
        end

        WAIT_IDLE: begin
          if ((in_flight == 16'd0) && write_idle && meta_idle) begin
            if (aborted || abort) begin
              state <= IDLE;
            end
            else begin
              state <= DONE;
              done_valid <= 1'b1;
            end
          end
        end

        DONE: begin
          if (done_ready || abort) begin
            done_valid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign stop = aborted || tile_error_seen || meta_error_seen || write_error_seen;

  assign done_status.aborted = aborted;
  assign done_status.write_error = write_error_seen;
  assign done_status.meta_error = meta_error_seen;
  assign done_status.tile_error = tile_error_seen;

  // descriptor and box geometry
  always_ff @(posedge clk) begin
    if (state == IDLE && desc_valid) begin
      d <= desc;
    end

    if (state == SETUP_SUM) begin
      x_sum <= {1'b0, d.dst_x} + {1'b0, d.width};
      y_sum <= {1'b0, d.dst_y} + {1'b0, d.height};
    end

    if (state == SETUP_LAST) begin
      x_last <= 16'(x_sum - 17'd1);
      y_last <= 16'(y_sum - 17'd1);
    end

    if (state == SETUP_SPAN) begin
      cols_m1 <= {3'b000, x_last[15:3]} - {3'b000, d.dst_x[15:3]};
      rows_m1 <= {3'b000, y_last[15:3]} - {3'b000, d.dst_y[15:3]};
      left_partial <= d.dst_x[2:0] != 3'd0;
      right_partial <= x_last[2:0] != 3'd7;
      top_partial <= d.dst_y[2:0] != 3'd0;
      bottom_partial <= y_last[2:0] != 3'd7;
    end

    // destination lines need a fill only where the box does not cover whole 16-tile lines
    if (state == MULTIPLY && multiply_count == 4'd12) begin
      dst_prefetch_enable <= left_partial || right_partial || top_partial || bottom_partial
                             || (d.dst_x[6:3] != 4'd0) || (cols_m1[3:0] != 4'hf) || (d.dst_pitch[3:0] != 4'd0);
    end
  end

  // tile address ranges of the two boxes, the column part first and the row products when they are done
  always_ff @(posedge clk) begin
    if (state == MULTIPLY && multiply_count == 4'd12) begin
      src_first_address <= {1'b0, d.src_base} + {20'd0, d.src_x[15:3]};
      src_last_address <= {1'b0, d.src_base} + {20'd0, d.src_x[15:3]};
      dst_first_address <= {1'b0, d.dst_base} + {20'd0, d.dst_x[15:3]};
      dst_last_address <= {1'b0, d.dst_base} + {20'd0, x_last[15:3]};
    end

    if (state == MULTIPLY && multiply_count == 4'd11) begin
      src_last_address <= src_last_address + {17'd0, cols_m1};
    end

    if (state == ADD_X) begin
      src_first_address <= src_first_address + {1'b0, src_acc};
      src_last_address <= src_last_address + {1'b0, src_last_acc};
      dst_first_address <= dst_first_address + {1'b0, dst_acc};
      dst_last_address <= dst_last_address + {1'b0, dst_last_acc};
    end
  end

  // tile rectangles
  always_ff @(posedge clk) begin
    if (state == MULTIPLY && multiply_count == 4'd12) begin
      one_surface <= d.src_base == d.dst_base && d.src_meta == d.dst_meta && d.src_pitch == d.dst_pitch
                     && d.src_compressed == d.dst_compressed;
      src_col_last <= {3'b000, d.src_x[15:3]} + cols_m1;
      src_row_last <= {3'b000, d.src_y[15:3]} + rows_m1;
    end

    if (state == MULTIPLY && multiply_count == 4'd11) begin
      cols_meet <= {3'b000, d.src_x[15:3]} <= {3'b000, x_last[15:3]} && {3'b000, d.dst_x[15:3]} <= src_col_last;
      rows_meet <= {3'b000, d.src_y[15:3]} <= {3'b000, y_last[15:3]} && {3'b000, d.dst_y[15:3]} <= src_row_last;
    end
  end

  // A valid box lies within its pitch, so on one surface the boxes share a tile exactly when their tile
  // rectangles intersect. Boxes that only interleave by rows need no ordering and keep the raster walk.
  assign ranges_meet = (src_first_address <= dst_last_address) && (dst_first_address <= src_last_address);
  assign boxes_meet = one_surface ? cols_meet && rows_meet : ranges_meet;

  // When the two boxes can share a tile, tiles are walked in the order of a memory move, from the last
  // tile back if the destination starts higher in memory, so that every tile is read as a source before
  // it is written. Writes then also wait for the reads of earlier tiles on other pipes.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_wait <= 1'b0;
      reverse <= 1'b0;
    end
    else if (state == NEXT_ROW) begin
      write_wait <= boxes_meet;
      reverse <= boxes_meet && (dst_first_address > src_first_address);
    end
  end

  // edges, steps and the last metadata sector in walk order
  always_ff @(posedge clk) begin
    if (state == WAIT_META) begin
      start_col_mask <= reverse ? 8'hff >> (3'd7 - x_last[2:0]) : 8'hff << d.dst_x[2:0];
      end_col_mask <= reverse ? 8'hff << d.dst_x[2:0] : 8'hff >> (3'd7 - x_last[2:0]);
      start_row_mask <= reverse ? 8'hff >> (3'd7 - y_last[2:0]) : 8'hff << d.dst_y[2:0];
      end_row_mask <= reverse ? 8'hff << d.dst_y[2:0] : 8'hff >> (3'd7 - y_last[2:0]);
      start_col_partial <= reverse ? right_partial : left_partial;
      end_col_partial <= reverse ? left_partial : right_partial;
      start_row_partial <= reverse ? bottom_partial : top_partial;
      end_row_partial <= reverse ? top_partial : bottom_partial;
      src_row_step <= reverse ? -{16'd0, d.src_pitch} : {16'd0, d.src_pitch};
      dst_row_step <= reverse ? -{16'd0, d.dst_pitch} : {16'd0, d.dst_pitch};
      src_end_sector <= {d.src_meta, 3'd0} + {9'd0, reverse ? src_acc[31:6] : src_last_acc[31:6]};
      dst_end_sector <= {d.dst_meta, 3'd0} + {9'd0, reverse ? dst_acc[31:6] : dst_last_acc[31:6]};
    end
  end

  // first tile index, ty0 * pitch + tx0, by shift and add from the top multiplier bit
  always_ff @(posedge clk) begin
    if (state == SETUP_SPAN) begin
      src_acc <= '0;
      dst_acc <= '0;
      src_multiplier <= d.src_y[15:3];
      dst_multiplier <= d.dst_y[15:3];
    end

    if (state == MULTIPLY) begin
      src_acc <= {src_acc[30:0], 1'b0} + (src_multiplier[12] ? {16'd0, d.src_pitch} : 32'd0);
      dst_acc <= {dst_acc[30:0], 1'b0} + (dst_multiplier[12] ? {16'd0, d.dst_pitch} : 32'd0);
      src_multiplier <= src_multiplier << 1;
      dst_multiplier <= dst_multiplier << 1;
    end

    if (state == ADD_X) begin
      src_acc <= src_acc + {19'd0, d.src_x[15:3]};
      dst_acc <= dst_acc + {19'd0, d.dst_x[15:3]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_SPAN) begin
      src_last_acc <= '0;
      dst_last_acc <= '0;
      src_last_multiplier <= d.src_y[15:3] + (y_last[15:3] - d.dst_y[15:3]);
      dst_last_multiplier <= y_last[15:3];
    end

    if (state == MULTIPLY) begin
      src_last_acc <= {src_last_acc[30:0], 1'b0} + (src_last_multiplier[12] ? {16'd0, d.src_pitch} : 32'd0);
      dst_last_acc <= {dst_last_acc[30:0], 1'b0} + (dst_last_multiplier[12] ? {16'd0, d.dst_pitch} : 32'd0);
      src_last_multiplier <= src_last_multiplier << 1;
      dst_last_multiplier <= dst_last_multiplier << 1;
    end

    if (state == ADD_X) begin
      src_last_acc <= src_last_acc + {19'd0, d.src_x[15:3]} + {16'd0, cols_m1};
      dst_last_acc <= dst_last_acc + {19'd0, x_last[15:3]};
    end
  end

  // position generator
  assign last_col = cols_left == 16'd0;
  assign last_row = rows_left == 16'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      gen_active <= 1'b0;
    end
    else if (state == WAIT_META) begin
      gen_active <= 1'b1;
    end
    else if (stop || state == IDLE) begin
      gen_active <= 1'b0;
    end
    else if (gen_step && last_col && last_row) begin
      gen_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_META) begin
      gen_first <= 1'b1;
      gen_src_index <= reverse ? src_last_acc : src_acc;
      gen_dst_index <= reverse ? dst_last_acc : dst_acc;
      gen_src_next_row <= reverse ? src_last_acc - {16'd0, d.src_pitch} : src_acc + {16'd0, d.src_pitch};
      gen_dst_next_row <= reverse ? dst_last_acc - {16'd0, d.dst_pitch} : dst_acc + {16'd0, d.dst_pitch};
      cols_left <= cols_m1;
      rows_left <= rows_m1;
      first_col <= 1'b1;
      first_row <= 1'b1;
    end
    else if (gen_step) begin
      gen_first <= 1'b0;
      if (last_col) begin
        gen_src_index <= gen_src_next_row;
        gen_dst_index <= gen_dst_next_row;
        gen_src_next_row <= gen_src_next_row + src_row_step;
        gen_dst_next_row <= gen_dst_next_row + dst_row_step;
        cols_left <= cols_m1;
        rows_left <= rows_left - 16'd1;
        first_col <= 1'b1;
        first_row <= 1'b0;
      end
      else begin
        gen_src_index <= gen_src_index + {{31{reverse}}, 1'b1};
        gen_dst_index <= gen_dst_index + {{31{reverse}}, 1'b1};
        cols_left <= cols_left - 16'd1;
        first_col <= 1'b0;
      end
    end
  end

  // address stage
  logic [7:0] col_mask;
  logic [7:0] row_mask;
  logic       row_full;

  assign col_mask = (first_col ? start_col_mask : 8'hff) & (last_col ? end_col_mask : 8'hff);
  assign row_mask = (first_row ? start_row_mask : 8'hff) & (last_row ? end_row_mask : 8'hff);
  assign row_full = !(first_row && start_row_partial) && !(last_row && end_row_partial);

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end
    else if (stop || state == IDLE) begin
      s1_valid <= 1'b0;
    end
    else if (gen_step) begin
      s1_valid <= 1'b1;
    end
    else if (s1_advance) begin
      s1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_step) begin
      s1_first <= gen_first;
      s1_src_tile <= d.src_base + gen_src_index;
      s1_dst_tile <= d.dst_base + gen_dst_index;
      s1_src_line <= {d.src_meta, 5'd0} + {9'd0, gen_src_index[31:4]};
      s1_dst_line <= {d.dst_meta, 5'd0} + {9'd0, gen_dst_index[31:4]};
      s1_src_next_line <= {d.src_meta, 5'd0} + {9'd0, gen_src_next_row[31:4]};
      s1_dst_next_line <= {d.dst_meta, 5'd0} + {9'd0, gen_dst_next_row[31:4]};
      s1_src_slot <= gen_src_index[3:0];
      s1_dst_slot <= gen_dst_index[3:0];
      s1_col_mask <= col_mask;
      s1_row_mask <= row_mask;
      // a walk back enters each line at slot 15
      s1_nofill <= (gen_dst_index[3:0] == {4{reverse}}) && row_full && !(first_col && start_col_partial)
                   && (cols_left >= (end_col_partial ? 16'd16 : 16'd15));
      s1_src_continues <= (cols_left[15:6] != 10'd0) || (cols_left[5:0] > (gen_src_index[5:0] ^ {6{!reverse}}));
      s1_dst_continues <= (cols_left[15:6] != 10'd0) || (cols_left[5:0] > (gen_dst_index[5:0] ^ {6{!reverse}}));
      s1_last_row <= last_row;
    end
  end

  // line changes and the sector to fetch ahead, the next one in walk order
  logic [34:0] src_sector_ahead;
  logic [34:0] dst_sector_ahead;
  logic        src_next_row_same;
  logic        dst_next_row_same;
  logic        src_at_end;
  logic        dst_at_end;

  assign src_sector_ahead = s1_src_line[36:2] + {{34{reverse}}, 1'b1};
  assign dst_sector_ahead = s1_dst_line[36:2] + {{34{reverse}}, 1'b1};
  assign src_next_row_same = s1_src_next_line[36:2] == s1_src_line[36:2];
  assign dst_next_row_same = s1_dst_next_line[36:2] == s1_dst_line[36:2];

  // with the next row in the same sector, the sector ahead is fetched only when the box
  // reaches it, so that no read lands outside the surface's metadata
  assign src_at_end = s1_src_line[36:2] == src_end_sector;
  assign dst_at_end = s1_dst_line[36:2] == dst_end_sector;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end
    else if (stop || state == IDLE) begin
      s2_valid <= 1'b0;
    end
    else if (s1_advance) begin
      s2_valid <= 1'b1;
    end
    else if (s2_advance) begin
      s2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      s2_tile.src_tile <= s1_src_tile;
      s2_tile.dst_tile <= s1_dst_tile;
      s2_tile.dst_line <= s1_dst_line;
      s2_tile.src_slot <= s1_src_slot;
      s2_tile.dst_slot <= s1_dst_slot;
      s2_tile.col_mask <= s1_col_mask;
      s2_tile.row_mask <= s1_row_mask;
      s2_tile.new_src <= 1'b0;
      s2_tile.new_dst <= 1'b0;
      // the stage still holds the previous tile's lines
      s2_tile.new_dst_sector <= s1_first || (s1_dst_line[36:2] != s2_tile.dst_line[36:2]);
      s2_new_src_line <= s1_first || (s1_src_line != s2_src_line);
      s2_new_src_sector <= s1_first || (s1_src_line[36:2] != s2_src_line[36:2]);
      s2_new_dst_line <= s1_first || (s1_dst_line != s2_tile.dst_line);
      s2_new_dst_sector <= s1_first || (s1_dst_line[36:2] != s2_tile.dst_line[36:2]);
      s2_src_line <= s1_src_line;
      s2_nofill <= s1_nofill;
      if (s1_src_continues || s1_last_row || src_next_row_same) begin
        s2_src_prefetch <= {src_sector_ahead, 2'b00};
      end
      else begin
        s2_src_prefetch <= {s1_src_next_line[36:2], 2'b00};
      end
      if (s1_dst_continues || s1_last_row || dst_next_row_same) begin
        s2_dst_prefetch <= {dst_sector_ahead, 2'b00};
      end
      else begin
        s2_dst_prefetch <= {s1_dst_next_line[36:2], 2'b00};
      end
      s2_src_prefetch_ok <= s1_src_continues || (!s1_last_row && !(src_next_row_same && src_at_end));
      s2_dst_prefetch_ok <= (s1_dst_continues || (!s1_last_row && !(dst_next_row_same && dst_at_end)))
                            && dst_prefetch_enable;
    end
  end

  // request stage
  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_src_request <= 1'b0;
      s3_dst_request <= 1'b0;
      s3_src_fetch_ahead <= 1'b0;
      s3_dst_fetch_ahead <= 1'b0;
    end
    else if (stop || state == IDLE) begin
      s3_valid <= 1'b0;
      s3_src_request <= 1'b0;
      s3_dst_request <= 1'b0;
      s3_src_fetch_ahead <= 1'b0;
      s3_dst_fetch_ahead <= 1'b0;
    end
    else if (s2_advance) begin
      s3_valid <= 1'b1;
      s3_src_request <= src_c && s2_new_src_line;
      s3_dst_request <= dst_c && s2_new_dst_line;
      s3_src_fetch_ahead <= src_c && s2_new_src_sector && s2_src_prefetch_ok;
      s3_dst_fetch_ahead <= dst_c && s2_new_dst_sector && s2_dst_prefetch_ok;
    end
    else begin
      if (s3_advance) begin
        s3_valid <= 1'b0;
      end
      if (issue_request) begin
        if (s3_src_request) begin
          s3_src_request <= 1'b0;
        end
        else if (s3_dst_request) begin
          s3_dst_request <= 1'b0;
        end
        else if (s3_src_fetch_ahead) begin
          s3_src_fetch_ahead <= 1'b0;
        end
        else begin
          s3_dst_fetch_ahead <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_advance) begin
      s3_tile <= s2_tile;
      s3_tile.new_src <= src_c && s2_new_src_line;
      s3_tile.new_dst <= dst_c && s2_new_dst_line;
      s3_tile.new_dst_sector <= dst_c && s2_tile.new_dst_sector;
      s3_src_line <= s2_src_line;
      s3_src_prefetch <= s2_src_prefetch;
      s3_dst_prefetch <= s2_dst_prefetch;
      s3_nofill <= s2_nofill;
    end
  end

  // lookups go before the sectors ahead, and a lookup needs room for its response
  assign request_counts = s3_src_request || s3_dst_request;
  assign issue_request = s3_valid && !stop && !s3_done && request_free && (credit || !request_counts);

  always_ff @(posedge clk) begin
    if (reset) begin
      ml_req_valid <= 1'b0;
    end
    else if (issue_request) begin
      ml_req_valid <= 1'b1;
    end
    else if (ml_req_ready) begin
      ml_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_request) begin
      if (s3_src_request) begin
        ml_req_line <= s3_src_line;
        ml_req_dst <= 1'b0;
        ml_req_nofill <= 1'b0;
        ml_req_prefetch <= 1'b0;
      end
      else if (s3_dst_request) begin
        ml_req_line <= s3_tile.dst_line;
        ml_req_dst <= 1'b1;
        ml_req_nofill <= s3_nofill;
        ml_req_prefetch <= 1'b0;
      end
      else if (s3_src_fetch_ahead) begin
        ml_req_line <= s3_src_prefetch;
        ml_req_dst <= 1'b0;
        ml_req_nofill <= 1'b0;
        ml_req_prefetch <= 1'b1;
      end
      else begin
        ml_req_line <= s3_dst_prefetch;
        ml_req_dst <= 1'b1;
        ml_req_nofill <= 1'b0;
        ml_req_prefetch <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end
    else begin
      outstanding <= outstanding + 2'(issue_request && request_counts) - 2'(rsp_pop);
    end
  end

  // tile queue
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_wr <= '0;
      tile_rd <= '0;
      tile_count <= '0;
    end
    else if (stop || state == IDLE) begin
      tile_wr <= '0;
      tile_rd <= '0;
      tile_count <= '0;
    end
    else begin
      if (s3_advance) begin
        tile_wr <= !tile_wr;
      end
      if (tile_pop) begin
        tile_rd <= !tile_rd;
      end
      tile_count <= tile_count + 2'(s3_advance) - 2'(tile_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (s3_advance) begin
      tile_queue[tile_wr] <= s3_tile;
    end
  end

  // response queue, never back-pressured
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_wr <= '0;
      rsp_rd <= '0;
      rsp_count <= '0;
    end
    else begin
      if (ml_rsp_valid) begin
        rsp_wr <= !rsp_wr;
      end
      if (rsp_pop) begin
        rsp_rd <= !rsp_rd;
      end
      rsp_count <= rsp_count + 2'(ml_rsp_valid) - 2'(rsp_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (ml_rsp_valid) begin
      rsp_codes[rsp_wr] <= ml_rsp_codes;
      rsp_error[rsp_wr] <= ml_rsp_error;
    end
  end

  // held lines, source first when both change
  always_ff @(posedge clk) begin
    if (reset) begin
      src_loaded <= 1'b0;
      dst_loaded <= 1'b0;
    end
    else if (stop || state == IDLE) begin
      src_loaded <= 1'b0;
      dst_loaded <= 1'b0;
    end
    else if (tile_pop) begin
      src_loaded <= 1'b0;
      dst_loaded <= 1'b0;
    end
    else if (rsp_pop) begin
      if (head_needs_src) begin
        src_loaded <= 1'b1;
      end
      else begin
        dst_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_pop && !stop && head_needs_src) begin
      src_codes <= rsp_codes[rsp_rd];
    end
    if (rsp_pop && !stop && !head_needs_src) begin
      dst_codes <= rsp_codes[rsp_rd];
    end
  end

  // tile issue
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_valid <= 1'b0;
    end
    else if (tile_pop) begin
      tile_valid <= 1'b1;
    end
    else if (tile_ready) begin
      tile_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_pop) begin
      tile.src_tile <= head.src_tile;
      tile.dst_tile <= head.dst_tile;
      tile.src_code <= src_c ? src_codes[4 * head.src_slot +: 4] : CODE_RAW;
      tile.dst_code <= dst_c ? dst_codes[4 * head.dst_slot +: 4] : CODE_RAW;
      tile.edge_tile <= (head.col_mask != 8'hff) || (head.row_mask != 8'hff);
      tile.col_mask <= head.col_mask;
      tile.row_mask <= head.row_mask;
      tile.dst_compressed <= dst_c;
      tile.dst_line <= head.dst_line;
      tile.dst_slot <= head.dst_slot;
    end
  end

  // outstanding codes per destination sector
  always_ff @(posedge clk) begin
    if (reset) begin
      mt_tile_valid <= 1'b0;
      mt_leave_valid <= 1'b0;
      any_issued <= 1'b0;
    end
    else begin
      mt_tile_valid <= tile_pop && dst_c;
      mt_leave_valid <= tile_pop && dst_c && head.new_dst_sector && any_issued;
      if (state == IDLE) begin
        any_issued <= 1'b0;
      end
      else if (tile_pop) begin
        any_issued <= 1'b1;
      end
    end
  end

  // the tile register still holds the previous tile's sector
  assign mt_tile_sector = tile.dst_line[36:2];

  always_ff @(posedge clk) begin
    if (tile_pop) begin
      mt_leave_sector <= tile.dst_line[36:2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end
    else begin
      in_flight <= in_flight + 16'(tile_issue) - 16'(retire_valid);
    end
  end

endmodule
