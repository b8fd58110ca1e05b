module encode_pipe
  import tce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         job_valid,
  output logic         job_ready,
  input  encode_job_t  job,
  output logic         mb_re,
  output logic [2:0]   mb_row,
  input  logic [255:0] mb_rdata,
  output logic         job_done,
  output logic         sec_valid,
  input  logic         sec_ready,
  output logic [34:0]  sec_addr,
  output logic [255:0] sec_data,
  output logic         res_valid,
  input  logic         res_ready,
  output tile_result_t res
);

  // result queue, one entry per accepted job
  tile_result_t result_entry [4];
  logic [31:0]  result_tile  [4];
  logic [3:0]   result_done;
  logic [1:0]   result_head;
  logic [1:0]   result_tail;
  logic [2:0]   result_count;

  // read stage
  logic         reading;
  logic [2:0]   read_row;
  logic [63:0]  read_widths;
  logic         read_raw;
  logic [1:0]   read_tag;

  logic job_take;
  logic job_rows;
  logic credit;
  logic read_go;

  assign job_rows = ~job.error & (job.code != CODE_CLEARED);
  assign job_ready = ~reading & (result_count != 3'd4);
  assign job_take = job_valid & job_ready;

  // the first row is read in the cycle the job is taken, so that a buffer
  // written in one cycle is read in the next
  assign read_go = credit & (reading | (job_take & job_rows));
  assign mb_re = read_go;
  assign mb_row = reading ? read_row : 3'd0;
  assign job_done = (read_go & (mb_row == 3'd7)) | (job_take & ~job_rows);

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_row <= 3'd0;
    end
    else if (job_take & job_rows) begin
      reading <= 1'b1;
      read_row <= {2'b00, read_go};
    end
    else if (read_go) begin
      reading <= (read_row != 3'd7);
      read_row <= read_row + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      read_widths <= job.widths;
      read_raw <= (job.code == CODE_RAW);
      read_tag <= result_tail;
    end
  end

  // read in flight
  logic       fetch_valid;
  logic [7:0] fetch_widths;
  logic       fetch_raw;
  logic       fetch_last;
  logic [1:0] fetch_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end
    else begin
      fetch_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      fetch_widths <= reading ? read_widths[8*read_row +: 8] : job.widths[7:0];
      fetch_raw <= reading ? read_raw : (job.code == CODE_RAW);
      fetch_last <= (mb_row == 3'd7);
      fetch_tag <= reading ? read_tag : result_tail;
    end
  end

  // row register and skid for the macro output
  logic         main_valid;
  logic [255:0] main_data;
  logic [7:0]   main_widths;
  logic         main_raw;
  logic         main_last;
  logic [1:0]   main_tag;

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [7:0]   skid_widths;
  logic         skid_raw;
  logic         skid_last;
  logic [1:0]   skid_tag;

  logic e2_valid;
  logic e2_load;
  logic e3_go;
  logic main_pop;
  logic main_free;
  logic [1:0] held;

  assign e2_load = ~e2_valid | e3_go;
  assign main_pop = main_valid & e2_load;
  assign main_free = ~main_valid | e2_load;

  // reads are issued against the two row slots, counting the one in flight
  assign held = 2'(main_valid) + 2'(skid_valid) + 2'(fetch_valid) - 2'(main_pop);
  assign credit = (held <= 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (main_free) begin
      main_valid <= skid_valid | fetch_valid;
      skid_valid <= skid_valid & fetch_valid;
    end
    else begin
      skid_valid <= skid_valid | fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free & skid_valid) begin
      main_data <= skid_data;
      main_widths <= skid_widths;
      main_raw <= skid_raw;
      main_last <= skid_last;
      main_tag <= skid_tag;
    end
    else if (main_free) begin
      main_data <= mb_rdata;
      main_widths <= fetch_widths;
      main_raw <= fetch_raw;
      main_last <= fetch_last;
      main_tag <= fetch_tag;
    end
    if (fetch_valid & (skid_valid | ~main_free)) begin
      skid_data <= mb_rdata;
      skid_widths <= fetch_widths;
      skid_raw <= fetch_raw;
      skid_last <= fetch_last;
      skid_tag <= fetch_tag;
    end
  end

  // row packing
  logic [263:0] packed_row;
  logic [5:0]   packed_length;

  encode_pack u_encode_pack (
    .row        (main_data),
    .widths     (main_widths),
    .raw        (main_raw),
    .packed_row (packed_row),
    .length     (packed_length)
  );

  logic [263:0] e2_bytes;
  logic [5:0]   e2_length;
  logic         e2_last;
  logic [1:0]   e2_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      e2_valid <= 1'b0;
    end
    else if (e2_load) begin
      e2_valid <= main_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (main_pop) begin
      e2_bytes <= packed_row;
      e2_length <= packed_length;
      e2_last <= main_last;
      e2_tag <= main_tag;
    end
  end

  // sector queue
  logic [255:0] sector_data [3];
  logic [34:0]  sector_addr [3];
  logic         sector_last [3];
  logic [1:0]   sector_tag  [3];
  logic [1:0]   sector_head;
  logic [1:0]   sector_count;

  function automatic logic [1:0] wrap3(input logic [2:0] value);
    return (value >= 3'd3) ? 2'(value - 3'd3) : value[1:0];
  endfunction

  // append the row at the fill point of the open sector
  logic [4:0]   fill;
  logic [255:0] partial;
  logic [2:0]   tile_sector;
  logic [511:0] shifted;
  logic [511:0] combined;
  logic [6:0]   fill_end;
  logic         push_low;
  logic         push_high;

  assign e3_go = e2_valid & (sector_count <= 2'd1);

  always_comb begin
    shifted = {248'd0, e2_bytes};
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (fill[bit_index]) begin
        shifted = shifted << (8 << bit_index);
      end
    end
  end

  assign combined = shifted | {256'd0, partial};
  assign fill_end = {2'b00, fill} + {1'b0, e2_length};
  assign push_low = e3_go & (e2_last | (fill_end >= 7'd32));
  assign push_high = e3_go & ((fill_end == 7'd64) | (e2_last & (fill_end > 7'd32)));

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= 5'd0;
      partial <= 256'd0;
      tile_sector <= 3'd0;
    end
    else if (e3_go) begin
      if (e2_last | (fill_end == 7'd64)) begin
        fill <= 5'd0;
        partial <= 256'd0;
      end
      else if (fill_end >= 7'd32) begin
        fill <= 5'(fill_end - 7'd32);
        partial <= combined[511:256];
      end
      else begin
        fill <= fill_end[4:0];
        partial <= combined[255:0];
      end
      if (e2_last) begin
        tile_sector <= 3'd0;
      end
      else begin
        tile_sector <= tile_sector + 3'(push_low) + 3'(push_high);
      end
    end
  end

  logic [1:0] tail_low;
  logic [1:0] tail_high;
  logic       sector_pop;

  assign tail_low = wrap3({1'b0, sector_head} + {1'b0, sector_count});
  assign tail_high = wrap3({1'b0, tail_low} + 3'd1);
  assign sector_pop = sec_valid & sec_ready;

  for (genvar entry = 0; entry < 3; entry++) begin : g_sector
    always_ff @(posedge clk) begin
      if (push_low & (tail_low == entry)) begin
        sector_data[entry] <= combined[255:0];
        sector_addr[entry] <= {result_tile[e2_tag], tile_sector};
        sector_last[entry] <= e2_last & ~push_high;
        sector_tag[entry] <= e2_tag;
      end
      else if (push_high & (tail_high == entry)) begin
        sector_data[entry] <= combined[511:256];
        sector_addr[entry] <= {result_tile[e2_tag], tile_sector + 3'd1};
        sector_last[entry] <= e2_last;
        sector_tag[entry] <= e2_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sector_head <= 2'd0;
      sector_count <= 2'd0;
    end
    else begin
      if (sector_pop) begin
        sector_head <= wrap3({1'b0, sector_head} + 3'd1);
      end
      sector_count <= sector_count + 2'(push_low) + 2'(push_high) - 2'(sector_pop);
    end
  end

  assign sec_valid = (sector_count != 2'd0);
  assign sec_data = sector_data[sector_head];
  assign sec_addr = sector_addr[sector_head];

  // results leave in job order once the last sector is taken
  logic result_pop;

  assign res_valid = (result_count != 3'd0) & result_done[result_head];
  assign res = result_entry[result_head];
  assign result_pop = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (job_take) begin
      result_entry[result_tail] <= {job.dst_compressed, job.dst_line, job.dst_slot, job.code, job.error};
      result_tile[result_tail] <= job.dst_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_done <= 4'd0;
      result_head <= 2'd0;
      result_tail <= 2'd0;
      result_count <= 3'd0;
    end
    else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (job_take & (result_tail == 2'(entry))) begin
          result_done[entry] <= ~job_rows;
        end
        else if (sector_pop & sector_last[sector_head] & (sector_tag[sector_head] == 2'(entry))) begin
          result_done[entry] <= 1'b1;
        end
        else if (result_pop & (result_head == 2'(entry))) begin
          result_done[entry] <= 1'b0;
        end
      end
      if (job_take) begin
        result_tail <= result_tail + 2'd1;
      end
      if (result_pop) begin
        result_head <= result_head + 2'd1;
      end
      result_count <= result_count + 3'(job_take) - 3'(result_pop);
    end
  end

endmodule
