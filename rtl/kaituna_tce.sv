module kaituna_tce
  import tce_pkg::*;
#(
  parameter int CODEC_PIPES = 2
) (
  // memory-side clock and reset
  input  logic         mclk,
  input  logic         mresetn,

  // AXI4 manager, read address
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,

  // AXI4 manager, read data
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // AXI4 manager, write address
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,

  // AXI4 manager, write data
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,

  // AXI4 manager, write response
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // configuration clock and reset
  input  logic         hclk,
  input  logic         hresetn,

  // AHB-Lite target
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic         irq,

  // test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int P = CODEC_PIPES;

  // chains are stitched after placement
  assign scan_out = '0;

  // clock roots
  logic m_clk;
  logic h_clk;

  tce_clock_mux u_mclk_mux (
    .clk_func (mclk),
    .clk_test (scan_clk),
    .test_mode(test_mode),
    .clk_out  (m_clk)
  );

  tce_clock_mux u_hclk_mux (
    .clk_func (hclk),
    .clk_test (scan_clk),
    .test_mode(test_mode),
    .clk_out  (h_clk)
  );

  // reset synchronizers, each reset into both domains
  logic m_rstn_m;
  logic h_rstn_h;
  logic h_rstn_m;
  logic m_rstn_h;

  tce_reset_sync u_mrst_m (
    .clk      (m_clk),
    .rst_n_in (mresetn),
    .test_mode(test_mode),
    .rst_n_out(m_rstn_m)
  );

  tce_reset_sync u_hrst_h (
    .clk      (h_clk),
    .rst_n_in (hresetn),
    .test_mode(test_mode),
    .rst_n_out(h_rstn_h)
  );

  tce_reset_sync u_hrst_m (
    .clk      (m_clk),
    .rst_n_in (hresetn),
    .test_mode(test_mode),
    .rst_n_out(h_rstn_m)
  );

  tce_reset_sync u_mrst_h (
    .clk      (h_clk),
    .rst_n_in (mresetn),
    .test_mode(test_mode),
    .rst_n_out(m_rstn_h)
  );

  // the other domain's reset passes two plain flops before live logic sees it
  logic h_rstn_m_live;
  logic m_rstn_h_live;

  tce_bit_sync u_hrst_m_live (
    .clk (m_clk),
    .d   (h_rstn_m),
    .q   (h_rstn_m_live)
  );

  tce_bit_sync u_mrst_h_live (
    .clk (h_clk),
    .d   (m_rstn_h),
    .q   (m_rstn_h_live)
  );

  logic m_reset;
  logic h_reset;
  logic m_abort;
  logic h_engine_reset;

  assign m_reset = ~m_rstn_m;
  assign h_reset = ~h_rstn_h;
  assign m_abort = ~h_rstn_m_live;
  assign h_engine_reset = ~m_rstn_h_live;

  // mclk units take mresetn through synchronizers of their own
  // one synchronizer cannot drive the synchronous reset of every mclk register within a cycle, so the
  // reset is synchronized again beside each unit. Units may leave reset one cycle apart, which is harmless
  // because no traffic starts until a descriptor has crossed the queue.
  localparam int M_UNITS = 5 + 2 * P;
  localparam int UNIT_WALKER = 0;
  localparam int UNIT_CACHE = 1;
  localparam int UNIT_READ = 2;
  localparam int UNIT_MERGE = 3;
  localparam int UNIT_WRITE = 4;
  localparam int UNIT_DECODE = 5;
  localparam int UNIT_ENCODE = 5 + P;

  logic [M_UNITS-1:0] m_rstn_unit;
  logic [M_UNITS-1:0] m_reset_unit;

  for (genvar unit = 0; unit < M_UNITS; unit++) begin : g_mrst
    tce_reset_sync u_sync (
      .clk      (m_clk),
      .rst_n_in (mresetn),
      .test_mode(test_mode),
      .rst_n_out(m_rstn_unit[unit])
    );
  end

  assign m_reset_unit = ~m_rstn_unit;

  // engine state seen from the configuration side
  // the walker decodes busy and draining from its state, so each is registered in mclk before its
  // synchronizer: a decode could glitch into the first stage (sign-off crossings check); the status
  // lags the walker by one mclk cycle
  logic m_busy;
  logic m_draining;
  logic m_busy_q;
  logic m_draining_q;
  logic h_busy;
  logic h_draining;

  always_ff @(posedge m_clk) begin
    if (m_reset_unit[UNIT_WALKER]) begin
      m_busy_q <= 1'b0;
      m_draining_q <= 1'b0;
    end
    else begin
      m_busy_q <= m_busy;
      m_draining_q <= m_draining;
    end
  end

  tce_bit_sync u_busy_sync (
    .clk (h_clk),
    .d   (m_busy_q),
    .q   (h_busy)
  );

  tce_bit_sync u_drain_sync (
    .clk (h_clk),
    .d   (m_draining_q),
    .q   (h_draining)
  );

  // descriptor and completion queues
  logic          h_push_valid;
  logic          h_push_ready;
  desc_t         h_push_desc;
  logic [2:0]    h_queue_level;
  logic          h_backlog_full;
  logic          h_cpl_valid;
  logic          h_cpl_ready;
  logic [7:0]    h_cpl_tag;
  cpl_status_t   h_cpl_status;

  logic          desc_valid;
  logic          desc_ready;
  desc_t         desc;
  logic          done_valid;
  logic          done_ready;
  logic [7:0]    done_tag;
  cpl_status_t   done_status;

  ahb_regs u_ahb_regs (
    .clk          (h_clk),
    .reset        (h_reset),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .irq          (irq),
    .push_valid   (h_push_valid),
    .push_ready   (h_push_ready),
    .push_desc    (h_push_desc),
    .queue_level  (h_queue_level),
    .backlog_full (h_backlog_full),
    .cpl_valid    (h_cpl_valid),
    .cpl_ready    (h_cpl_ready),
    .cpl_tag      (h_cpl_tag),
    .cpl_status   (h_cpl_status),
    .engine_reset (h_engine_reset),
    .engine_busy  (h_busy),
    .engine_drain (h_draining)
  );

  desc_queue u_desc_queue (
    .h_clk        (h_clk),
    .h_clear      (h_reset | h_engine_reset),
    .push_valid   (h_push_valid),
    .push_ready   (h_push_ready),
    .push_desc    (h_push_desc),
    .level        (h_queue_level),
    .backlog_full (h_backlog_full),
    .cpl_valid    (h_cpl_valid),
    .cpl_ready    (h_cpl_ready),
    .cpl_tag      (h_cpl_tag),
    .cpl_status   (h_cpl_status),
    .m_clk        (m_clk),
    .m_clear      (m_reset | m_abort),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc         (desc),
    .done_valid   (done_valid),
    .done_ready   (done_ready),
    .done_tag     (done_tag),
    .done_status  (done_status)
  );

  // walker and metadata cache
  logic          tile_valid;
  logic          tile_ready;
  tile_t         tile;

  logic          ml_req_valid;
  logic          ml_req_ready;
  logic [36:0]   ml_req_line;
  logic          ml_req_dst;
  logic          ml_req_nofill;
  logic          ml_req_prefetch;
  logic          ml_rsp_valid;
  logic [63:0]   ml_rsp_codes;
  logic          ml_rsp_error;

  logic          mt_tile_valid;
  logic [34:0]   mt_tile_sector;
  logic          mt_leave_valid;
  logic [34:0]   mt_leave_sector;
  logic          mt_flush;
  logic          meta_idle;
  logic          meta_error;
  logic          desc_start;
  logic          meta_ready;

  logic          retire_valid;
  logic          retire_error;
  logic          write_idle;
  logic          write_error;
  logic          write_wait;

  tile_walker u_tile_walker (
    .clk            (m_clk),
    .reset          (m_reset_unit[UNIT_WALKER]),
    .abort          (m_abort),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc           (desc),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_tag       (done_tag),
    .done_status    (done_status),
    .busy           (m_busy),
    .draining       (m_draining),
    .desc_start     (desc_start),
    .meta_ready     (meta_ready),
    .ml_req_valid   (ml_req_valid),
    .ml_req_ready   (ml_req_ready),
    .ml_req_line    (ml_req_line),
    .ml_req_dst     (ml_req_dst),
    .ml_req_nofill  (ml_req_nofill),
    .ml_req_prefetch(ml_req_prefetch),
    .ml_rsp_valid   (ml_rsp_valid),
    .ml_rsp_codes   (ml_rsp_codes),
    .ml_rsp_error   (ml_rsp_error),
    .mt_tile_valid  (mt_tile_valid),
    .mt_tile_sector (mt_tile_sector),
    .mt_leave_valid (mt_leave_valid),
    .mt_leave_sector(mt_leave_sector),
    .mt_flush       (mt_flush),
    .meta_idle      (meta_idle),
    .meta_error     (meta_error),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile           (tile),
    .retire_valid   (retire_valid),
    .retire_error   (retire_error),
    .write_idle     (write_idle),
    .write_error    (write_error),
    .write_wait     (write_wait)
  );

  logic          mf_req_valid;
  logic          mf_req_ready;
  logic [34:0]   mf_req_sector;
  logic          mf_rsp_valid;
  logic [255:0]  mf_rsp_data;
  logic          mf_rsp_error;

  logic          cu_valid;
  logic          cu_ready;
  logic [36:0]   cu_line;
  logic [3:0]    cu_slot;
  logic [3:0]    cu_code;
  logic          cu_write;

  logic          wb_valid;
  logic          wb_ready;
  logic [34:0]   wb_sector;
  logic [255:0]  wb_data;
  logic [31:0]   wb_strb;
  logic          wb_done;
  logic          wb_error;

  meta_cache u_meta_cache (
    .clk            (m_clk),
    .reset          (m_reset_unit[UNIT_CACHE]),
    .scan_en        (scan_en),
    .desc_start     (desc_start),
    .meta_ready     (meta_ready),
    .ml_req_valid   (ml_req_valid),
    .ml_req_ready   (ml_req_ready),
    .ml_req_line    (ml_req_line),
    .ml_req_dst     (ml_req_dst),
    .ml_req_nofill  (ml_req_nofill),
    .ml_req_prefetch(ml_req_prefetch),
    .ml_rsp_valid   (ml_rsp_valid),
    .ml_rsp_codes   (ml_rsp_codes),
    .ml_rsp_error   (ml_rsp_error),
    .mt_tile_valid  (mt_tile_valid),
    .mt_tile_sector (mt_tile_sector),
    .mt_leave_valid (mt_leave_valid),
    .mt_leave_sector(mt_leave_sector),
    .mt_flush       (mt_flush),
    .meta_idle      (meta_idle),
    .meta_error     (meta_error),
    .cu_valid       (cu_valid),
    .cu_ready       (cu_ready),
    .cu_line        (cu_line),
    .cu_slot        (cu_slot),
    .cu_code        (cu_code),
    .cu_write       (cu_write),
    .mf_req_valid   (mf_req_valid),
    .mf_req_ready   (mf_req_ready),
    .mf_req_sector  (mf_req_sector),
    .mf_rsp_valid   (mf_rsp_valid),
    .mf_rsp_data    (mf_rsp_data),
    .mf_rsp_error   (mf_rsp_error),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_sector      (wb_sector),
    .wb_data        (wb_data),
    .wb_strb        (wb_strb),
    .wb_done        (wb_done),
    .wb_error       (wb_error)
  );

  // staging banks, four per pipe
  logic                stage_we    [P];
  logic [6:0]          stage_waddr [P];
  logic [255:0]        stage_wdata [P];
  logic                stage_re    [P];
  logic [6:0]          stage_raddr [P];
  logic [255:0]        stage_rdata [P];
  logic [7:0]          stage_free  [P];

  for (genvar pipe = 0; pipe < P; pipe++) begin : g_stage
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      tce_stage_bank u_bank (
        .clk    (m_clk),
        .hold   (scan_en),
        .we     (stage_we[pipe]),
        .waddr  (stage_waddr[pipe]),
        .wdata  (stage_wdata[pipe][bank*64 +: 64]),
        .re     (stage_re[pipe]),
        .raddr  (stage_raddr[pipe]),
        .rdata  (stage_rdata[pipe][bank*64 +: 64])
      );
    end
  end

  // read side
  logic [7:0]          tiles_read [P];
  logic                dj_valid [P];
  logic                dj_ready [P];
  decode_job_t         dj       [P];

  read_ctrl #(.PIPES(P)) u_read_ctrl (
    .clk            (m_clk),
    .reset          (m_reset_unit[UNIT_READ]),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile           (tile),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .mf_req_valid   (mf_req_valid),
    .mf_req_ready   (mf_req_ready),
    .mf_req_sector  (mf_req_sector),
    .mf_rsp_valid   (mf_rsp_valid),
    .mf_rsp_data    (mf_rsp_data),
    .mf_rsp_error   (mf_rsp_error),
    .stage_we       (stage_we),
    .stage_waddr    (stage_waddr),
    .stage_wdata    (stage_wdata),
    .stage_free     (stage_free),
    .job_valid      (dj_valid),
    .job_ready      (dj_ready),
    .job            (dj),
    .tiles_read     (tiles_read)
  );

  // decode pipes
  logic                row_valid [P];
  logic                row_ready [P];
  logic [255:0]        row_data  [P];
  logic [2:0]          row_index [P];
  logic                row_old   [P];
  logic                row_last  [P];
  logic                row_error [P];
  tile_t               row_tile  [P];

  for (genvar pipe = 0; pipe < P; pipe++) begin : g_decode
    decode_pipe u_decode_pipe (
      .clk         (m_clk),
      .reset       (m_reset_unit[UNIT_DECODE + pipe]),
      .job_valid   (dj_valid[pipe]),
      .job_ready   (dj_ready[pipe]),
      .job         (dj[pipe]),
      .stage_re    (stage_re[pipe]),
      .stage_raddr (stage_raddr[pipe]),
      .stage_rdata (stage_rdata[pipe]),
      .stage_free  (stage_free[pipe]),
      .row_valid   (row_valid[pipe]),
      .row_ready   (row_ready[pipe]),
      .row_data    (row_data[pipe]),
      .row_index   (row_index[pipe]),
      .row_old     (row_old[pipe]),
      .row_last    (row_last[pipe]),
      .row_error   (row_error[pipe]),
      .row_tile    (row_tile[pipe])
    );
  end

  // merge buffers and width analysis
  logic                ej_valid [P];
  logic                ej_ready [P];
  encode_job_t         ej       [P];
  logic                mb_re    [P];
  logic [2:0]          mb_row   [P];
  logic [255:0]        mb_rdata [P];
  logic                ej_done  [P];

  merge_ctrl #(.PIPES(P)) u_merge_ctrl (
    .clk        (m_clk),
    .reset      (m_reset_unit[UNIT_MERGE]),
    .scan_en    (scan_en),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_data   (row_data),
    .row_index  (row_index),
    .row_old    (row_old),
    .row_last   (row_last),
    .row_error  (row_error),
    .row_tile   (row_tile),
    .job_valid  (ej_valid),
    .job_ready  (ej_ready),
    .job        (ej),
    .mb_re      (mb_re),
    .mb_row     (mb_row),
    .mb_rdata   (mb_rdata),
    .job_done   (ej_done)
  );

  // encode pipes
  logic                sec_valid [P];
  logic                sec_ready [P];
  logic [34:0]         sec_addr  [P];
  logic [255:0]        sec_data  [P];
  logic                res_valid [P];
  logic                res_ready [P];
  tile_result_t        res       [P];

  for (genvar pipe = 0; pipe < P; pipe++) begin : g_encode
    encode_pipe u_encode_pipe (
      .clk        (m_clk),
      .reset      (m_reset_unit[UNIT_ENCODE + pipe]),
      .job_valid  (ej_valid[pipe]),
      .job_ready  (ej_ready[pipe]),
      .job        (ej[pipe]),
      .mb_re      (mb_re[pipe]),
      .mb_row     (mb_row[pipe]),
      .mb_rdata   (mb_rdata[pipe]),
      .job_done   (ej_done[pipe]),
      .sec_valid  (sec_valid[pipe]),
      .sec_ready  (sec_ready[pipe]),
      .sec_addr   (sec_addr[pipe]),
      .sec_data   (sec_data[pipe]),
      .res_valid  (res_valid[pipe]),
      .res_ready  (res_ready[pipe]),
      .res        (res[pipe])
    );
  end

  // write side
  write_ctrl #(.PIPES(P)) u_write_ctrl (
    .clk            (m_clk),
    .reset          (m_reset_unit[UNIT_WRITE]),
    .sec_valid      (sec_valid),
    .sec_ready      (sec_ready),
    .sec_addr       (sec_addr),
    .sec_data       (sec_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res            (res),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .cu_valid       (cu_valid),
    .cu_ready       (cu_ready),
    .cu_line        (cu_line),
    .cu_slot        (cu_slot),
    .cu_code        (cu_code),
    .cu_write       (cu_write),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_sector      (wb_sector),
    .wb_data        (wb_data),
    .wb_strb        (wb_strb),
    .wb_done        (wb_done),
    .wb_error       (wb_error),
    .retire_valid   (retire_valid),
    .retire_error   (retire_error),
    .write_idle     (write_idle),
    .write_error    (write_error),
    .write_wait     (write_wait),
    .tiles_read     (tiles_read)
  );

endmodule
