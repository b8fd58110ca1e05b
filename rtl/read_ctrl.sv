module read_ctrl
  import tce_pkg::*;
#(
  parameter int PIPES = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         tile_valid,
  output logic         tile_ready,
  input  tile_t        tile,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         mf_req_valid,
  output logic         mf_req_ready,
  input  logic [34:0]  mf_req_sector,
  output logic         mf_rsp_valid,
  output logic [255:0] mf_rsp_data,
  output logic         mf_rsp_error,
  output logic         stage_we    [PIPES],
  output logic [6:0]   stage_waddr [PIPES],
  output logic [255:0] stage_wdata [PIPES],
  input  logic [7:0]   stage_free  [PIPES],
  output logic         job_valid   [PIPES],
  input  logic         job_ready   [PIPES],
  output decode_job_t  job         [PIPES],
  output logic [7:0]   tiles_read  [PIPES]
);

  // 24 tiles a pipe cover 160 cycles of read latency at one tile per 8 cycles of a pipe
  localparam int QUEUE_BITS = 5;
  localparam int QUEUE_DEPTH = 24;
  localparam logic [7:0] RING_BEATS = 8'd128;
  localparam logic [QUEUE_BITS-1:0] QUEUE_LAST = QUEUE_BITS'(QUEUE_DEPTH - 1);

  typedef struct packed {
    tile_t      tile;
    logic [3:0] old_beats;
    logic [3:0] src_beats;
    logic [4:0] beats;
  } issue_t;

  // the source address is spent once its AR is out, so the queue leaves out src_tile, the top field of tile_t
  typedef struct packed {
    logic [$bits(tile_t)-33:0] tile;
    logic [4:0]                beats;
  } flight_t;

  localparam int FLIGHT_BITS = $bits(flight_t);
  localparam int LANE_BITS = 8;
  localparam int LANES = (FLIGHT_BITS + LANE_BITS - 1) / LANE_BITS;

  // only the ID bits that differ between fills and pipes, the sector address and the low length bits
  typedef struct packed {
    logic        fill;
    logic [1:0]  pipe;
    logic [34:0] sector;
    logic [3:0]  len;
  } request_t;

  function automatic logic [3:0] code_beats(input logic [3:0] code);
    if (code == CODE_RAW) begin
      return 4'd8;
    end
    return code[3] ? 4'd0 : code;
  endfunction

  function automatic logic code_reserved(input logic [3:0] code);
    return code > CODE_RAW;
  endfunction

  function automatic logic tile_error(input tile_t value);
    return code_reserved(value.src_code) || (value.edge_tile && code_reserved(value.dst_code));
  endfunction

  function automatic logic [3:0] old_beats_of(input tile_t value);
    return (value.edge_tile && !tile_error(value)) ? code_beats(value.dst_code) : 4'd0;
  endfunction

  function automatic logic [3:0] src_beats_of(input tile_t value);
    return tile_error(value) ? 4'd0 : code_beats(value.src_code);
  endfunction

  // tile input
  issue_t arriving;
  issue_t issue;
  logic   issue_valid;
  logic   issue_done;

  always_comb begin
    arriving.tile = tile;
    arriving.old_beats = old_beats_of(tile);
    arriving.src_beats = src_beats_of(tile);
    arriving.beats = {1'b0, arriving.old_beats} + {1'b0, arriving.src_beats};
  end

  tce_skid #(
    .WIDTH ($bits(issue_t))
  ) u_tile_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (tile_valid),
    .in_ready  (tile_ready),
    .in_data   (arriving),
    .out_valid (issue_valid),
    .out_ready (issue_done),
    .out_data  (issue)
  );

  // fill requests
  logic        fill_valid;
  logic        fill_grant;
  logic [34:0] fill_sector;

  tce_skid #(
    .WIDTH (35)
  ) u_fill_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (mf_req_valid),
    .in_ready  (mf_req_ready),
    .in_data   (mf_req_sector),
    .out_valid (fill_valid),
    .out_ready (fill_grant),
    .out_data  (fill_sector)
  );

  // staging space of the current pipe
  logic [1:0] pipe;
  logic [7:0] room       [PIPES];
  logic       queue_full [PIPES];
  logic [7:0] pipe_room;
  logic       pipe_full;

  always_comb begin
    pipe_room = room[0];
    pipe_full = queue_full[0];
    for (int index = 1; index < PIPES; index++) begin
      if (pipe == 2'(index)) begin
        pipe_room = room[index];
        pipe_full = queue_full[index];
      end
    end
  end

  // reserve, then old burst, then source burst
  logic reserved;
  logic old_sent;
  logic reserve;
  logic held;
  logic pick_old;
  logic old_request;
  logic src_request;
  logic data_request;
  logic data_grant;
  logic old_left;
  logic src_left;

  assign reserve = issue_valid && !reserved && !pipe_full && pipe_room >= {3'b000, issue.beats};
  assign held = reserved || reserve;
  assign pick_old = issue.old_beats != 4'd0 && !old_sent;
  assign old_request = issue_valid && held && pick_old;
  assign src_request = issue_valid && held && !pick_old && issue.src_beats != 4'd0;
  assign data_request = old_request || src_request;
  assign old_left = pick_old && !(data_grant && old_request);
  assign src_left = issue.src_beats != 4'd0 && !(data_grant && src_request);
  assign issue_done = issue_valid && held && !old_left && !src_left;

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe <= '0;
      reserved <= 1'b0;
      old_sent <= 1'b0;
    end else if (issue_done) begin
      pipe <= (pipe == 2'(PIPES - 1)) ? 2'd0 : pipe + 2'd1;
      reserved <= 1'b0;
      old_sent <= 1'b0;
    end else begin
      reserved <= held;
      old_sent <= old_sent || (data_grant && old_request);
    end
  end

  // address channel, fills and data bursts take turns
  logic     ar_ready;
  logic     last_fill;
  request_t data_ar;
  request_t fill_ar;
  request_t ar_in;
  request_t ar_out;

  assign fill_grant = ar_ready && fill_valid && (!data_request || !last_fill);
  assign data_grant = ar_ready && data_request && !fill_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_fill <= 1'b0;
    end else if (fill_grant) begin
      last_fill <= 1'b1;
    end else if (data_grant) begin
      last_fill <= 1'b0;
    end
  end

  always_comb begin
    data_ar.fill = 1'b0;
    data_ar.pipe = pipe;
    data_ar.sector = {pick_old ? issue.tile.dst_tile : issue.tile.src_tile, 3'b000};
    data_ar.len = (pick_old ? issue.old_beats : issue.src_beats) - 4'd1;
    fill_ar.fill = 1'b1;
    fill_ar.pipe = 2'b00;
    fill_ar.sector = fill_sector;
    fill_ar.len = 4'h0;
    ar_in = fill_grant ? fill_ar : data_ar;
  end

  tce_skid #(
    .WIDTH ($bits(request_t)),
    .CLEAR (1'b1)
  ) u_ar_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (fill_grant || data_grant),
    .in_ready  (ar_ready),
    .in_data   (ar_in),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  (ar_out)
  );

  assign m_axi_arid = ar_out.fill ? ARID_META : {2'b00, ar_out.pipe};
  assign m_axi_araddr = {ar_out.sector, 5'h00};
  assign m_axi_arlen = {4'h0, ar_out.len};
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;

  // read data, registered at the port
  logic         r_valid;
  logic [3:0]   r_id;
  logic [255:0] r_data;
  logic         r_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axi_rready <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      r_valid <= m_axi_rvalid && m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_id <= m_axi_rid;
    r_data <= m_axi_rdata;
    r_error <= m_axi_rresp != 2'b00;
  end

  assign mf_rsp_valid = r_valid && r_id == ARID_META;
  assign mf_rsp_data = r_data;
  assign mf_rsp_error = r_error;

  // per pipe ring and tiles in flight
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    logic         current;
    logic         land;
    logic [7:0]   landed;
    logic [127:0] beat_error;
    logic [7:0]   free_seen;
    logic [7:0]   free_prev;
    logic [7:0]   room_base;
    logic [7:0]   room_after;
    flight_t      flight_entry;
    flight_t      head;
    tile_t        head_tile;
    logic         head_empty;
    logic [7:0]   head_addr;
    logic [7:0]   head_landed;
    logic         complete;
    logic         advance;
    logic [2:0]   block;
    logic [2:0]   next_block;
    logic [31:0]  window;
    logic [15:0]  beat_mask;
    logic         rresp_error;
    logic         valid_q;
    decode_job_t  job_q;

    assign current = pipe == 2'(p);

    // beats of one ID land in reservation order
    assign land = r_valid && r_id == 4'(p);
    assign stage_we[p] = land;
    assign stage_waddr[p] = landed[6:0];
    assign stage_wdata[p] = r_data;

    always_ff @(posedge clk) begin
      if (reset) begin
        landed <= '0;
      end else if (land) begin
        landed <= landed + 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (land) begin
        beat_error[landed[6:0]] <= r_error;
      end
    end

    // free space follows the consumed count with two cycles of delay
    always_ff @(posedge clk) begin
      free_seen <= stage_free[p];
      free_prev <= free_seen;
    end

    assign room_base = room[p] + (free_seen - free_prev);
    assign room_after = room_base - {3'b000, issue.beats};

    always_ff @(posedge clk) begin
      if (reset) begin
        room[p] <= RING_BEATS;
      end else if (reserve && current) begin
        room[p] <= room_after;
      end else begin
        room[p] <= room_base;
      end
    end

    // tiles in flight
    flight_t               flight_mem [QUEUE_DEPTH];
    logic                  push;
    logic [QUEUE_BITS-1:0] write_addr;
    logic                  write_wrap;
    logic [QUEUE_BITS-1:0] read_addr;
    logic                  read_wrap;
    logic [QUEUE_BITS-1:0] read_next;
    logic [QUEUE_BITS-1:0] lane_addr [LANES];

    assign flight_entry.tile = issue.tile[$bits(tile_t)-33:0];
    assign flight_entry.beats = issue.beats;

    assign head_empty = write_addr == read_addr && write_wrap == read_wrap;
    assign queue_full[p] = write_addr == read_addr && write_wrap != read_wrap;
    assign push = reserve && current && !queue_full[p];
    assign read_next = read_addr == QUEUE_LAST ? '0 : read_addr + 1'b1;

    always_ff @(posedge clk) begin
      if (reset) begin
        write_addr <= '0;
        write_wrap <= 1'b0;
        read_addr <= '0;
        read_wrap <= 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          lane_addr[lane] <= '0;
        end
      end else begin
        if (push) begin
          write_addr <= write_addr == QUEUE_LAST ? '0 : write_addr + 1'b1;
          write_wrap <= write_wrap ^ (write_addr == QUEUE_LAST);
        end
        if (advance) begin
          read_addr <= read_next;
          read_wrap <= read_wrap ^ (read_addr == QUEUE_LAST);
          for (int lane = 0; lane < LANES; lane++) begin
            lane_addr[lane] <= read_next;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        flight_mem[write_addr] <= flight_entry;
      end
    end

    // Each byte lane of the head word is selected by its own copy of the read address, so that a copy
    // drives about 200 mux inputs where one address drove 1,500. Synthesis must keep the copies apart.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int LOW = lane * LANE_BITS;
      localparam int WIDTH = lane == LANES - 1 ? FLIGHT_BITS - LOW : LANE_BITS;

      assign head[LOW +: WIDTH] = flight_mem[lane_addr[lane]][LOW +: WIDTH];
    end

    assign head_tile = {32'h0, head.tile};

    // oldest tile is complete once all its beats have landed
    assign head_landed = landed - head_addr;
    assign complete = !head_empty && head_landed >= {3'b000, head.beats};
    assign advance = complete && (!valid_q || job_ready[p]);

    // response errors over the beats of the tile
    assign block = head_addr[6:4];
    assign next_block = block + 3'd1;
    assign window = {beat_error[{next_block, 4'h0} +: 16], beat_error[{block, 4'h0} +: 16]} >> head_addr[3:0];

    always_comb begin
      for (int beat = 0; beat < 16; beat++) begin
        beat_mask[beat] = 5'(beat) < head.beats;
      end
    end

    assign rresp_error = |(window[15:0] & beat_mask);

    // tiles with every beat landed
    // The count follows advance a cycle late, because advance ends the slowest path of the pipe (the
    // flight queue head into its beat compare). A late count only lengthens the write wait.
    logic advance_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        advance_q <= 1'b0;
        tiles_read[p] <= '0;
      end else begin
        advance_q <= advance;
        tiles_read[p] <= tiles_read[p] + 8'(advance_q);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
        head_addr <= '0;
      end else if (advance) begin
        valid_q <= 1'b1;
        head_addr <= head_addr + {3'b000, head.beats};
      end else if (job_ready[p]) begin
        valid_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        job_q.tile <= head_tile;
        job_q.old_beats <= old_beats_of(head_tile);
        job_q.src_beats <= src_beats_of(head_tile);
        job_q.stage_addr <= head_addr[6:0];
        job_q.error <= tile_error(head_tile) || rresp_error;
      end
    end

    assign job_valid[p] = valid_q;
    assign job[p] = job_q;
  end

endmodule
