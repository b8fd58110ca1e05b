module merge_pipe
  import tce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [255:0] row_data,
  input  logic [2:0]   row_index,
  input  logic         row_old,
  input  logic         row_last,
  input  logic         row_error,
  input  tile_t        row_tile,
  output logic         job_valid,
  input  logic         job_ready,
  output encode_job_t  job,
  input  logic         mb_re,
  input  logic [2:0]   mb_row,
  output logic [255:0] mb_rdata,
  input  logic         job_done
);

  // buffer ownership
  logic [1:0] pending;
  logic [1:0] encoding;
  logic [1:0] taken;
  logic       write_buffer;
  logic       job_buffer;
  logic       read_buffer;
  logic       tile_open;

  // input stage
  logic         a_valid;
  logic [255:0] a_data;
  logic [2:0]   a_index;
  logic         a_old;
  logic         a_last;
  logic         a_error;
  tile_t        a_tile;
  logic [7:0]   a_row_mask;
  logic         a_row_covered;

  // merge read stage
  logic         b_valid;
  logic [255:0] b_data;
  logic         b_buffer;
  logic [2:0]   b_index;
  logic         b_merge;
  logic         b_write;
  logic         b_late;
  logic         b_last;
  logic         b_error;
  logic [7:0]   b_select;

  // write stage
  logic         c_valid;
  logic [255:0] c_data;
  logic         c_buffer;
  logic [2:0]   c_index;
  logic         c_write;
  logic         c_late;
  logic         c_last;
  logic         c_error;

  logic [255:0] ram_rdata [2];

  // row kinds at the input stage
  logic a_read;
  logic a_late;
  logic a_early;

  assign a_read = a_tile.edge_tile & ~a_old & ~a_error;
  assign a_row_mask = a_tile.row_mask;
  assign a_row_covered = a_row_mask[a_index];
  assign a_late = a_read | a_error;
  assign a_early = ~a_late & ~a_old;

  // stage control
  logic advance;
  logic c_fire;
  logic late_ahead;
  logic claim_ok;
  logic read_ok;
  logic a_fire;

  // the write stage waits while the encoder still reads its buffer
  assign c_fire = c_valid & ~taken[c_buffer];
  assign advance = ~c_valid | c_fire;

  // rows analysed at the input stage must not pass merged rows still in flight
  assign late_ahead = (b_valid & b_late) | (c_valid & c_late);

  assign claim_ok = tile_open | (~pending[write_buffer] & (~encoding[write_buffer] | taken[write_buffer]));

  // a merge read is issued only when its data can move on next cycle, because
  // the macro output is valid for one cycle
  assign read_ok = ~taken[write_buffer]
                 & ~(c_valid & c_write & (c_buffer == write_buffer))
                 & ~(b_valid & taken[b_buffer]);

  assign a_fire = a_valid & advance & claim_ok & ~(a_early & late_ahead) & (~a_read | read_ok);
  assign row_ready = ~a_valid | a_fire;

  // input register
  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end
    else if (row_ready) begin
      a_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_ready & row_valid) begin
      a_data <= row_data;
      a_index <= row_index;
      a_old <= row_old;
      a_last <= row_last;
      a_error <= row_error;
      a_tile <= row_tile;
    end
  end

  // tile order and slots
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_open <= 1'b0;
      write_buffer <= 1'b0;
    end
    else if (a_fire) begin
      tile_open <= ~a_last;
      write_buffer <= write_buffer ^ a_last;
    end
  end

  // merge read and write stages
  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end
    else if (advance) begin
      b_valid <= a_fire;
      c_valid <= b_valid;
    end
  end

  logic [255:0] merged;
  logic [255:0] old_row;

  assign old_row = ram_rdata[b_buffer];

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      merged[32*pixel +: 32] = b_select[pixel] ? b_data[32*pixel +: 32] : old_row[32*pixel +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b_data <= a_data;
      b_buffer <= write_buffer;
      b_index <= a_index;
      b_merge <= a_read;
      b_write <= ~a_error;
      b_late <= a_late;
      b_last <= a_last;
      b_error <= a_error;
      b_select <= a_tile.col_mask & {8{a_row_covered}};
      c_data <= b_merge ? merged : b_data;
      c_buffer <= b_buffer;
      c_index <= b_index;
      c_write <= b_write;
      c_late <= b_late;
      c_last <= b_last;
      c_error <= b_error;
    end
  end

  // merge buffers
  logic       buffer_write [2];
  logic       buffer_read  [2];
  logic       encode_read  [2];
  logic [2:0] buffer_row   [2];
  logic       read_select;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    assign buffer_write[buffer] = c_fire & c_write & (c_buffer == buffer[0]);
    assign buffer_read[buffer] = a_fire & a_read & (write_buffer == buffer[0]);
    assign encode_read[buffer] = mb_re & (read_buffer == buffer[0]);

    always_comb begin
      if (buffer_write[buffer]) begin
        buffer_row[buffer] = c_index;
      end
      else if (buffer_read[buffer]) begin
        buffer_row[buffer] = a_index;
      end
      else begin
        buffer_row[buffer] = mb_row;
      end
    end

    tce_merge_ram u_ram (
      .clk   (clk),
      .hold  (scan_en),
      .ce    (buffer_write[buffer] | buffer_read[buffer] | encode_read[buffer]),
      .we    (buffer_write[buffer]),
      .addr  ({3'b000, buffer_row[buffer]}),
      .wdata (c_data),
      .rdata (ram_rdata[buffer])
    );
  end

  always_ff @(posedge clk) begin
    if (mb_re) begin
      read_select <= read_buffer;
    end
  end

  assign mb_rdata = ram_rdata[read_select];

  // width analysis, entered by plain rows at the input stage and by merged
  // rows at the write stage
  logic         w_from_write;
  logic         w_in_valid;
  logic [255:0] w_in_data;
  logic         w_in_buffer;
  logic [2:0]   w_in_index;
  logic         w_in_last;
  logic         w_in_error;
  logic [7:0]   w_in_widths;
  logic         w_in_zero;

  assign w_from_write = c_fire & c_late;
  assign w_in_valid = w_from_write | (a_fire & a_early);
  assign w_in_data = w_from_write ? c_data : a_data;
  assign w_in_buffer = w_from_write ? c_buffer : write_buffer;
  assign w_in_index = w_from_write ? c_index : a_index;
  assign w_in_last = w_from_write ? c_last : a_last;
  assign w_in_error = w_from_write & c_error;

  row_widths u_row_widths (
    .row    (w_in_data),
    .widths (w_in_widths),
    .zero   (w_in_zero)
  );

  logic       w1_valid;
  logic [7:0] w1_widths;
  logic       w1_zero;
  logic       w1_buffer;
  logic [2:0] w1_index;
  logic       w1_last;
  logic       w1_error;

  logic       w2_valid;
  logic [5:0] w2_length;
  logic       w2_zero;
  logic       w2_buffer;
  logic       w2_last;
  logic       w2_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end
    else begin
      w1_valid <= w_in_valid;
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge clk) begin
    w1_widths <= w_in_widths;
    w1_zero <= w_in_zero;
    w1_buffer <= w_in_buffer;
    w1_index <= w_in_index;
    w1_last <= w_in_last;
    w1_error <= w_in_error;
  end

  // row length 5 + ceil(7 * bits / 8), in half-bits of the four widths
  logic [4:0] half_bits;
  logic [6:0] scaled;

  always_comb begin
    half_bits = 5'd0;
    for (int channel = 0; channel < 4; channel++) begin
      case (w1_widths[2*channel +: 2])
        2'd0: half_bits = half_bits + 5'd0;
        2'd1: half_bits = half_bits + 5'd1;
        2'd2: half_bits = half_bits + 5'd2;
        default: half_bits = half_bits + 5'd4;
      endcase
    end
  end

  assign scaled = 7'd7 * {2'b00, half_bits} + 7'd3;

  always_ff @(posedge clk) begin
    w2_length <= 6'd5 + {1'b0, scaled[6:2]};
    w2_zero <= w1_zero;
    w2_buffer <= w1_buffer;
    w2_last <= w1_last;
    w2_error <= w1_error;
  end

  // tile totals and code
  logic [8:0] total;
  logic       all_zero;
  logic       any_error;
  logic [8:0] total_next;
  logic       zero_next;
  logic       error_next;
  logic [3:0] sectors;
  logic [3:0] tile_code;
  logic       form;

  logic [31:0] entry_tile       [2];
  logic        entry_compressed [2];
  logic [36:0] entry_line       [2];
  logic [3:0]  entry_slot       [2];
  logic [63:0] entry_widths     [2];
  logic [3:0]  entry_code       [2];
  logic        entry_error      [2];

  assign total_next = total + {3'b000, w2_length};
  assign zero_next = all_zero & w2_zero;
  assign error_next = any_error | w2_error;
  assign sectors = total_next[8:5] + {3'b000, total_next[4:0] != 5'd0};
  assign form = w2_valid & w2_last;

  always_comb begin
    if (~entry_compressed[w2_buffer]) begin
      tile_code = CODE_RAW;
    end
    else if (zero_next) begin
      tile_code = CODE_CLEARED;
    end
    else if (sectors > 4'd7) begin
      tile_code = CODE_RAW;
    end
    else begin
      tile_code = sectors;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      total <= 9'd0;
      all_zero <= 1'b1;
      any_error <= 1'b0;
    end
    else if (form) begin
      total <= 9'd0;
      all_zero <= 1'b1;
      any_error <= 1'b0;
    end
    else if (w2_valid) begin
      total <= total_next;
      all_zero <= zero_next;
      any_error <= error_next;
    end
  end

  // job entries, one per buffer
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_entry
    always_ff @(posedge clk) begin
      if (a_fire & (write_buffer == buffer[0])) begin
        entry_tile[buffer] <= a_tile.dst_tile;
        entry_compressed[buffer] <= a_tile.dst_compressed;
        entry_line[buffer] <= a_tile.dst_line;
        entry_slot[buffer] <= a_tile.dst_slot;
      end
      if (w1_valid & (w1_buffer == buffer[0])) begin
        for (int row = 0; row < 8; row++) begin
          if (w1_index == 3'(row)) begin
            entry_widths[buffer][8*row +: 8] <= w1_widths;
          end
        end
      end
      if (form & (w2_buffer == buffer[0])) begin
        entry_code[buffer] <= tile_code;
        entry_error[buffer] <= error_next;
      end
    end
  end

  // hand-off
  logic job_take;

  assign job_take = job_valid & job_ready;

  // a job waits until none of its rows is left in the write stages
  assign job_valid = encoding[job_buffer] & ~taken[job_buffer]
                   & ~(b_valid & (b_buffer == job_buffer))
                   & ~(c_valid & (c_buffer == job_buffer));

  always_comb begin
    job.dst_tile = entry_tile[job_buffer];
    job.dst_compressed = entry_compressed[job_buffer];
    job.dst_line = entry_line[job_buffer];
    job.dst_slot = entry_slot[job_buffer];
    job.code = entry_code[job_buffer];
    job.widths = entry_widths[job_buffer];
    job.buffer = job_buffer;
    job.error = entry_error[job_buffer];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 2'b00;
      encoding <= 2'b00;
      taken <= 2'b00;
      job_buffer <= 1'b0;
      read_buffer <= 1'b0;
    end
    else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (a_fire & ~tile_open & (write_buffer == buffer[0])) begin
          pending[buffer] <= 1'b1;
        end
        else if (form & (w2_buffer == buffer[0])) begin
          pending[buffer] <= 1'b0;
        end
        if (form & (w2_buffer == buffer[0])) begin
          encoding[buffer] <= 1'b1;
        end
        else if (job_done & (read_buffer == buffer[0])) begin
          encoding[buffer] <= 1'b0;
        end
        // a cleared or failed tile is taken and released in one cycle
        if (job_done & (read_buffer == buffer[0])) begin
          taken[buffer] <= 1'b0;
        end
        else if (job_take & (job_buffer == buffer[0])) begin
          taken[buffer] <= 1'b1;
        end
      end
      if (job_take) begin
        job_buffer <= ~job_buffer;
      end
      if (job_done) begin
        read_buffer <= ~read_buffer;
      end
    end
  end

endmodule
