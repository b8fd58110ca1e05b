module write_ctrl
  import tce_pkg::*;
#(
  parameter int PIPES = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         sec_valid [PIPES],
  output logic         sec_ready [PIPES],
  input  logic [34:0]  sec_addr  [PIPES],
  input  logic [255:0] sec_data  [PIPES],
  input  logic         res_valid [PIPES],
  output logic         res_ready [PIPES],
  input  tile_result_t res       [PIPES],
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  output logic         cu_valid,
  input  logic         cu_ready,
  output logic [36:0]  cu_line,
  output logic [3:0]   cu_slot,
  output logic [3:0]   cu_code,
  output logic         cu_write,
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [34:0]  wb_sector,
  input  logic [255:0] wb_data,
  input  logic [31:0]  wb_strb,
  output logic         wb_done,
  output logic         wb_error,
  output logic         retire_valid,
  output logic         retire_error,
  output logic         write_idle,
  output logic         write_error,
  input  logic         write_wait,
  input  logic [7:0]   tiles_read [PIPES]
);

  localparam int SOURCES = PIPES + 1;
  localparam int RESULT_BITS = $bits(tile_result_t);
  localparam logic [8:0] MAX_OUTSTANDING = 9'h1FF;

  // a pipe item is a sector or, after the tile's last sector, its result
  typedef struct packed {
    logic         result;
    logic [34:0]  addr;
    logic [255:0] data;
  } item_t;

  // write IDs differ only between tile sectors and metadata write-back
  typedef struct packed {
    logic        meta;
    logic [34:0] sector;
  } address_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strb;
  } beat_t;

  typedef struct packed {
    logic [36:0] line;
    logic [3:0]  slot;
    logic [3:0]  code;
    logic        write;
  } update_t;

  logic [SOURCES-1:0] sector_request;
  logic [SOURCES-1:0] sector_grant;
  logic [PIPES-1:0]   result_request;
  logic [PIPES-1:0]   result_grant;
  logic [1:0]         result_turn;
  logic               aw_ready;
  logic               w_ready;
  logic               cu_full;
  logic               cu_empty;
  logic [8:0]         data_outstanding;
  logic [8:0]         meta_outstanding;
  logic               data_room;
  logic               meta_room;
  logic [PIPES-1:0]   write_open;

  assign data_room = data_outstanding != MAX_OUTSTANDING;
  assign meta_room = meta_outstanding != MAX_OUTSTANDING;

  // pipe inputs
  item_t              head       [PIPES];
  logic               head_result [PIPES];
  logic [34:0]        head_addr   [PIPES];
  logic [255:0]       head_data   [PIPES];
  logic [PIPES-1:0]   head_valid;

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    item_t arriving;
    logic  in_ready;

    // a result waiting together with a sector is the older of the two
    always_comb begin
      arriving.result = res_valid[p];
      arriving.addr = sec_addr[p];
      arriving.data = sec_data[p];
      if (res_valid[p]) begin
        arriving.data[RESULT_BITS-1:0] = res[p];
      end
    end

    assign res_ready[p] = in_ready;
    assign sec_ready[p] = in_ready && !res_valid[p];

    tce_skid #(
      .WIDTH ($bits(item_t))
    ) u_pipe_skid (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (sec_valid[p] || res_valid[p]),
      .in_ready  (in_ready),
      .in_data   (arriving),
      .out_valid (head_valid[p]),
      .out_ready (sector_grant[p] || result_grant[p]),
      .out_data  (head[p])
    );

    assign {head_result[p], head_addr[p], head_data[p]} = head[p];
    assign sector_request[p] = head_valid[p] && !head_result[p] && data_room && write_open[p];
    assign result_request[p] = head_valid[p] && head_result[p] && result_turn == 2'(p);
  end

  // AXI leaves a write unordered against an earlier read that is still outstanding, so on the walker's
  // request the sectors of a tile wait until every earlier tile of the other pipes has all its read beats.
  // Tiles are handed out in turn from pipe 0, so tile k of pipe p follows k tiles of each later pipe and
  // k + 1 of each earlier one.
  logic [7:0] tiles_written [PIPES];
  logic [7:0] tiles_seen    [PIPES];

  // read counts only grow, so a late copy is safe
  always_ff @(posedge clk) begin
    for (int index = 0; index < PIPES; index++) begin
      if (reset) begin
        tiles_seen[index] <= '0;
      end else begin
        tiles_seen[index] <= tiles_read[index];
      end
    end
  end

  for (genvar p = 0; p < PIPES; p++) begin : g_order
    logic [PIPES-1:0] read_before;

    for (genvar other = 0; other < PIPES; other++) begin : g_other
      if (other == p) begin : g_own
        assign read_before[other] = 1'b1;
      end
      else begin : g_another
        logic [7:0] ahead;

        assign ahead = tiles_seen[other] - tiles_written[p];
        assign read_before[other] = !ahead[7] && ((other > p) || (ahead != 8'd0));
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        tiles_written[p] <= '0;
        write_open[p] <= 1'b1;
      end else begin
        tiles_written[p] <= tiles_written[p] + 8'(result_grant[p]);

        // closed for the cycle in which the count moves on to the next tile
        write_open[p] <= !write_wait || (PIPES == 1) || (&read_before && !result_grant[p]);
      end
    end
  end

  // metadata write-back input
  logic         wb_held;
  logic         wb_take;
  logic         wb_grant;
  logic [34:0]  wb_held_sector;
  logic [255:0] wb_held_data;
  logic [31:0]  wb_held_strb;

  assign wb_take = wb_valid && wb_ready;
  assign wb_grant = sector_grant[SOURCES-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_held <= 1'b0;
      wb_ready <= 1'b0;
    end else begin
      wb_held <= wb_take || (wb_held && !wb_grant);
      wb_ready <= !(wb_take || (wb_held && !wb_grant));
    end
  end

  always_ff @(posedge clk) begin
    if (wb_ready) begin
      wb_held_sector <= wb_sector;
      wb_held_data <= wb_data;
      wb_held_strb <= wb_strb;
    end
  end

  assign sector_request[SOURCES-1] = wb_held && meta_room;

  // sectors and write-backs in turn, address and data together
  tce_arbiter #(
    .SOURCES (SOURCES)
  ) u_sector_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (sector_request),
    .enable  (aw_ready && w_ready),
    .grant   (sector_grant)
  );

  address_t aw_in;
  address_t aw_out;
  beat_t    w_in;
  beat_t    w_out;
  logic     sector_issue;

  assign sector_issue = |sector_grant;

  always_comb begin
    aw_in.meta = wb_grant;
    aw_in.sector = {35{wb_grant}} & wb_held_sector;
    w_in.data = {256{wb_grant}} & wb_held_data;
    w_in.strb = {32{wb_grant}} & wb_held_strb;
    for (int index = 0; index < PIPES; index++) begin
      aw_in.sector = aw_in.sector | ({35{sector_grant[index]}} & head_addr[index]);
      w_in.data = w_in.data | ({256{sector_grant[index]}} & head_data[index]);
      w_in.strb = w_in.strb | {32{sector_grant[index]}};
    end
  end

  tce_skid #(
    .WIDTH ($bits(address_t)),
    .CLEAR (1'b1)
  ) u_aw_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (sector_issue),
    .in_ready  (aw_ready),
    .in_data   (aw_in),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  (aw_out)
  );

  tce_skid #(
    .WIDTH ($bits(beat_t))
  ) u_w_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (sector_issue),
    .in_ready  (w_ready),
    .in_data   (w_in),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  (w_out)
  );

  assign m_axi_awid = aw_out.meta ? AWID_META : AWID_DATA;
  assign m_axi_awaddr = {aw_out.sector, 5'h00};
  assign m_axi_awlen = 8'h00;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;
  assign m_axi_wdata = w_out.data;
  assign m_axi_wstrb = w_out.strb;
  assign m_axi_wlast = 1'b1;

  // tile results
  tile_result_t picked;
  update_t      update;
  update_t      update_out;

  // Results are taken in the order in which the read controller handed the
  // tiles to the pipes, so code updates reach the cache in raster order. The
  // cache keeps one line open for updates, and two pipes retiring tiles of
  // different lines would make it reopen that line on every result.
  assign result_grant = cu_full ? '0 : result_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_turn <= '0;
    end else if (|result_grant) begin
      result_turn <= (result_turn == 2'(PIPES - 1)) ? 2'd0 : result_turn + 2'd1;
    end
  end

  always_comb begin
    picked = '0;
    for (int index = 0; index < PIPES; index++) begin
      picked = picked | ({RESULT_BITS{result_grant[index]}} & head_data[index][RESULT_BITS-1:0]);
    end
    update.line = picked.dst_line;
    update.slot = picked.dst_slot;
    update.code = picked.code;
    update.write = !picked.error;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= |result_grant;
    end
  end

  always_ff @(posedge clk) begin
    retire_error <= picked.error;
  end

  tce_fifo #(
    .WIDTH     ($bits(update_t)),
    .ADDR_BITS (2)
  ) u_update_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (|result_grant && picked.dst_compressed),
    .push_data (update),
    .full      (cu_full),
    .pop       (cu_ready),
    .pop_data  (update_out),
    .empty     (cu_empty)
  );

  assign cu_valid = !cu_empty;
  assign cu_line = update_out.line;
  assign cu_slot = update_out.slot;
  assign cu_code = update_out.code;
  assign cu_write = update_out.write;

  // write responses, registered at the port
  logic       b_valid;
  logic [3:0] b_id;
  logic       b_error;
  logic       b_data;
  logic       b_meta;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axi_bready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      b_valid <= m_axi_bvalid && m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_id <= m_axi_bid;
    b_error <= m_axi_bresp != 2'b00;
  end

  assign b_data = b_valid && b_id == AWID_DATA;
  assign b_meta = b_valid && b_id == AWID_META;
  assign write_error = b_data && b_error;
  assign wb_done = b_meta;
  assign wb_error = b_meta && b_error;

  // responses still owed, counted from the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      data_outstanding <= '0;
      meta_outstanding <= '0;
    end else begin
      data_outstanding <= data_outstanding + 9'((sector_issue && !wb_grant) ? 1 : 0) - 9'((b_data && data_outstanding != '0) ? 1 : 0);
      meta_outstanding <= meta_outstanding + 9'(wb_grant ? 1 : 0) - 9'((b_meta && meta_outstanding != '0) ? 1 : 0);
    end
  end

  always_comb begin
    write_idle = !wb_held && !m_axi_awvalid && !m_axi_wvalid && cu_empty;
    write_idle = write_idle && data_outstanding == '0 && meta_outstanding == '0;
    for (int index = 0; index < PIPES; index++) begin
      write_idle = write_idle && !head_valid[index];
    end
  end

endmodule
