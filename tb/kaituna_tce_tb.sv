module kaituna_tce_tb;
  import tce_model_pkg::*;
  import tce_bench_pkg::*;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_SRC_BASE   = 12'h010;
  localparam logic [11:0] REG_SRC_META   = 12'h014;
  localparam logic [11:0] REG_SRC_PITCH  = 12'h018;
  localparam logic [11:0] REG_SRC_ORIGIN = 12'h01C;
  localparam logic [11:0] REG_DST_BASE   = 12'h020;
  localparam logic [11:0] REG_DST_META   = 12'h024;
  localparam logic [11:0] REG_DST_PITCH  = 12'h028;
  localparam logic [11:0] REG_DST_ORIGIN = 12'h02C;
  localparam logic [11:0] REG_EXTENT     = 12'h030;
  localparam logic [11:0] REG_FORMAT     = 12'h034;
  localparam logic [11:0] REG_DOORBELL   = 12'h038;
  localparam logic [11:0] REG_COMPLETION = 12'h03C;

  localparam int STATUS_BUSY         = 0;
  localparam int STATUS_ENGINE_RESET = 1;
  localparam int STATUS_DRAINING     = 2;
  localparam int STATUS_QUEUE_FULL   = 6;
  localparam int STATUS_CPL_VALID    = 7;

  localparam int  LINE_CHANGE_LIMIT = 10;
  localparam int  INSTALL_GUARD = 24;
  localparam int  HIT_IN_FLIGHT = 16;
  localparam real SWEEP_STEP_NS = 0.91;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [31:0] read_data;
    bit          error;
    int          waits;
  } ahb_transfer_t;

  // clocks and resets

  real  mclk_period = 0.9375;
  logic mclk = 1'b0;
  logic hclk = 1'b0;
  logic mresetn = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", mclk_period));
    forever #(mclk_period / 2.0) mclk = ~mclk;
  end

  // hclk starts at an odd phase so that its edges drift across mclk
  initial begin
    #1.37;
    forever #2.0 hclk = ~hclk;
  end

  // ports

  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;

  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = 3'd0;
  logic [3:0]   hprot = 4'b0011;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         irq;

  logic         scan_clk;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  assign hready = hreadyout;

  // test mode borrows hclk as the scan clock
  assign scan_clk = test_mode & hclk;

  kaituna_tce dut (.*);

  tce_axi_memory axi_memory (
    .mclk    (mclk),
    .mresetn (mresetn),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp)
  );

  tce_axi_checker axi_check (
    .mclk    (mclk),
    .mresetn (mresetn),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rlast   (m_axi_rlast),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bid     (m_axi_bid)
  );

  // failures

  int            errors = 0;
  tce_scoreboard board;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL at %0t ns: %s", $time, message);
  endfunction

  // AHB-Lite driver

  ahb_transfer_t ahb_list[$];
  logic          sampled_ready;
  logic          sampled_response;
  logic [31:0]   sampled_read_data;

  always @(posedge hclk) begin
    sampled_ready <= hreadyout;
    sampled_response <= hresp;
    sampled_read_data <= hrdata;
  end

  // Runs ahb_list with address and data phases overlapped. With start_now the
  // first address phase goes out at once instead of after the next edge.
  task automatic ahb_run(bit start_now = 1'b0);
    int  next = 0;
    int  data = -1;
    bit  retract = 1'b0;
    bit  error_first = 1'b0;
    if (!start_now) begin
      @(posedge hclk);
      #0.1;
    end
    while (next < ahb_list.size() || data >= 0) begin
      bit driven;
      driven = (next < ahb_list.size()) && !retract;
      if (driven) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = ahb_list[next].address;
        hwrite = ahb_list[next].write;
        hsize = ahb_list[next].size;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      if (data >= 0 && ahb_list[data].write)
        hwdata = ahb_list[data].data;
      @(posedge hclk);
      #0.1;
      retract = 1'b0;
      if (data >= 0) begin
        if (!sampled_ready) begin
          ahb_list[data].waits++;
          if (error_first)
            fail("ERROR response longer than two cycles");
          if (sampled_response) begin
            // cancel the pipelined address phase, as a manager may on the first ERROR cycle
            error_first = 1'b1;
            retract = 1'b1;
            ahb_list[data].error = 1'b1;
          end
          continue;
        end
        if (sampled_response && !error_first)
          fail($sformatf("one-cycle ERROR response at 0x%03h", ahb_list[data].address));
        if (!sampled_response && error_first)
          fail($sformatf("ERROR response without its second cycle at 0x%03h", ahb_list[data].address));
        error_first = 1'b0;
        if (!ahb_list[data].write)
          ahb_list[data].read_data = sampled_read_data;
        data = -1;
      end
      if (driven && sampled_ready) begin
        data = next;
        next++;
      end
    end
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  function automatic ahb_transfer_t transfer(bit write, logic [11:0] address, logic [31:0] value = 0,
                                             logic [2:0] size = 3'd2);
    ahb_transfer_t item;
    item.write = write;
    item.address = address;
    item.data = value;
    item.size = size;
    item.read_data = '0;
    item.error = 1'b0;
    item.waits = 0;
    return item;
  endfunction

  task automatic ahb_write(logic [11:0] address, logic [31:0] value, bit expect_error = 1'b0);
    ahb_list = {transfer(1'b1, address, value)};
    ahb_run();
    if (ahb_list[0].error != expect_error)
      fail($sformatf("write 0x%03h response %s", address, ahb_list[0].error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    ahb_list = {transfer(1'b0, address)};
    ahb_run();
    if (ahb_list[0].error)
      fail($sformatf("read 0x%03h got ERROR", address));
    value = ahb_list[0].read_data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register 0x%03h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  // descriptors

  int sequence_number = 0;

  function automatic void register_footprint(descriptor_t descriptor);
    int number;
    number = sequence_number++;
    axi_check.latest_descriptor = number;
    for (int ty = descriptor.destination_y / 8; ty <= (descriptor.destination_y + descriptor.height - 1) / 8; ty++)
      for (int tx = descriptor.destination_x / 8; tx <= (descriptor.destination_x + descriptor.width - 1) / 8; tx++) begin
        logic [39:0] address;
        address = tile_address(descriptor.destination.base, descriptor.destination.pitch, tx, ty);
        if (!axi_check.tile_owner.exists(address[39:8]))
          axi_check.tile_owner[address[39:8]] = '0;
        axi_check.tile_owner[address[39:8]][number % 64] = 1'b1;
        address = tile_address(descriptor.source.base, descriptor.source.pitch,
                               descriptor.source_x / 8 + tx - descriptor.destination_x / 8,
                               descriptor.source_y / 8 + ty - descriptor.destination_y / 8);
        if (!axi_check.tile_owner.exists(address[39:8]))
          axi_check.tile_owner[address[39:8]] = '0;
        axi_check.tile_owner[address[39:8]][number % 64] = 1'b1;
        if (descriptor.destination.compressed)
          axi_check.meta_owner[meta_sector_address(descriptor.destination.meta,
                                                   tile_index(descriptor.destination.pitch, tx, ty))] = 1'b1;
        if (descriptor.source.compressed)
          axi_check.meta_owner[meta_sector_address(descriptor.source.meta,
                                                   tile_index(descriptor.source.pitch,
                                                              descriptor.source_x / 8 + tx - descriptor.destination_x / 8,
                                                              descriptor.source_y / 8 + ty - descriptor.destination_y / 8))] = 1'b1;
      end
  endfunction

  // after a reset the engine starts from the next descriptor pushed
  function automatic void restart_fence();
    axi_check.tile_owner.delete();
    axi_check.meta_owner.delete();
    axi_check.active_descriptor = sequence_number;
    axi_check.latest_descriptor = sequence_number - 1;
  endfunction

  function automatic void load_descriptor(descriptor_t descriptor);
    ahb_list = {
      transfer(1'b1, REG_SRC_BASE, descriptor.source.base[39:8]),
      transfer(1'b1, REG_SRC_META, descriptor.source.meta[39:8]),
      transfer(1'b1, REG_SRC_PITCH, 32'(descriptor.source.pitch)),
      transfer(1'b1, REG_SRC_ORIGIN, {16'(descriptor.source_y), 16'(descriptor.source_x)}),
      transfer(1'b1, REG_DST_BASE, descriptor.destination.base[39:8]),
      transfer(1'b1, REG_DST_META, descriptor.destination.meta[39:8]),
      transfer(1'b1, REG_DST_PITCH, 32'(descriptor.destination.pitch)),
      transfer(1'b1, REG_DST_ORIGIN, {16'(descriptor.destination_y), 16'(descriptor.destination_x)}),
      transfer(1'b1, REG_EXTENT, {16'(descriptor.height), 16'(descriptor.width)}),
      transfer(1'b1, REG_FORMAT, {16'd0, descriptor.tag, 6'd0, descriptor.destination.compressed,
                                  descriptor.source.compressed}),
      transfer(1'b1, REG_DOORBELL, 32'd1)
    };
  endfunction

  // Returns the doorbell's wait states, or -1 when it was refused.
  task automatic push(descriptor_t descriptor, output int waits, input bit expect_refusal = 1'b0);
    load_descriptor(descriptor);
    ahb_run();
    for (int i = 0; i < 10; i++)
      if (ahb_list[i].error)
        fail($sformatf("descriptor register 0x%03h write got ERROR", ahb_list[i].address));
    waits = ahb_list[10].error ? -1 : ahb_list[10].waits;
    if (ahb_list[10].error != expect_refusal)
      fail($sformatf("doorbell of tag %0d %s", descriptor.tag, ahb_list[10].error ? "refused" : "accepted"));
    if (!ahb_list[10].error)
      register_footprint(descriptor);
  endtask

  // A doorbell that still waits after limit_cycles hclk cycles ends the run,
  // since the bus stays in its data phase.
  int guarded_waits;

  task automatic guarded_push(descriptor_t descriptor, int limit_cycles, bit expect_refusal = 1'b0);
    fork
      push(descriptor, guarded_waits, expect_refusal);
      begin
        repeat (limit_cycles) @(posedge hclk);
        fail($sformatf("doorbell of tag %0d still in wait states after %0d hclk cycles", descriptor.tag,
                       limit_cycles));
        $display("BENCH FAIL %0d errors", errors + axi_check.errors + board.errors);
        $finish;
      end
    join_any
    disable fork;
  endtask

  task automatic push_and_apply(inout descriptor_t descriptor, input bit uncertain = 1'b0);
    int waits;
    push(descriptor, waits);
    descriptor.status |= board.apply_descriptor(descriptor, uncertain);
  endtask

  task automatic wait_completion(output logic [31:0] value, input real timeout_ns = 60000.0);
    realtime start;
    start = $realtime;
    forever begin
      ahb_read(REG_COMPLETION, value);
      if (value[31])
        return;
      if ($realtime - start > timeout_ns) begin
        fail("no completion");
        return;
      end
      #40;
    end
  endtask

  task automatic expect_completion(descriptor_t descriptor, input real timeout_ns = 60000.0);
    logic [31:0] value;
    wait_completion(value, timeout_ns);
    if (value[31] && (value[7:0] != descriptor.tag || value[11:8] != descriptor.status))
      fail($sformatf("completion tag %0d status %b, expected tag %0d status %b",
                     value[7:0], value[11:8], descriptor.tag, descriptor.status));
  endtask

  task automatic wait_idle(input real timeout_ns = 60000.0);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      ahb_read(REG_STATUS, value);
      if (!value[STATUS_BUSY] && !value[STATUS_ENGINE_RESET] && !value[STATUS_DRAINING])
        break;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("engine not idle, STATUS %h", value));
        break;
      end
      #40;
    end
    repeat (40) @(posedge mclk);
    if (axi_check.reads_outstanding != 0 || axi_check.writes_outstanding != 0)
      fail($sformatf("idle with %0d reads and %0d writes outstanding",
                     axi_check.reads_outstanding, axi_check.writes_outstanding));
  endtask

  task automatic run_one(inout descriptor_t descriptor, input string label);
    push_and_apply(descriptor);
    expect_completion(descriptor);
    board.check_surface(descriptor.destination, label);
  endtask

  function automatic void configure_memory(int latency_min, int latency_max, int ar_ready, int aw_ready,
                                           int w_ready, int r_gap, int b_gap);
    axi_memory.latency_min = latency_min;
    axi_memory.latency_max = latency_max;
    axi_memory.ar_ready_percent = ar_ready;
    axi_memory.aw_ready_percent = aw_ready;
    axi_memory.w_ready_percent = w_ready;
    axi_memory.r_gap_percent = r_gap;
    axi_memory.b_gap_percent = b_gap;
  endfunction

  // resets

  // Both resets are low from time zero and the manager is idle until its first
  // transfer after their release. The response that each hclk edge leaves is
  // checked at the next one, up to the edge that takes that first address phase,
  // whatever the random start state. Only a start in the first cycle of an
  // ERROR response may take its second cycle after the first edge.
  bit   power_up_watch = 1'b1;
  int   power_up_edges = 0;
  logic power_up_error_first;

  always @(posedge hclk)
    if (power_up_watch) begin
      if (power_up_edges > 0 && ($sampled(hreadyout) !== 1'b1 || $sampled(hresp) !== 1'b0)
          && !(power_up_edges == 1 && power_up_error_first && $sampled(hreadyout) === 1'b1))
        fail($sformatf("power-up: hreadyout %b hresp %b at hclk edge %0d after both resets fell, manager idle",
                       $sampled(hreadyout), $sampled(hresp), power_up_edges + 1));
      if (power_up_edges == 0)
        power_up_error_first <= $sampled(hreadyout) === 1'b0 && $sampled(hresp) === 1'b1;
      if ($sampled(hsel) && $sampled(htrans[1]))
        power_up_watch <= 1'b0;
      power_up_edges++;
    end

  task automatic start_resets(real length_ns);
    mresetn = 1'b0;
    hresetn = 1'b0;
    #(length_ns);
    mresetn = 1'b1;
    hresetn = 1'b1;
    wait_idle(20000.0);
    restart_fence();
  endtask

  // Pulses the chosen resets for the minimum length and puts an AHB access
  // in the first hclk cycle after the release.
  task automatic reset_pulse(bit memory_side, bit configuration_side, bit was_busy);
    logic [31:0] value;
    if (memory_side)
      mresetn = 1'b0;
    if (configuration_side)
      hresetn = 1'b0;
    #(RESET_NS / 2.0);
    if (configuration_side && (hreadyout !== 1'b1 || irq !== 1'b0))
      fail("hreadyout low or irq high while hresetn is low");
    #(RESET_NS / 2.0);
    mresetn = 1'b1;
    hresetn = 1'b1;
    value = 32'h0000_0003 ^ 32'($urandom % 2);
    if (memory_side && !configuration_side) begin
      // the doorbell still sees the memory side in reset
      ahb_list = {transfer(1'b1, REG_DOORBELL, 32'd1), transfer(1'b1, REG_CTRL, value), transfer(1'b0, REG_CTRL),
                  transfer(1'b0, REG_IRQ_STATUS)};
      ahb_run(1'b1);
      if (!ahb_list[0].error)
        fail("doorbell right after mresetn accepted");
      if (was_busy && !ahb_list[3].read_data[1])
        fail($sformatf("IRQ_STATUS %h after mresetn while busy", ahb_list[3].read_data));
      ahb_list.delete(0);
    end else begin
      ahb_list = {transfer(1'b1, REG_CTRL, value), transfer(1'b0, REG_CTRL)};
      ahb_run(1'b1);
    end
    if (ahb_list[0].error || ahb_list[1].error || ahb_list[1].read_data != value)
      fail($sformatf("first access after reset lost: CTRL reads %h, expected %h", ahb_list[1].read_data, value));
    ahb_write(REG_CTRL, 32'd0);
  endtask

  task automatic after_reset_checks(bit configuration_side);
    logic [31:0] value;
    wait_idle(20000.0);
    restart_fence();

    // completions queued before an mresetn alone may stay
    if (!configuration_side)
      for (int n = 0; n < 5; n++)
        ahb_read(REG_COMPLETION, value);
    ahb_read(REG_COMPLETION, value);
    if (value != 0)
      fail($sformatf("completion %h survived the reset", value));
    ahb_read(REG_IRQ_STATUS, value);
    if (configuration_side && value[2:0] != 3'b000)
      fail($sformatf("IRQ_STATUS %h after hresetn", value));
    ahb_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // model self-test

  function automatic void model_self_test();
    coded_row_t coded;
    row_t row;
    tile_t pixels;
    tile_t sectors;
    tile_t decoded;
    logic [3:0] code;
    int count;

    // hand-worked row: channel 0 differences 1,-2,0,-1,1,1,1 at 2 bits, channel 1 differences of 7 at 4 bits
    row = '0;
    row[7:0] = 8'h10;
    row[15:8] = 8'h20;
    row[31:16] = 16'h4030;
    for (int i = 1; i < 8; i++) begin
      row[32*i +: 32] = row[31:0];
      row[32*i + 8 +: 8] = 8'h27;
    end
    row[32*1 +: 8] = 8'h11;
    row[32*2 +: 8] = 8'h0E;
    row[32*3 +: 8] = 8'h10;
    row[32*4 +: 8] = 8'h0F;
    row[32*5 +: 8] = 8'h11;
    row[32*6 +: 8] = 8'h11;
    row[32*7 +: 8] = 8'h11;
    coded = encode_row(row);
    if (row_header(row) != 8'h09 || row_length(8'h09) != 11)
      fail($sformatf("model: header %h length %0d", row_header(row), row_length(row_header(row))));
    if (coded[95:0] != 96'h00_01DD_DDDD_D5C9_40302010_09)
      fail($sformatf("model: hand-worked row coded as %h", coded[95:0]));
    if (decode_row(coded) != row)
      fail("model: hand-worked row does not decode");

    // width boundaries
    row = '0;
    row[32 +: 8] = 8'h01;
    row[64 +: 8] = 8'hFE;
    if (channel_width(row, 0) != 2'd1)
      fail("model: -2..1 is not two bits");
    row[64 +: 8] = 8'hFD;
    if (channel_width(row, 0) != 2'd2)
      fail("model: -3 is not four bits");
    row[64 +: 8] = 8'h07;
    row[96 +: 8] = 8'hF8;
    if (channel_width(row, 0) != 2'd2)
      fail("model: -8..7 is not four bits");
    row[96 +: 8] = 8'h08;
    if (channel_width(row, 0) != 2'd3)
      fail("model: 8 is not eight bits");

    // the first review's case: base 9, seven pixels of 1
    pixels = '0;
    for (int p = 0; p < 64; p++)
      pixels[32*p +: 32] = (p % 8 == 0) ? 32'h0000_0009 : 32'h0000_0001;
    code = encode_tile(pixels, 1'b1, sectors);
    if (!decode_tile(sectors, code, decoded) || decoded != pixels)
      fail("model: 9,1,1,1,1,1,1,1 is not lossless");

    // cleared, raw, reserved and overrun rules
    if (encode_tile('0, 1'b1, sectors) != CODE_CLEARED)
      fail("model: zero tile not cleared");
    if (encode_tile('0, 1'b0, sectors) != CODE_RAW)
      fail("model: zero tile to an uncompressed surface not raw");
    pixels = make_pixels(KIND_NOISE);
    if (encode_tile(pixels, 1'b1, sectors) != CODE_RAW || sectors != pixels)
      fail("model: noise tile not raw");
    if (decode_tile(sectors, 4'd9, decoded))
      fail("model: reserved code decodes");
    pixels = make_half_tile();
    code = encode_tile(pixels, 1'b1, sectors);
    if (code != 4'd4 || decode_tile(sectors, code - 4'd1, decoded))
      fail($sformatf("model: 2:1 tile code %0d or its overrun passes", code));

    // round trips
    count = 0;
    for (int n = 0; n < 300; n++) begin
      pixels = make_pixels(kind_t'(n % 6));
      code = encode_tile(pixels, n % 7 != 0, sectors);
      if (!decode_tile(sectors, code, decoded) || decoded != pixels) begin
        fail($sformatf("model: round trip %0d of kind %0d fails with code %0d", n, n % 6, code));
        break;
      end
      if (code != CODE_RAW && code != CODE_CLEARED && code != 4'((encoded_bytes(pixels) + 31) / 32))
        fail("model: code is not the sector count");
      count++;
    end

    // merge under the edge masks
    if (edge_mask(3, 2, 0) != 8'b0001_1000 || edge_mask(5, 20, 1) != 8'hFF || edge_mask(13, 1, 1) != 8'b0010_0000)
      fail("model: edge masks");
    pixels = merge_tile('0, '1, 8'b0000_0110, 8'b1000_0000);
    if (pixels[256*7 + 32 +: 64] != '1 || pixels[256*7 +: 32] != '0 || pixels[256*6 +: 256] != '0)
      fail("model: merge");

    // metadata nibbles
    if (meta_with_code(8'h00, 3, 4'h5) != 8'h50 || meta_with_code(8'hFF, 2, 4'h0) != 8'hF0
        || meta_code(8'h5A, 7) != 4'h5 || meta_code(8'h5A, 6) != 4'hA)
      fail("model: metadata nibbles");
    if (meta_line_address(40'h10_0000_0100, 35) != 37'h2_0000_0022
        || meta_sector_address(40'h10_0000_0100, 130) != 35'h8000_000A)
      fail("model: metadata addresses");
    $display("model self-test: %0d round trips, errors %0d", count, errors);
  endfunction

  // tests

  string test_name = "formats";
  int    seed = 1;

  task automatic test_formats();
    surface_t compressed_source;
    surface_t raw_source;
    surface_t compressed_destination;
    surface_t raw_destination;
    descriptor_t descriptor;
    compressed_source = make_surface(40'h01_0000_0000, 12, 5, 1'b1);
    raw_source = make_surface(40'h02_0000_0000, 12, 5, 1'b0);
    compressed_destination = make_surface(40'h03_0000_0000, 12, 6, 1'b1);
    raw_destination = make_surface(40'h04_0000_0000, 12, 6, 1'b0);
    board.fill_surface(compressed_source, KIND_MIXED, 1'b1);
    board.fill_surface(raw_source, KIND_MIXED, 1'b1);
    board.fill_surface(compressed_destination, KIND_MIXED, 1'b1);
    board.fill_surface(raw_destination, KIND_MIXED, 1'b1);

    // cleared, raw and DR-1 tiles in known places
    board.store_tile(compressed_source, 1, 1, '0);
    board.store_tile(compressed_source, 2, 1, make_pixels(KIND_NOISE));
    board.store_tile(compressed_source, 3, 1, make_pixels(KIND_EXTREME));
    board.store_tile(raw_source, 1, 1, '0);
    board.store_tile(compressed_destination, 4, 2, '0);

    // every pairing of source and destination formats
    for (int pairing = 0; pairing < 4; pairing++) begin
      surface_t source;
      surface_t destination;
      source = pairing[0] ? raw_source : compressed_source;
      destination = pairing[1] ? raw_destination : compressed_destination;
      descriptor = make_descriptor(source, destination, 3 + pairing, 5, 11 + pairing, 13, 50, 21);
      run_one(descriptor, $sformatf("pairing %0d", pairing));
    end

    // a zero box over a partly covered cleared destination tile stays cleared
    descriptor = make_descriptor(compressed_source, compressed_destination, 9, 9, 33, 17, 4, 3);
    board.store_tile(compressed_source, 1, 1, '0);
    board.store_tile(compressed_destination, 4, 2, '0);
    run_one(descriptor, "cleared merge");

    // one pixel, and a whole surface
    descriptor = make_descriptor(compressed_source, raw_destination, 21, 30, 85, 6, 1, 1);
    run_one(descriptor, "one pixel");
    descriptor = make_descriptor(raw_source, compressed_destination, 0, 0, 0, 0, 96, 40);
    run_one(descriptor, "whole surface");
    board.check_surface(compressed_source, "source untouched");

    // every row header, each set once on either pipe
    begin
      surface_t width_source;
      surface_t width_destination;
      width_source = make_surface(40'h05_0000_0000, 8, 8, 1'b1);
      width_destination = make_surface(40'h06_0000_0000, 8, 8, 1'b1);
      board.fill_surface(width_destination, KIND_MIXED, 1'b1);
      for (int index = 0; index < 64; index++) begin
        tile_t pixels;
        int number;
        number = index < 32 ? index : (index - 32) ^ 1;
        pixels = make_width_tile(number);
        for (int r = 0; r < 8; r++)
          if (row_header(pixels[256*r +: 256]) != 8'((number + 32 * r) % 256))
            fail($sformatf("width tile %0d row %0d has header %h", number, r, row_header(pixels[256*r +: 256])));
        board.store_tile(width_source, index % 8, index / 8, pixels);
      end
      for (int index = 0; index < 64; index++)
        if (board.code_read(1'b1, width_source, index % 8, index / 8) inside {CODE_CLEARED, CODE_RAW})
          fail($sformatf("width tile %0d is not compressed", index));
      descriptor = make_descriptor(width_source, width_destination, 0, 0, 0, 0, 64, 64);
      run_one(descriptor, "all row headers");
    end
  endtask

  task automatic test_edges();
    surface_t source;
    surface_t destination;
    descriptor_t queue[$];
    descriptor_t descriptor;
    int waits;
    source = make_surface(40'h11_0000_0000, 10, 6, 1'b1);
    destination = make_surface(40'h12_0000_0100, 9, 7, 1'b1);
    board.fill_surface(source, KIND_MIXED, 1'b1);
    board.fill_surface(destination, KIND_MIXED, 1'b1);

    // every start and end offset on both axes, in queued groups of four
    for (int group = 0; group < 4; group++) begin
      queue = {};
      for (int k = 0; k < 4; k++) begin
        int offset;
        int start_x;
        int start_y;
        int width;
        int height;
        offset = 4 * group + k;
        start_x = offset % 8;
        start_y = (offset * 7) % 8;
        width = ((offset * 5 + 3) % 8 - start_x + 8) % 8 + 1 + 8 * (offset % 3);
        height = ((offset * 3 + 5) % 8 - start_y + 8) % 8 + 1 + 8 * ((offset / 8) % 2);
        descriptor = make_descriptor(source, destination, 8 * (offset % 2) + start_x, 8 + start_y,
                                     8 * (offset % 3) + start_x, 8 * (k % 2) + start_y, width, height);
        push_and_apply(descriptor);
        queue.push_back(descriptor);
      end
      foreach (queue[i])
        expect_completion(queue[i]);
      board.check_surface(destination, $sformatf("edge group %0d", group));
    end

    // box against the 65,536 limits at a pitch of 8192 tiles
    begin
      surface_t wide_source;
      surface_t wide_destination;
      wide_source = make_surface(40'h20_0000_0000, 8192, 8192, 1'b1);
      wide_destination = make_surface(40'h40_0000_0000, 8192, 8192, 1'b1);
      for (int tx = 8190; tx < 8192; tx++)
        for (int ty = 8190; ty < 8192; ty++) begin
          board.store_tile(wide_source, tx, ty, make_pixels(random_kind()));
          board.store_tile(wide_destination, tx, ty, make_pixels(random_kind()));
        end
      descriptor = make_descriptor(wide_source, wide_destination, 65523, 65525, 65531, 65525, 5, 11);
      push_and_apply(descriptor);
      expect_completion(descriptor);
      board.check_region(wide_destination, 8128, 8190, 8191, 8191, "far corner");
      descriptor = make_descriptor(wide_source, wide_destination, 65531, 65530, 65531, 65530, 6, 6);
      push(descriptor, waits, 1'b1);
      ahb_write(REG_IRQ_STATUS, 32'h7);
    end

    one_surface_copies();
  endtask

  // Every tile noise (code 8) but one tile column or row of one constant value
  // (code 2), which a copy then shares between its two boxes.
  function automatic void fill_shared_line(surface_t surface, bit row, int index);
    logic [31:0] value;
    board.fill_surface(surface, KIND_NOISE);
    value = $urandom | 32'h1;
    for (int n = 0; n < (row ? surface.pitch : surface.rows); n++)
      board.store_tile(surface, row ? n : index, row ? index : n, {64{value}});
  endfunction

  task automatic one_surface_copy(surface_t surface, int source_x, int source_y, int destination_x,
                                  int destination_y, int width, int height, string label);
    descriptor_t descriptor;
    logic [31:0] value;
    descriptor = make_descriptor(surface, surface, source_x, source_y, destination_x, destination_y, width, height);
    push_and_apply(descriptor);
    wait_completion(value);
    if (value[31] && (value[7:0] != descriptor.tag || value[11:8] != descriptor.status))
      fail($sformatf("%s: completion tag %0d status %b, expected tag %0d status %b", label, value[7:0], value[11:8],
                     descriptor.tag, descriptor.status));
    board.check_overlap(surface, descriptor, label);
  endtask

  // Writes show as soon as they are accepted, and reads take their data either
  // when accepted or when returned, so a read and a write of one tile that the
  // engine leaves unordered give the wrong pixels.
  task automatic one_surface_copies();
    surface_t across;
    surface_t down;
    surface_t nearby;
    surface_t wide;
    across = make_surface(40'h16_0000_0000, 5, 3, 1'b1);
    down = make_surface(40'h17_0000_0000, 6, 8, 1'b1);
    nearby = make_surface(40'h18_0000_0000, 8, 5, 1'b1);
    wide = make_surface(40'h19_0000_0000, 64, 4, 1'b1);
    axi_memory.write_at_accept = 1'b1;
    for (int mode = 0; mode < 2; mode++) begin
      string timing;
      axi_memory.read_at_accept = mode == 1;
      timing = mode == 1 ? "read data at acceptance" : "read data at the returned beat";

      // Boxes that share edge tiles and no pixel. Whether a read meets the write
      // of its tile depends on the latencies drawn, so each case runs four times.
      for (int round = 0; round < 4; round++) begin
        configure_memory(round % 2 == 0 ? 20 : 100, 400, 100, 100, 100, 0, 0);
        fill_shared_line(across, 1'b0, 2);
        one_surface_copy(across, 15, 8, 23, 8, 8, 10, {"destination right of the source, ", timing});
        fill_shared_line(across, 1'b0, 2);
        one_surface_copy(across, 23, 8, 15, 8, 8, 10, {"destination left of the source, ", timing});
        fill_shared_line(down, 1'b1, 4);
        one_surface_copy(down, 11, 11, 11, 35, 28, 24, {"destination below the source, ", timing});
        fill_shared_line(down, 1'b1, 4);
        one_surface_copy(down, 11, 35, 11, 11, 28, 24, {"destination above the source, ", timing});
      end

      // overlapping boxes one tile apart
      configure_memory(20, 400, 100, 100, 100, 0, 0);
      board.fill_surface(nearby, KIND_MIXED, 1'b1);
      for (int round = 0; round < 2; round++) begin
        one_surface_copy(nearby, 11, 4, 3, 4, 40, 12, {"one tile left, ", timing});
        one_surface_copy(nearby, 3, 4, 11, 4, 40, 12, {"one tile right, ", timing});
        one_surface_copy(nearby, 3, 12, 3, 4, 40, 20, {"one tile up, ", timing});
        one_surface_copy(nearby, 3, 4, 3, 12, 40, 20, {"one tile down, ", timing});
      end

      // the destination covers the line of tiles 16 to 31, which also holds source tiles
      board.fill_surface(wide, KIND_MIXED, 1'b1);
      one_surface_copy(wide, 32, 0, 64, 0, 192, 8, {"destination line holding source tiles, ", timing});
    end

    // long boxes one tile left and one tile down
    board.fill_surface(wide, KIND_MIXED, 1'b1);
    axi_memory.read_at_accept = 1'b0;
    configure_memory(100, 400, 100, 100, 100, 0, 0);
    for (int round = 0; round < 3; round++)
      one_surface_copy(wide, 10, 11, 2, 11, 473, 10, "473 x 10 one tile left, read data at the returned beat");
    axi_memory.read_at_accept = 1'b1;
    one_surface_copy(wide, 11, 8, 11, 16, 472, 16, "472 x 16 one tile down, read data at acceptance");

    axi_memory.read_at_accept = 1'b0;
    axi_memory.write_at_accept = 1'b0;
    configure_memory(100, 160, 100, 100, 100, 0, 0);
    ahb_write(REG_IRQ_STATUS, 32'h7);
  endtask

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      REG_SRC_PITCH, REG_DST_PITCH: return 32'h0000_FFFF;
      REG_FORMAT: return 32'h0000_FF03;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic test_registers();
    surface_t source;
    surface_t destination;
    descriptor_t descriptor;
    descriptor_t invalid;
    logic [31:0] value;
    int waits;
    source = make_surface(40'h31_0000_0000, 6, 3, 1'b1);
    destination = make_surface(40'h32_0000_0000, 6, 3, 1'b0);
    board.fill_surface(source, KIND_MIXED, 1'b1);
    board.fill_surface(destination, KIND_NOISE);

    // reset values and identity
    expect_register(REG_ID, 32'h5443_4501);
    expect_register(REG_CTRL, 32'd0);
    expect_register(REG_STATUS, 32'd0, 32'h0000_FFFF);
    expect_register(REG_IRQ_STATUS, 32'd0);
    expect_register(REG_COMPLETION, 32'd0);
    for (logic [11:0] address = REG_SRC_BASE; address <= REG_FORMAT; address += 4)
      expect_register(address, 32'd0);

    // read and write back to back, with a byte access in the middle
    ahb_list = {};
    for (logic [11:0] address = REG_SRC_BASE; address <= REG_FORMAT; address += 4)
      ahb_list.push_back(transfer(1'b1, address, ~{20'd0, address}));
    ahb_list.push_back(transfer(1'b1, REG_CTRL, 32'd3, 3'd0));
    ahb_list.push_back(transfer(1'b0, REG_SRC_PITCH, 0, 3'd1));
    for (logic [11:0] address = REG_SRC_BASE; address <= REG_FORMAT; address += 4)
      ahb_list.push_back(transfer(1'b0, address));
    ahb_run();
    for (int i = 0; i < ahb_list.size(); i++) begin
      bit bad_size;
      bad_size = ahb_list[i].size != 3'd2;
      if (ahb_list[i].error != bad_size)
        fail($sformatf("access %0d size %0d response %0d", i, ahb_list[i].size, ahb_list[i].error));
      if (!ahb_list[i].write && !bad_size
          && (ahb_list[i].read_data & field_mask(ahb_list[i].address)) != (~{20'd0, ahb_list[i].address} & field_mask(ahb_list[i].address)))
        fail($sformatf("register 0x%03h reads %h", ahb_list[i].address, ahb_list[i].read_data));
    end
    expect_register(REG_CTRL, 32'd0);

    // read-only, unmapped and write-only addresses
    ahb_write(REG_ID, 32'hFFFF_FFFF);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_COMPLETION, 32'hFFFF_FFFF);
    ahb_write(12'h040, 32'hFFFF_FFFF);
    ahb_write(12'hFFC, 32'hFFFF_FFFF);
    expect_register(REG_ID, 32'h5443_4501);
    expect_register(REG_COMPLETION, 32'd0);
    expect_register(12'h040, 32'd0);
    expect_register(12'hFFC, 32'd0);
    expect_register(12'h800, 32'd0);
    expect_register(REG_IRQ_STATUS, 32'd0);

    // refused descriptors, one rule each
    descriptor = make_descriptor(source, destination, 3, 4, 11, 12, 20, 9);
    for (int rule = 0; rule < 10; rule++) begin
      invalid = descriptor;
      case (rule)
        0: invalid.width = 0;
        1: invalid.height = 0;
        2: invalid.source.pitch = 0;
        3: invalid.destination.pitch = 0;
        4: invalid.source_x = 4;
        5: invalid.destination_y = 13;
        6: invalid.width = 8 * 6 - 11 + 1;
        7: begin invalid.source.pitch = 2; invalid.source_x = 3; invalid.width = 14; end
        8: begin invalid.destination.pitch = 16'hFFFF; invalid.source.pitch = 16'hFFFF;
                 invalid.source_x = 65531; invalid.destination_x = 65531; invalid.width = 6; end
        default: begin invalid.source_y = 65532; invalid.destination_y = 65532; invalid.height = 5; end
      endcase
      push(invalid, waits, 1'b1);
      expect_register(REG_IRQ_STATUS, 32'd6);
      expect_register(REG_STATUS, 32'd0, 32'h0000_00FF);
      ahb_write(REG_IRQ_STATUS, 32'd4);
      expect_register(REG_IRQ_STATUS, 32'd2);
      ahb_write(REG_IRQ_STATUS, 32'd2);
    end
    expect_register(REG_IRQ_STATUS, 32'd0);

    // a good descriptor: busy, done and the interrupt
    ahb_write(REG_CTRL, 32'd2);
    push_and_apply(descriptor);
    ahb_read(REG_STATUS, value);
    if (!value[STATUS_BUSY])
      fail($sformatf("STATUS %h right after a doorbell", value));
    ahb_write(REG_SRC_BASE, 32'd0);
    ahb_write(REG_EXTENT, 32'd0);
    do begin
      #100;
      ahb_read(REG_STATUS, value);
    end while (!value[STATUS_CPL_VALID] && $realtime < 100000.0);
    if (irq !== 1'b0)
      fail("irq with only ERROR_IE and no error");
    expect_register(REG_IRQ_STATUS, 32'd1);
    ahb_write(REG_CTRL, 32'd1);
    repeat (3) @(posedge hclk);
    if (irq !== 1'b1)
      fail("no irq with DONE and DONE_IE");
    expect_completion(descriptor);
    expect_register(REG_COMPLETION, 32'd0);
    expect_register(REG_STATUS, 32'd0, 32'h0000_00FF);
    ahb_write(REG_IRQ_STATUS, 32'd1);
    repeat (3) @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq stays after DONE is cleared");
    board.check_surface(destination, "register run copy");
    ahb_write(REG_CTRL, 32'd0);
    doorbells_without_completion_reads();
  endtask

  // Four completions fill the completion queue, the fifth descriptor waits to
  // complete and four more fill the descriptor queue. Only a COMPLETION read
  // could then free a slot, so the tenth doorbell is refused instead of held.
  task automatic doorbells_without_completion_reads();
    surface_t source;
    surface_t destination;
    descriptor_t queue[$];
    descriptor_t descriptor;
    logic [31:0] value;
    source = make_surface(40'h33_0000_0000, 8, 2, 1'b1);
    destination = make_surface(40'h34_0000_0000, 8, 3, 1'b1);
    board.fill_surface(source, KIND_MIXED, 1'b1);
    board.fill_surface(destination, KIND_MIXED, 1'b1);
    ahb_write(REG_IRQ_STATUS, 32'h7);

    for (int n = 0; n < 10; n++) begin
      descriptor = make_descriptor(source, destination, 8 * (n % 7), 8 * (n % 2), 16 * (n % 4), 8 * (n / 4),
                                   8 * (1 + n % 2), 8);
      descriptor.tag = 8'(16 * n + 3);
      guarded_push(descriptor, 4000, n == 9);
      if (n < 9) begin
        descriptor.status = board.apply_descriptor(descriptor);
        queue.push_back(descriptor);
      end

      // the fifth leaves the descriptor queue once the fourth has completed
      if (n == 4) begin
        realtime start;
        start = $realtime;
        do begin
          #100;
          ahb_read(REG_STATUS, value);
        end while (value[5:3] != 3'd0 && $realtime - start < 40000.0);
        if (value[5:3] != 3'd0 || !value[STATUS_CPL_VALID])
          fail($sformatf("STATUS %h with four completions unread", value));
      end
    end
    ahb_read(REG_IRQ_STATUS, value);
    if (value[2:1] != 2'b11)
      fail($sformatf("IRQ_STATUS %h after the refused doorbell, expected REFUSED and ERROR", value));
    expect_register(REG_STATUS, 32'h0000_0060, 32'h0000_0078);
    ahb_write(REG_IRQ_STATUS, 32'h7);

    foreach (queue[i])
      expect_completion(queue[i]);
    expect_register(REG_COMPLETION, 32'd0);
    wait_idle();
    board.check_surface(destination, "doorbells without completion reads");
    board.check_surface(source, "doorbells without completion reads, source");
  endtask

  task automatic test_errors();
    surface_t source;
    surface_t destination;
    descriptor_t descriptor;
    logic [39:0] address;
    logic [31:0] value;
    for (int kind = 0; kind < 9; kind++) begin
      source = make_surface(40'h50_0000_0000 + 40'(kind) * 40'h1_0000_0000, 8, 4, kind != 4);
      destination = make_surface(40'h58_0000_0000 + 40'(kind) * 40'h1_0000_0000, 8, 4, kind != 5);
      board.fill_surface(source, KIND_MIXED, 1'b1);
      board.fill_surface(destination, KIND_MIXED, 1'b1);
      board.store_tile(source, 3, 1, make_half_tile());
      board.store_tile(source, 3, 2, make_pixels(KIND_NOISE));
      board.store_tile(destination, 2, 1, make_pixels(KIND_SMOOTH));
      board.store_tile(destination, 2, 3, make_pixels(KIND_HALF));
      // box from pixel (4,4) to (43,27): edge tiles on every side
      descriptor = make_descriptor(source, destination, 4, 4, 4, 4, 40, 24);
      axi_memory.image.read_error.delete();
      axi_memory.image.write_error.delete();
      case (kind)
        0: begin
          address = tile_address(source.base, source.pitch, 3, 1);
          axi_memory.image.read_error[address[39:5] + 35'd2] = 2'b10;
        end
        1: begin
          address = tile_address(destination.base, destination.pitch, 2, 3);
          axi_memory.image.read_error[address[39:5]] = 2'b11;
        end
        2: begin
          address = meta_byte_address(source.meta, tile_index(source.pitch, 0, 2));
          axi_memory.image.read_error[address[39:5]] = 2'b11;
          descriptor.status = META_ERROR;
        end
        3: begin
          address = meta_byte_address(destination.meta, 0);
          axi_memory.image.read_error[address[39:5]] = 2'b10;
          descriptor.status = META_ERROR;
        end
        4: begin
          address = tile_address(source.base, source.pitch, 3, 1);
          axi_memory.image.read_error[address[39:5] + 35'd7] = 2'b10;
        end
        5: board.set_code(source, 2, 2, 4'd11);
        6: board.set_code(source, 3, 1, 4'd3);
        7: begin
          address = tile_address(destination.base, destination.pitch, 3, 2);
          axi_memory.image.write_error[address[39:5]] = 2'b10;
          board.unchecked[address[39:8]] = 1'b1;
          descriptor.status = WRITE_ERROR;
        end
        default: begin
          address = meta_byte_address(destination.meta, 0);
          axi_memory.image.write_error[address[39:5]] = 2'b11;
          board.mark_box(descriptor);
          descriptor.status = META_ERROR;
        end
      endcase
      push_and_apply(descriptor, 1'b1);
      expect_completion(descriptor);
      ahb_read(REG_IRQ_STATUS, value);
      if (value[1:0] != 2'b11)
        fail($sformatf("IRQ_STATUS %h after an error completion", value));
      ahb_write(REG_IRQ_STATUS, 32'h7);
      axi_memory.image.read_error.delete();
      axi_memory.image.write_error.delete();
      board.check_surface(destination, $sformatf("error case %0d", kind));
      board.check_surface(source, $sformatf("error case %0d source", kind));

      // the engine carries on
      descriptor = make_descriptor(source, destination, 0, 8, 0, 8, 30, 11);
      if (kind == 5)
        board.set_code(source, 2, 2, 4'd8);
      if (kind == 6)
        board.set_code(source, 3, 1, 4'd4);
      run_one(descriptor, $sformatf("after error case %0d", kind));
    end

    // Both boxes on one surface of pitch 32, 16 x 12 tiles, the destination one
    // tile row down. Reserved source tile (1,6) sits in the middle of either
    // walk, so the tiles finished before the stop tell raster from reverse order.
    // The first pair has tile ranges that meet and tile rectangles that do not
    // intersect, so it walks in raster order. The second shares a tile column
    // without sharing a pixel, so it walks in reverse.
    for (int shape = 0; shape < 2; shape++) begin
      surface_t surface;
      string label;
      surface = make_surface(40'h5F_A000_0000 + 40'(shape) * 40'h1000_0000, 32, 13, 1'b1);

      // Raw tiles fill the staging banks soonest, which keeps the tiles issued after
      // the failing one well short of the 94 or more that follow it in either order.
      board.fill_surface(surface, KIND_NOISE);
      board.set_code(surface, 1, 6, 4'd11);
      if (shape == 0) begin
        descriptor = make_descriptor(surface, surface, 0, 0, 128, 8, 128, 96);
        label = "ranges meet without a shared tile, stop on a reserved code";
      end else begin
        descriptor = make_descriptor(surface, surface, 4, 0, 124, 8, 124, 96);
        label = "shared tile column, stop on a reserved code";
      end
      push_and_apply(descriptor);
      if (descriptor.status != TILE_ERROR)
        fail($sformatf("%s: model status %b", label, descriptor.status));
      expect_completion(descriptor);
      ahb_read(REG_IRQ_STATUS, value);
      if (value[1:0] != 2'b11)
        fail($sformatf("%s: IRQ_STATUS %h", label, value));
      ahb_write(REG_IRQ_STATUS, 32'h7);
      board.check_surface(surface, label);
    end

    reverse_walk_without_reads();
  endtask

  // Reverse walk on one surface, source tile columns 0 to 3 and destination
  // columns 2 to 5, so the boxes share columns 2 and 3 and every write waits on
  // the reads ahead of it. The two bottom rows go first and hold cleared source
  // tiles, which take no read burst, ahead of tiles that are read and written.
  // The reserved code in row 29 stops the walk ten tiles in. The box is 32 rows
  // tall so that most of it is still unissued then, and the upper rows keep
  // their old tiles where raster order would have copied them.
  task automatic reverse_walk_without_reads();
    surface_t surface;
    descriptor_t descriptor;
    surface = make_surface(40'h5F_8000_0000, 8, 32, 1'b1);
    for (int shape = 0; shape < 2; shape++) begin
      string label;
      label = shape == 0 ? "reverse walk with cleared and reserved source tiles"
                         : "reverse walk with cleared and reserved source tiles, edge tiles";
      board.fill_surface(surface, KIND_MIXED, 1'b1);
      board.store_tile(surface, 3, 31, make_half_tile());
      board.store_tile(surface, 2, 31, '0);
      board.store_tile(surface, 1, 31, '0);
      board.store_tile(surface, 0, 31, make_pixels(KIND_NOISE));
      board.store_tile(surface, 3, 30, '0);
      board.store_tile(surface, 2, 30, make_half_tile());
      board.store_tile(surface, 1, 30, make_pixels(KIND_SMOOTH));
      board.store_tile(surface, 0, 30, '0);
      board.store_tile(surface, 3, 29, make_half_tile());
      board.set_code(surface, 2, 29, 4'd9);
      if (shape == 0)
        descriptor = make_descriptor(surface, surface, 0, 0, 16, 0, 32, 256);
      else
        descriptor = make_descriptor(surface, surface, 3, 2, 19, 2, 26, 253);
      push_and_apply(descriptor);
      if (descriptor.status != TILE_ERROR)
        fail($sformatf("%s: model status %b", label, descriptor.status));
      expect_completion(descriptor);

      // Pixels in the overlap of the boxes are undefined, so the shared tiles
      // are taken as memory holds them.
      for (int ty = 0; ty < surface.rows; ty++)
        for (int tx = 2; tx < 4; tx++) begin
          logic [39:0] address;
          address = tile_address(surface.base, surface.pitch, tx, ty);
          board.unchecked[address[39:8]] = 1'b1;
        end
      board.check_surface(surface, label);
      ahb_write(REG_IRQ_STATUS, 32'h7);
    end
  endtask

  task automatic test_metadata();
    surface_t a;
    surface_t b;
    surface_t c;
    surface_t d;
    descriptor_t descriptor;
    descriptor_t queue[$];
    a = make_surface(40'h61_0000_0000, 16, 4, 1'b1);
    b = make_surface(40'h62_0000_0000, 16, 4, 1'b1);
    c = make_surface(40'h63_0000_0000, 32, 4, 1'b1);
    d = make_surface(40'h64_0000_0000, 32, 4, 1'b1);
    board.fill_surface(a, KIND_MIXED, 1'b1);
    board.fill_surface(b, KIND_MIXED, 1'b1);
    board.fill_surface(c, KIND_MIXED, 1'b1);
    board.fill_surface(d, KIND_MIXED, 1'b1);

    // source codes rewritten in memory between two descriptors
    board.store_tile(a, 5, 1, make_pixels(KIND_SMOOTH));
    descriptor = make_descriptor(a, b, 32, 8, 32, 8, 16, 16);
    run_one(descriptor, "first read of A");
    board.store_tile(a, 5, 1, make_pixels(KIND_HALF));
    board.store_tile(a, 4, 2, make_pixels(KIND_NOISE));
    descriptor = make_descriptor(a, b, 32, 8, 40, 16, 16, 16);
    run_one(descriptor, "A after its codes changed");

    // destination codes rewritten around a partly covered line
    board.store_tile(b, 0, 3, make_pixels(KIND_SMOOTH));
    board.store_tile(b, 15, 3, make_pixels(KIND_NOISE));
    descriptor = make_descriptor(a, b, 8, 24, 8, 24, 60, 8);
    run_one(descriptor, "partial destination line");

    // epoch wrap: descriptor 8 must miss the line that descriptor 0 cached
    board.store_tile(a, 9, 3, make_pixels(KIND_SMOOTH));
    descriptor = make_descriptor(a, b, 72, 24, 8, 8, 8, 8);
    run_one(descriptor, "epoch 0");
    board.store_tile(a, 9, 3, make_pixels(KIND_NOISE));
    for (int n = 1; n < 8; n++) begin
      descriptor = make_descriptor(c, d, 8 * (3 * n), 8 * (n % 4), 8 * (3 * n + 1), 8 * ((n + 1) % 4), 8, 8);
      push_and_apply(descriptor);
      queue.push_back(descriptor);
      if (queue.size() == 3) begin
        expect_completion(queue.pop_front());
      end
    end
    while (queue.size() > 0)
      expect_completion(queue.pop_front());
    descriptor = make_descriptor(a, b, 72, 24, 8, 8, 8, 8);
    run_one(descriptor, "epoch wrapped");
    board.check_surface(d, "epoch fillers");

    // back-to-back descriptors sharing an edge tile, with slow write responses
    axi_memory.b_latency_min = 150;
    axi_memory.b_latency_max = 300;
    queue = {};
    descriptor = make_descriptor(a, b, 3, 2, 3, 2, 30, 13);
    push_and_apply(descriptor);
    queue.push_back(descriptor);
    descriptor = make_descriptor(c, b, 35, 9, 35, 9, 20, 14);
    push_and_apply(descriptor);
    queue.push_back(descriptor);
    descriptor = make_descriptor(b, c, 16, 8, 16, 8, 24, 8);
    push_and_apply(descriptor);
    queue.push_back(descriptor);
    foreach (queue[i])
      expect_completion(queue[i]);
    axi_memory.b_latency_min = 2;
    axi_memory.b_latency_max = 10;
    board.check_surface(b, "shared edge tiles");
    board.check_surface(c, "read after write");
    if (axi_check.fence_violations != 0)
      fail("descriptor order");
    surface_end();
    surface_start();
  endtask

  // The metadata of one surface ends where the memory's mapped range ends, so
  // a read of any sector that holds no code of the box gets DECERR.
  task automatic surface_end();
    surface_t low;
    surface_t high;
    descriptor_t descriptor;
    for (int side = 0; side < 2; side++)
      for (int shape = 0; shape < 2; shape++) begin
        string label;
        low = make_surface(40'h65_0000_0000, 12, 8, 1'b1);
        high = make_surface(40'h65_8000_0000, 12, 8, 1'b1);
        board.fill_surface(low, KIND_MIXED, 1'b1);
        board.fill_surface(high, KIND_MIXED, 1'b1);

        // 96 codes are 48 bytes, two sectors
        axi_memory.mapped_end = high.meta[39:5] + 35'd2;
        axi_memory.reads_beyond = 0;
        label = $sformatf("%s metadata at the end of memory, %s", side == 0 ? "source" : "destination",
                          shape == 0 ? "whole surface" : "last rows");
        if (shape == 0)
          descriptor = make_descriptor(side == 0 ? high : low, side == 0 ? low : high, 0, 0, 0, 0, 96, 64);
        else
          descriptor = make_descriptor(side == 0 ? high : low, side == 0 ? low : high, 3, 37, 3, 37, 93, 27);
        run_one(descriptor, label);
        if (axi_memory.reads_beyond != 0)
          fail($sformatf("%s: %0d reads past the mapped end 0x%010h, the first at 0x%010h", label,
                         axi_memory.reads_beyond, {axi_memory.mapped_end, 5'd0}, axi_memory.first_beyond));
      end
    axi_memory.mapped_end = '1;
  endtask

  // The metadata of one surface starts where the memory's mapped range starts,
  // and a copy one tile to the right walks back to the surface origin.
  task automatic surface_start();
    surface_t surface;
    surface = make_surface(40'h66_0001_0000, 8, 4, 1'b1);
    surface.meta = 40'h66_0000_0000;
    axi_memory.mapped_start = surface.meta[39:5];
    for (int shape = 0; shape < 2; shape++) begin
      string label;
      label = shape == 0 ? "metadata at the start of memory, 5 x 3 tiles" : "metadata at the start of memory, 7 x 4 tiles";
      board.fill_surface(surface, KIND_MIXED, 1'b1);
      axi_memory.reads_below = 0;
      if (shape == 0)
        one_surface_copy(surface, 0, 0, 8, 0, 40, 24, label);
      else
        one_surface_copy(surface, 0, 0, 8, 0, 56, 32, label);
      if (axi_memory.reads_below != 0)
        fail($sformatf("%s: %0d reads below the mapped start 0x%010h, the first at 0x%010h", label,
                       axi_memory.reads_below, {axi_memory.mapped_start, 5'd0}, axi_memory.first_below));
    end
    axi_memory.mapped_start = '0;
  endtask

  // Cleared tiles take no read, so with W held back a run of them piles up in
  // the decode pipes behind the raw tiles that lead each run.
  task automatic cleared_runs();
    surface_t source;
    surface_t destination;
    descriptor_t descriptor;
    source = make_surface(40'h74_0000_0000, 32, 4, 1'b1);
    destination = make_surface(40'h75_0000_0000, 32, 4, 1'b1);
    board.fill_surface(source, KIND_ZERO);
    board.fill_surface(destination, KIND_MIXED, 1'b1);
    for (int ty = 0; ty < 4; ty++)
      for (int tx = 0; tx < 32; tx += 16) begin
        board.store_tile(source, tx, ty, make_pixels(KIND_NOISE));
        board.store_tile(source, tx + 1, ty, make_pixels(KIND_NOISE));
      end
    configure_memory(20, 40, 100, 40, 5, 0, 0);
    descriptor = make_descriptor(source, destination, 0, 0, 0, 0, 256, 32);
    run_one(descriptor, "cleared runs");
    descriptor = make_descriptor(source, destination, 3, 2, 3, 2, 240, 27);
    run_one(descriptor, "cleared runs with edges");
    configure_memory(100, 160, 100, 100, 100, 0, 0);
  endtask

  task automatic test_stress(bit long_run);
    surface_t source;
    surface_t raw_source;
    surface_t destination;
    descriptor_t queue[$];
    descriptor_t descriptor;
    int waits[6];
    logic [31:0] value;
    source = make_surface(40'h71_0000_0000, 20, 6, 1'b1);
    raw_source = make_surface(40'h72_0000_0000, 20, 6, 1'b0);
    destination = make_surface(40'h73_0000_0000, 20, 8, 1'b1);
    board.fill_surface(source, KIND_MIXED, 1'b1);
    board.fill_surface(raw_source, KIND_NOISE);
    board.fill_surface(destination, KIND_MIXED, 1'b1);

    // slow W with a raw source fills staging
    if (long_run)
      configure_memory(100, 160, 60, 40, 8, 30, 30);
    else
      configure_memory(20, 160, 70, 70, 60, 20, 20);

    // six doorbells: the sixth waits for a slot, completions pile up unread
    for (int n = 0; n < 6; n++) begin
      int x;
      int y;
      x = (n * 13) % 40;
      y = (n * 5) % 12;
      descriptor = make_descriptor(n % 2 ? raw_source : source, destination, x, y, x + 3 * (n % 3) * 8, y + 8 * (n % 2),
                                   long_run ? 60 + n : 20 + 3 * n, long_run ? 30 : 13 + n);
      push(descriptor, waits[n]);
      descriptor.status = board.apply_descriptor(descriptor);
      queue.push_back(descriptor);
    end
    if (waits[5] == 0)
      fail("sixth doorbell took no wait states against a full queue");
    ahb_read(REG_STATUS, value);
    foreach (queue[i])
      expect_completion(queue[i], 400000.0);
    board.check_surface(destination, "stress");

    // random boxes one by one
    for (int n = 0; n < (long_run ? 2 : 8); n++) begin
      int x;
      int y;
      int width;
      int height;
      surface_t from;
      from = ($urandom % 2) ? source : raw_source;
      x = random_range(0, 150);
      y = random_range(0, 40);
      width = random_range(1, 160 - x);
      height = random_range(1, 48 - y);
      destination.compressed = ($urandom % 3) != 0;
      descriptor = make_descriptor(from, destination, x, y, x, y, width, height);
      if (n == 2)
        board.fill_surface(destination, KIND_MIXED, 1'b1);
      run_one(descriptor, $sformatf("random box %0d", n));
      destination.compressed = 1'b1;
    end
    configure_memory(100, 160, 100, 100, 100, 0, 0);
    cleared_runs();
  endtask

  // Data sector writes are counted on AW. The window runs from the write of
  // the last sector of tile 128 to that of tile 896, which leaves out about
  // 500 ns of pipeline fill and drain at the ends of the box.
  realtime sector_times[$];

  always @(posedge mclk)
    if (m_axi_awvalid && m_axi_awready && m_axi_awid == 4'd0)
      sector_times.push_back($realtime);

  localparam int ONE_SURFACE_ROUNDS = 3;

  // Both indices count four sectors a tile, so the box must hold 2:1 tiles.
  function automatic real window_gbps(string label);
    real rate;
    rate = (896.0 - 128.0) * 256.0 / (sector_times[896 * 4 - 1] - sector_times[128 * 4 - 1]);
    $display("copy rate, %s: %0.2f GB/s", label, rate);
    return rate;
  endfunction

  // fresh pixels, so that a copy back over an earlier copy changes memory
  function automatic void refill_box(surface_t surface, int first_x, int width, int height);
    for (int ty = 0; ty < height; ty++)
      for (int tx = first_x; tx < first_x + width; tx++)
        board.store_tile(surface, tx, ty, make_half_tile());
  endfunction

  task automatic test_workload();
    surface_t source;
    surface_t destination;
    surface_t single;
    surface_t shared;
    descriptor_t descriptor;
    real figure_rates[$];
    real shared_rates[$];
    real lowest[$];
    longint reads;
    longint writes;
    source = make_surface(40'h81_0000_0000, 64, 16, 1'b1);
    destination = make_surface(40'h82_0000_0000, 64, 16, 1'b1);
    board.fill_surface(source, KIND_HALF);
    board.fill_surface(destination, KIND_HALF);
    configure_memory(100, 160, 100, 100, 100, 0, 0);
    descriptor = make_descriptor(source, destination, 0, 0, 0, 0, 512, 128);
    sector_times.delete();
    reads = axi_check.metadata_reads;
    writes = axi_check.metadata_writes;
    run_one(descriptor, "workload");

    // one metadata beat per 64 tiles on each channel, the source's on R and the destination's on W
    reads = axi_check.metadata_reads - reads;
    writes = axi_check.metadata_writes - writes;
    if (reads != 16 || writes != 16)
      fail($sformatf("workload made %0d metadata reads and %0d write-backs, expected 16 each", reads, writes));
    if (sector_times.size() != 4096)
      fail($sformatf("workload wrote %0d data sectors, expected 4096", sector_times.size()));
    else
      figure_rates.push_back(window_gbps("two surfaces"));

    // Boxes that share tiles miss the throughput goal at some latencies, since
    // each tile write waits for the reads ahead of it, so their rate is a figure
    // of its own. Pixels of the overlap are undefined and so may be coded
    // in other than four sectors, which leaves the copy untimed. These copies
    // come before the repeated ones below, because the AXI checker moves its
    // fence only on a tile that the active descriptor does not own, and looks
    // at most eight descriptors ahead.
    shared = make_surface(40'h84_0000_0000, 192, 16, 1'b1);
    board.fill_surface(shared, KIND_HALF);
    for (int direction = 0; direction < 2; direction++) begin
      string label;
      label = $sformatf("shared tiles, %s", direction == 0 ? "left box to right" : "right box to left");
      if (direction == 1)
        refill_box(shared, 64, 128, 16);
      sector_times.delete();
      one_surface_copy(shared, 512 * direction, 0, 512 - 512 * direction, 0, 1024, 128, label);
      if (sector_times.size() == 8192)
        shared_rates.push_back(window_gbps(label));
      else
        $display("copy rate, %s: not timed, %0d data sectors written", label, sector_times.size());
    end

    // one surface with the two boxes side by side
    single = make_surface(40'h83_0000_0000, 128, 16, 1'b1);
    board.fill_surface(single, KIND_HALF);
    for (int round = 0; round < ONE_SURFACE_ROUNDS; round++)
      for (int direction = 0; direction < 2; direction++) begin
        string label;
        label = $sformatf("one surface, %s, round %0d", direction == 0 ? "left box to right" : "right box to left",
                          round + 1);
        refill_box(single, 64 * direction, 64, 16);
        descriptor = make_descriptor(single, single, 512 * direction, 0, 512 - 512 * direction, 0, 512, 128);
        sector_times.delete();
        reads = axi_check.metadata_reads;
        writes = axi_check.metadata_writes;
        run_one(descriptor, label);

        // Each tile row holds two metadata sectors, the codes of the left box in
        // the first and those of the right box in the second. The copy fills its
        // 16 source sectors and writes back its 16 destination sectors, which it
        // covers whole and so allocates without a fill.
        reads = axi_check.metadata_reads - reads;
        writes = axi_check.metadata_writes - writes;
        if (reads != 16 || writes != 16)
          fail($sformatf("%s: %0d metadata reads and %0d write-backs, expected 16 each", label, reads, writes));
        if (sector_times.size() != 4096)
          fail($sformatf("%s: %0d data sectors written, expected 4096", label, sector_times.size()));
        else
          figure_rates.push_back(window_gbps(label));
      end

    lowest = figure_rates.min();
    if (lowest.size() != 0)
      $display("FIGURE copy_gbps %0.2f", lowest[0]);
    lowest = shared_rates.min();
    if (lowest.size() != 0)
      $display("FIGURE shared_copy_gbps %0.2f", lowest[0]);
  endtask

  // metadata hit to read address

  bit          hit_watch = 1'b0;
  surface_t    hit_source;
  longint      mclk_cycle = 0;
  longint      fill_return [logic [34:0]];
  logic [34:0] fills_open [$];
  longint      last_fill_beat = -1000;
  longint      last_ar_stall = -1000;
  longint      last_fill_request = -1000;
  longint      previous_accept = -1;
  logic [36:0] previous_line;
  bit          ar_pending = 1'b0;
  longint      ar_first = 0;
  longint      tiles_read = 0;
  longint      sectors_written = 0;
  int          hits_timed = 0;
  int          hits_over = 0;
  int          line_change_least = 1000;
  int          line_change_worst = 0;

  function automatic void hit_watch_start(surface_t source);
    hit_watch = 1'b1;
    hit_source = source;
    fill_return.delete();
    previous_accept = -1;
    tiles_read = 0;
    sectors_written = 0;
  endfunction

  // A tile read counts when its source line differs from the previous tile's,
  // its sector was filled in this descriptor, no metadata read was issued and
  // AR was not back-pressured since the previous read, no fill has returned in
  // the count or INSTALL_GUARD cycles before it, and at most HIT_IN_FLIGHT tiles
  // were read and not yet written, which leaves staging room whatever their
  // codes. Every tile of the destination is raw, eight sectors.
  function automatic void hit_check();
    longint index;
    logic [36:0] line;
    int line_change;
    index = longint'(m_axi_araddr - hit_source.base) / 256;
    if (m_axi_araddr < hit_source.base || index >= longint'(hit_source.pitch) * hit_source.rows) begin
      fail($sformatf("tile read 0x%010h outside the source surface", m_axi_araddr));
      return;
    end
    line = meta_line_address(hit_source.meta, index);
    if (previous_accept >= 0 && line != previous_line && fill_return.exists(line[36:2])
        && last_fill_beat < previous_accept - INSTALL_GUARD && last_fill_request < previous_accept
        && last_ar_stall < previous_accept && tiles_read - sectors_written / 8 <= HIT_IN_FLIGHT) begin
      line_change = int'(ar_first - previous_accept);
      hits_timed++;
      if (line_change < line_change_least)
        line_change_least = line_change;
      if (line_change > line_change_worst)
        line_change_worst = line_change;
      if (line_change > LINE_CHANGE_LIMIT)
        hits_over++;
      if (line_change > LINE_CHANGE_LIMIT)
        fail($sformatf("tile read 0x%010h valid %0d cycles after the previous read was taken, on a metadata hit (at most %0d)",
                       m_axi_araddr, line_change, LINE_CHANGE_LIMIT));
    end
    previous_accept = mclk_cycle;
    previous_line = line;
    tiles_read++;
  endfunction

  always @(posedge mclk) begin
    if (hit_watch) begin
      if (m_axi_arvalid && !ar_pending) begin
        ar_pending = 1'b1;
        ar_first = mclk_cycle;
      end
      if (m_axi_arvalid && !m_axi_arready)
        last_ar_stall = mclk_cycle;
      if (m_axi_rvalid && m_axi_rready && m_axi_rid == 4'd8 && fills_open.size() > 0) begin
        fill_return[fills_open.pop_front()] = mclk_cycle;
        last_fill_beat = mclk_cycle;
      end
      if (m_axi_arvalid && m_axi_arready) begin
        ar_pending = 1'b0;
        if (m_axi_arid == 4'd8) begin
          fills_open.push_back(m_axi_araddr[39:5]);
          last_fill_request = mclk_cycle;
        end
        else
          hit_check();
      end
      if (m_axi_awvalid && m_axi_awready && m_axi_awid == 4'd0)
        sectors_written++;
    end
    mclk_cycle++;
  end

  // Line changes inside sectors already filled, with a quick memory and an
  // uncompressed destination, so that no fill, write-back or code update
  // competes with the source lookups.
  task automatic test_hit_latency();
    surface_t source;
    surface_t column_source;
    surface_t destination;
    descriptor_t descriptor;
    source = make_surface(40'hD1_0000_0000, 64, 6, 1'b1);
    column_source = make_surface(40'hD2_0000_0000, 16, 40, 1'b1);
    destination = make_surface(40'hD3_0000_0000, 64, 40, 1'b0);
    board.fill_surface(source, KIND_HALF);
    board.fill_surface(column_source, KIND_SMOOTH);
    board.fill_surface(destination, KIND_NOISE);
    configure_memory(20, 40, 100, 100, 100, 0, 0);

    // one row each, with a line change k tiles after the first tile
    for (int k = 1; k <= 8; k++) begin
      descriptor = make_descriptor(source, destination, 8 * (16 - k), 8 * (k % 6), 8 * (16 - k), 8 * k, 8 * (k + 20), 8);
      hit_watch_start(source);
      run_one(descriptor, $sformatf("line change after %0d tiles", k));
    end

    // four rows, one sector each, with line changes at tiles 16, 32 and 48
    descriptor = make_descriptor(source, destination, 96, 16, 96, 72, 320, 32);
    hit_watch_start(source);
    run_one(descriptor, "four rows");

    // a column, one line per tile and four lines per sector
    descriptor = make_descriptor(column_source, destination, 40, 0, 448, 0, 8, 320);
    hit_watch_start(column_source);
    run_one(descriptor, "column");

    hit_watch = 1'b0;
    configure_memory(100, 160, 100, 100, 100, 0, 0);
    $display("metadata hits timed: %0d, %0d over %0d cycles from the previous read, %0d to %0d cycles", hits_timed,
             hits_over, LINE_CHANGE_LIMIT, line_change_least, line_change_worst);
    $display("FIGURE line_change_ar_cycles %0d", line_change_worst);
    if (hits_timed < 20)
      fail($sformatf("only %0d metadata hits timed without contention", hits_timed));
  endtask

  // cache protocol cases

  task automatic test_cache_cases();
    surface_t shared;
    surface_t wide_source;
    surface_t wide_destination;
    surface_t other;
    surface_t narrow;
    surface_t trailing;
    surface_t raw_lines;
    surface_t complete_lines;
    descriptor_t descriptor;
    logic [39:0] address;
    logic [255:0] old_codes;
    logic [255:0] new_codes;
    logic [255:0] memory_codes;
    shared = make_surface(40'hB1_0000_0000, 64, 3, 1'b1);
    other = make_surface(40'hB2_0000_0000, 64, 3, 1'b1);
    board.fill_surface(shared, KIND_MIXED, 1'b1);
    board.fill_surface(other, KIND_MIXED, 1'b1);

    // Source rows that trail the destination on one surface come back to lines
    // already written back. Those lines stay cached, so no sector is read twice.
    trailing = make_surface(40'hB4_0000_0000, 16, 40, 1'b1);
    board.fill_surface(trailing, KIND_MIXED, 1'b1);
    descriptor = make_descriptor(trailing, trailing, 0, 0, 64, 128, 64, 192);
    axi_check.metadata_sectors.delete();
    run_one(descriptor, "trailing source");
    foreach (axi_check.metadata_sectors[sector]) begin
      if (axi_check.metadata_sectors[sector] > 1)
        fail($sformatf("trailing source read metadata sector 0x%09h %0d times", sector, axi_check.metadata_sectors[sector]));
      if (!footprint_sector(descriptor, sector))
        fail($sformatf("trailing source read metadata sector 0x%09h, which holds no code of the box", sector));
    end

    // fill of line 0 held behind the write-back of line 1, with slow B
    axi_memory.b_latency_min = 200;
    axi_memory.b_latency_max = 210;
    descriptor = make_descriptor(shared, shared, 0, 8, 128, 0, 128, 8);
    run_one(descriptor, "line 1 written from row 1");
    descriptor = make_descriptor(shared, shared, 128, 0, 0, 16, 192, 8);
    run_one(descriptor, "line 1 read back");
    axi_memory.b_latency_min = 2;
    axi_memory.b_latency_max = 10;

    // no-fill destination lines in one set, with source lines of the same set
    wide_source = make_surface(40'hC0_0000_0000, 4096, 6, 1'b1);
    wide_destination = make_surface(40'hC8_0000_0000, 4096, 6, 1'b1);
    wide_destination.meta = wide_source.meta + 40'h80_0000;
    for (int ty = 0; ty < 6; ty++)
      for (int tx = 0; tx < 17; tx++) begin
        board.store_tile(wide_source, tx, ty, make_pixels(random_kind()));
        board.store_tile(wide_destination, tx, ty, make_pixels(random_kind()));
      end
    descriptor = make_descriptor(wide_source, wide_destination, 0, 0, 0, 0, 128, 48);
    run_one(descriptor, "set pressure");
    board.check_region(wide_destination, 0, 0, 16, 5, "set pressure");

    // Tile rows 0 to 2 are lines without fill and row 3 is an edge row. The fill
    // for row 3 comes back after the first line has all its codes set, and that
    // line must keep them.
    raw_lines = make_surface(40'hB5_0000_0000, 16, 4, 1'b0);
    complete_lines = make_surface(40'hB6_0000_0000, 16, 4, 1'b1);
    board.fill_surface(raw_lines, KIND_MIXED, 1'b1);
    board.fill_surface(complete_lines, KIND_MIXED, 1'b1);
    descriptor = make_descriptor(raw_lines, complete_lines, 0, 0, 0, 0, 128, 28);
    run_one(descriptor, "fill after complete lines");

    // write-back error on a sector that is read again
    address = meta_byte_address(shared.meta, 0);
    axi_memory.image.write_error[address[39:5]] = 2'b10;
    descriptor = make_descriptor(shared, shared, 0, 16, 128, 0, 64, 8);
    descriptor.status = META_ERROR;
    board.mark_box(descriptor);
    push_and_apply(descriptor, 1'b1);
    expect_completion(descriptor);
    axi_memory.image.write_error.delete();
    board.check_surface(shared, "write-back error");
    ahb_write(REG_IRQ_STATUS, 32'h7);
    descriptor = make_descriptor(shared, other, 0, 0, 0, 16, 64, 8);
    run_one(descriptor, "lookup after a write-back error");

    // fill error after tiles of a no-fill line were issued
    board.fill_surface(other, KIND_MIXED, 1'b1);
    address = meta_byte_address(other.meta, 0);
    old_codes = board.image_read(1'b1, address[39:5]);
    axi_memory.image.read_error[address[39:5]] = 2'b10;
    descriptor = make_descriptor(shared, other, 0, 8, 0, 0, 160, 8);
    descriptor.status = META_ERROR;
    board.mark_box(descriptor);
    push_and_apply(descriptor, 1'b1);
    expect_completion(descriptor);
    axi_memory.image.read_error.delete();
    // a line whose codes were all written may still be written back, but never one with unset codes
    memory_codes = board.image_read(1'b1, address[39:5]);
    new_codes = board.image_read(1'b0, address[39:5]);
    for (int line = 0; line < 4; line++)
      if (memory_codes[64*line +: 64] != old_codes[64*line +: 64] && memory_codes[64*line +: 64] != new_codes[64*line +: 64])
        fail($sformatf("line %0d of a sector whose fill failed was written back with unset codes", line));
    board.check_surface(other, "fill error");
    ahb_write(REG_IRQ_STATUS, 32'h7);

    // tile error in line 2 of the third sector, while slow write responses keep the first two pinned
    narrow = make_surface(40'hB3_0000_0000, 16, 3, 1'b1);
    board.fill_surface(narrow, KIND_MIXED, 1'b1);
    board.fill_surface(other, KIND_HALF);
    board.set_code(narrow, 4, 2, 4'd9);
    axi_memory.b_latency_min = 200;
    axi_memory.b_latency_max = 210;
    descriptor = make_descriptor(narrow, other, 0, 0, 256, 0, 128, 24);
    push_and_apply(descriptor, 1'b1);
    expect_completion(descriptor);
    axi_memory.b_latency_min = 2;
    axi_memory.b_latency_max = 10;
    if (descriptor.status != TILE_ERROR)
      fail("reserved code in a no-fill line gave no tile error in the model");
    board.check_surface(other, "tile error in a no-fill line");
    ahb_write(REG_IRQ_STATUS, 32'h7);
  endtask

`include "tce_tag_tests.svh"

  // crossing windows seen at the ports

  realtime first_read_time = -1.0;
  realtime last_response_time = 0.0;
  realtime irq_rise_time = 0.0;

  always @(posedge mclk) begin
    if (m_axi_arvalid && first_read_time < 0.0)
      first_read_time = $realtime;
    if (m_axi_bvalid && m_axi_bready)
      last_response_time = $realtime;
  end

  always @(posedge irq)
    irq_rise_time = $realtime;

  // The descriptor crossing runs from the hclk edge that takes the doorbell to
  // the first read address, the completion crossing from the last write
  // response to irq.
  task automatic crossing_window(descriptor_t descriptor, bit completion_crossing, output realtime window);
    realtime start;
    ahb_write(REG_IRQ_STATUS, 32'h7);
    ahb_write(REG_CTRL, 32'd1);
    first_read_time = -1.0;
    irq_rise_time = 0.0;
    push_and_apply(descriptor);
    start = $realtime - 0.1;
    while (irq !== 1'b1)
      @(posedge hclk);
    window = completion_crossing ? irq_rise_time - last_response_time : first_read_time - start;
    expect_completion(descriptor);
    ahb_write(REG_IRQ_STATUS, 32'h7);
    ahb_write(REG_CTRL, 32'd0);
  endtask

  // Reset start times step through one crossing and one hclk cycle beyond it,
  // in steps shorter than an mclk cycle, so every cycle of both clocks gets one.
  task automatic sweep(bit memory_side, bit configuration_side, bit completion_crossing);
    surface_t source;
    surface_t destination;
    descriptor_t descriptor;
    realtime window;
    int points;
    source = make_surface(40'h91_0000_0000, 8, 2, 1'b0);
    destination = make_surface(40'h92_0000_0000, 8, 34, 1'b0);
    board.fill_surface(source, KIND_NOISE);
    board.fill_surface(destination, KIND_NOISE);
    descriptor = make_descriptor(source, destination, 0, 0, 0, 0, 16, 8);
    crossing_window(descriptor, completion_crossing, window);
    board.check_surface(destination, "crossing window");
    if (window <= 0.0 || window > 200.0)
      fail($sformatf("crossing window of %0.2f ns", window));
    points = int'((window + 4.0) / SWEEP_STEP_NS) + 1;
    $display("%s crossing: %0.2f ns, %0d reset points", completion_crossing ? "completion" : "descriptor", window, points);

    for (int point = 0; point < points; point++) begin
      int waits;
      int row;
      longint target;
      realtime start;
      row = 2 + 2 * (point % 16);
      descriptor = make_descriptor(source, destination, 0, 0, 0, 8 * row, 8 * (1 + point % 2), 8);
      target = axi_memory.b_count + 8 * (1 + point % 2);
      push(descriptor, waits);
      start = $realtime - 0.1;
      void'(board.apply_descriptor(descriptor, 1'b1));
      if (completion_crossing) begin
        while (!(m_axi_bvalid && m_axi_bready && axi_memory.b_count == target - 1))
          @(posedge mclk);
        start = $realtime;
        board.alternative_code.delete();
        board.alternative_sectors.delete();
      end
      #(start + SWEEP_STEP_NS * point + 0.15 - $realtime);
      reset_pulse(memory_side, configuration_side, 1'b1);
      after_reset_checks(configuration_side);
      board.check_surface(destination, $sformatf("sweep point %0d", point));
      descriptor = make_descriptor(source, destination, 0, 0, 0, 8 * row + 8, 16, 8);
      run_one(descriptor, $sformatf("after sweep point %0d", point));
    end
  endtask

  task automatic mid_traffic(bit memory_side, bit configuration_side, bit on_edge);
    surface_t source;
    surface_t destination;
    descriptor_t descriptor;
    longint target;
    source = make_surface(40'hA1_0000_0000, 16, 8, 1'b1);
    destination = make_surface(40'hA2_0000_0000, 16, 8, 1'b1);
    board.fill_surface(source, KIND_MIXED, 1'b1);
    board.fill_surface(destination, KIND_MIXED, 1'b1);
    configure_memory(100, 160, 80, 80, 70, 10, 10);
    target = axi_memory.b_count + 30;
    for (int n = 0; n < 3; n++) begin
      int waits;
      descriptor = make_descriptor(source, destination, 5 + 8 * n, 3, 5 + 8 * n, 3 + 16 * n, 60, 13);
      push(descriptor, waits);
      void'(board.apply_descriptor(descriptor, 1'b1));
      if (memory_side)
        board.mark_box(descriptor);
    end
    while (axi_memory.b_count < target)
      @(posedge mclk);
    if (!on_edge)
      #(0.1 * random_range(0, 39));
    reset_pulse(memory_side, configuration_side, 1'b1);
    after_reset_checks(configuration_side);
    configure_memory(100, 160, 100, 100, 100, 0, 0);
    board.check_surface(destination, "after reset in traffic");
    descriptor = make_descriptor(source, destination, 0, 0, 0, 0, 100, 40);
    run_one(descriptor, "first copy after reset");
  endtask

  // The clock trees are switched only while both resets are held, and the
  // memory side stays in reset so that AXI sees no scan_clk activity.
  task automatic test_mode_reset();
    ahb_transfer_t first;
    ahb_transfer_t later;
    logic [31:0] value;
    // Leave the mclk edge that wait_idle ends on, or the AXI checker races the reset.
    @(posedge hclk);
    #0.1;
    mresetn = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS);
    test_mode = 1'b1;
    repeat (4) @(posedge hclk);

    // first access after the release
    #0.1;
    hresetn = 1'b1;
    ahb_list = {transfer(1'b1, REG_CTRL, 32'd3), transfer(1'b0, REG_CTRL)};
    ahb_run(1'b1);
    first = ahb_list[0];
    if (first.error || ahb_list[1].read_data != 32'd3)
      fail($sformatf("test mode: first access after hresetn lost, CTRL reads %h", ahb_list[1].read_data));
    ahb_list = {transfer(1'b1, REG_CTRL, 32'd1), transfer(1'b0, REG_CTRL)};
    ahb_run();
    later = ahb_list[0];
    if (first.waits != later.waits)
      fail($sformatf("test mode: first access after hresetn took %0d wait states, later ones %0d",
                     first.waits, later.waits));

    // reset in test mode, the minimum of five scan_clk cycles
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    ahb_read(REG_CTRL, value);
    if (value != 32'd0)
      fail($sformatf("test mode: CTRL reads %h after five scan_clk cycles of hresetn", value));

    // back to functional clocks under reset
    hresetn = 1'b0;
    #(RESET_NS);
    test_mode = 1'b0;
    #(RESET_NS);
    mresetn = 1'b1;
    hresetn = 1'b1;
    wait_idle(20000.0);
    restart_fence();
  endtask

  // hresetn alone for length_cycles hclk cycles, falling and rising 0.1 ns after
  // an edge. From cycle first_cycle of the reset the manager presents CTRL, SRC_BASE
  // and ID back to back, and in the first cycle after the release a DST_BASE write.
  task automatic transfers_in_reset(int first_cycle, int length_cycles);
    ahb_transfer_t pattern[3];
    logic [31:0] source_base;
    logic [31:0] destination_base;
    int in_reset;
    int first_waits;
    source_base = $urandom | 32'h1;
    destination_base = $urandom | 32'h1;
    pattern[0] = transfer(1'b1, REG_CTRL, 32'd3);
    pattern[1] = transfer(1'b1, REG_SRC_BASE, source_base);
    pattern[2] = transfer(1'b0, REG_ID);
    in_reset = length_cycles - first_cycle + 1;
    ahb_list = {};
    for (int i = 0; i < in_reset; i++)
      ahb_list.push_back(pattern[i % 3]);
    ahb_list.push_back(transfer(1'b1, REG_DST_BASE, destination_base));
    ahb_list.push_back(transfer(1'b0, REG_CTRL));
    ahb_list.push_back(transfer(1'b0, REG_SRC_BASE));
    ahb_list.push_back(transfer(1'b0, REG_DST_BASE));

    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    fork
      begin
        for (int edge_number = 1; edge_number <= length_cycles; edge_number++) begin
          @(posedge hclk);
          #0.05;
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("hreadyout %b hresp %b after hclk edge %0d of hresetn alone", hreadyout, hresp,
                           edge_number));
        end
        #0.05;
        hresetn = 1'b1;
      end
      begin
        if (first_cycle > 1) begin
          repeat (first_cycle - 1) @(posedge hclk);
          #0.1;
        end
        ahb_run(1'b1);
      end
    join

    for (int i = 0; i < ahb_list.size(); i++)
      if (ahb_list[i].error)
        fail($sformatf("transfer to 0x%03h %s hresetn got ERROR", ahb_list[i].address, i < in_reset ? "in" : "after"));
    for (int i = 0; i < in_reset; i++)
      if (ahb_list[i].waits != 0 || (!ahb_list[i].write && ahb_list[i].read_data != 32'd0))
        fail($sformatf("transfer to 0x%03h in hresetn took %0d wait states and read %h", ahb_list[i].address,
                       ahb_list[i].waits, ahb_list[i].read_data));
    if (ahb_list[in_reset + 1].read_data != 32'd0 || ahb_list[in_reset + 2].read_data != 32'd0)
      fail($sformatf("writes in hresetn took effect: CTRL reads %h, SRC_BASE %h", ahb_list[in_reset + 1].read_data,
                     ahb_list[in_reset + 2].read_data));
    if (ahb_list[in_reset + 3].read_data != destination_base)
      fail($sformatf("write in the first cycle after hresetn lost: DST_BASE reads %h, expected %h",
                     ahb_list[in_reset + 3].read_data, destination_base));

    // held one wait state longer than the same write at any other time
    first_waits = ahb_list[in_reset].waits;
    ahb_write(REG_DST_BASE, 32'd0);
    if (first_waits != ahb_list[0].waits + 1)
      fail($sformatf("write in the first cycle after hresetn took %0d wait states, later ones %0d", first_waits,
                     ahb_list[0].waits));
    wait_idle(20000.0);
    restart_fence();
  endtask

  // hresetn alone falls fall_ns after the hclk edge that starts the first cycle
  // of an ERROR response, so the next edge samples it low with that response
  // half done. The second cycle must follow, and then OKAY.
  task automatic error_cut_by_reset(bit refused_doorbell, real fall_ns);
    string label;
    bit cut;
    int waits;
    label = $sformatf("%s, hresetn %0.1f ns into the first ERROR cycle",
                      refused_doorbell ? "refused doorbell" : "halfword write", fall_ns);
    cut = 1'b0;
    fork
      if (refused_doorbell) begin
        descriptor_t invalid;
        invalid = make_descriptor(make_surface(40'hE1_0000_0000, 4, 4, 1'b1), make_surface(40'hE2_0000_0000, 4, 4, 1'b1),
                                  0, 0, 0, 0, 0, 8);
        push(invalid, waits, 1'b1);
      end else begin
        ahb_list = {transfer(1'b1, REG_CTRL, 32'd3, 3'd1)};
        ahb_run();
        if (!ahb_list[0].error)
          fail($sformatf("%s: no ERROR response", label));
      end
      begin
        for (int edge_number = 0; edge_number < 100 && !cut; edge_number++) begin
          @(posedge hclk);
          #0.05;
          if (hreadyout === 1'b0 && hresp === 1'b1)
            cut = 1'b1;
        end
        if (!cut)
          fail($sformatf("%s: no ERROR response seen", label));
        #(fall_ns - 0.05);
        hresetn = 1'b0;

        // second cycle, then OKAY
        @(posedge hclk);
        #0.05;
        if (hreadyout !== 1'b1 || hresp !== 1'b1)
          fail($sformatf("%s: hreadyout %b hresp %b after the edge that samples hresetn low, expected the second ERROR cycle",
                         label, hreadyout, hresp));
        @(posedge hclk);
        #0.05;
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("%s: hreadyout %b hresp %b one edge later, expected OKAY", label, hreadyout, hresp));
      end
    join

    repeat (4) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    wait_idle(20000.0);
    restart_fence();
    expect_register(REG_CTRL, 32'd0);
    expect_register(REG_IRQ_STATUS, 32'd0);
  endtask

  // ID and STATUS read with the address phase at the first or the second hclk
  // edge after hresetn alone rises. Only the first may take one wait state more
  // than the same read later.
  task automatic reads_after_release(int edge_number);
    logic [11:0] addresses[2];
    addresses = '{REG_ID, REG_STATUS};
    foreach (addresses[i]) begin
      ahb_transfer_t first;
      @(posedge hclk);
      #0.1;
      hresetn = 1'b0;
      repeat (4) @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
      ahb_list = {transfer(1'b0, addresses[i])};
      ahb_run(edge_number == 1);
      first = ahb_list[0];
      if (first.error)
        fail($sformatf("read 0x%03h at edge %0d after hresetn got ERROR", addresses[i], edge_number));
      if (addresses[i] == REG_ID && first.read_data != 32'h5443_4501)
        fail($sformatf("ID reads %h at edge %0d after hresetn", first.read_data, edge_number));
      if (addresses[i] == REG_STATUS && (first.read_data & ~(32'd1 << STATUS_ENGINE_RESET)) != 32'd0)
        fail($sformatf("STATUS reads %h at edge %0d after hresetn with the engine idle", first.read_data,
                       edge_number));
      wait_idle(20000.0);
      ahb_list = {transfer(1'b0, addresses[i])};
      ahb_run();
      if (first.waits > ahb_list[0].waits + (edge_number == 1 ? 1 : 0))
        fail($sformatf("read 0x%03h at edge %0d after hresetn took %0d wait states, later ones %0d", addresses[i],
                       edge_number, first.waits, ahb_list[0].waits));
    end
    restart_fence();
  endtask

  // A slow memory keeps the first of five descriptors running and four waiting,
  // so the sixth doorbell is held in wait states when mresetn alone falls.
  task automatic doorbell_waiting_at_reset();
    surface_t source;
    surface_t destination;
    descriptor_t descriptor;
    source = make_surface(40'hA3_0000_0000, 16, 8, 1'b1);
    destination = make_surface(40'hA4_0000_0000, 16, 8, 1'b1);
    board.fill_surface(source, KIND_MIXED, 1'b1);
    board.fill_surface(destination, KIND_MIXED, 1'b1);
    configure_memory(300, 400, 60, 60, 60, 20, 20);
    for (int n = 0; n < 5; n++) begin
      int waits;
      descriptor = make_descriptor(source, destination, 3 + 8 * n, 5, 3 + 8 * n, 5 + 8 * (n % 3), 48, 21);
      push(descriptor, waits);
      void'(board.apply_descriptor(descriptor, 1'b1));
      board.mark_box(descriptor);
    end
    descriptor = make_descriptor(source, destination, 0, 0, 0, 0, 16, 8);
    fork
      guarded_push(descriptor, 4000, 1'b1);
      begin
        int held;
        held = 0;
        for (int edge_number = 0; edge_number < 2000 && held < 3; edge_number++) begin
          @(posedge hclk);
          #0.05;
          if (hreadyout === 1'b0 && hresp === 1'b0 && haddr == REG_DOORBELL && htrans == 2'b00)
            held++;
          else
            held = 0;
        end
        if (held < 3)
          fail("sixth doorbell not in wait states behind four waiting descriptors");
        #(0.1 * random_range(0, 39));
        mresetn = 1'b0;
        #(RESET_NS);
        mresetn = 1'b1;
      end
    join
    after_reset_checks(1'b0);
    configure_memory(100, 160, 100, 100, 100, 0, 0);
    board.check_surface(destination, "doorbell in wait states at mresetn");
    descriptor = make_descriptor(source, destination, 0, 0, 0, 0, 100, 40);
    run_one(descriptor, "first copy after the refused doorbell");
  endtask

  // mresetn alone falls at one of 80 times, 250 ps apart, from 8 ns before the
  // hclk edge E0 that samples a doorbell's address phase to 12 ns after it, and
  // is released right after an mclk edge. Whatever the doorbell's response,
  // software learns the descriptor's fate (interface specification, Reset
  // outcomes): a refused doorbell sets REFUSED and ERROR, and an accepted one
  // sets ERROR unless its descriptor completes.
  task automatic doorbell_at_engine_reset();
    surface_t source;
    surface_t destination;
    descriptor_t descriptor;
    int refusals;
    int losses;
    int completions;
    source = make_surface(40'hA5_0000_0000, 4, 4, 1'b1);
    destination = make_surface(40'hA6_0000_0000, 4, 4, 1'b1);
    board.fill_surface(source, KIND_MIXED, 1'b1);
    board.fill_surface(destination, KIND_MIXED, 1'b1);
    configure_memory(100, 160, 100, 100, 100, 0, 0);
    refusals = 0;
    losses = 0;
    completions = 0;
    for (int point = 0; point < 80; point++) begin
      real offset;
      realtime first_edge;
      realtime period;
      realtime edge_e0;
      logic [31:0] irq_status;
      logic [31:0] value;
      bit completed;
      bit refused;
      offset = -8.0 + 0.25 * point;
      descriptor = make_descriptor(source, destination, 0, 8 * (point % 4), 8 * (point % 2), 8 * ((point + 1) % 4),
                                   8 * (1 + point % 2), 8);
      load_descriptor(descriptor);
      void'(ahb_list.pop_back());
      ahb_run();
      for (int i = 0; i < ahb_list.size(); i++)
        if (ahb_list[i].error)
          fail($sformatf("descriptor register 0x%03h write got ERROR", ahb_list[i].address));
      ahb_write(REG_IRQ_STATUS, 32'h7);

      @(posedge hclk);
      first_edge = $realtime;
      @(posedge hclk);
      period = $realtime - first_edge;
      edge_e0 = first_edge + 3 * period;
      fork
        begin
          @(posedge hclk);
          #0.1;
          ahb_list = {transfer(1'b1, REG_DOORBELL, 32'd1)};
          ahb_run(1'b1);
        end
        begin
          #(edge_e0 + offset - $realtime);
          mresetn = 1'b0;
          #(RESET_NS);
          @(posedge mclk);
          #0.05;
          mresetn = 1'b1;
        end
      join
      refused = ahb_list[0].error;
      if (!refused) begin
        register_footprint(descriptor);
        void'(board.apply_descriptor(descriptor, 1'b1));
        board.mark_box(descriptor);
      end
      wait_idle(20000.0);
      restart_fence();

      ahb_read(REG_IRQ_STATUS, irq_status);
      completed = 1'b0;
      for (int n = 0; n < 5; n++) begin
        ahb_read(REG_COMPLETION, value);
        if (value[31] && value[7:0] == descriptor.tag)
          completed = 1'b1;
      end
      if (refused) begin
        refusals++;
        if (irq_status[2:1] != 2'b11)
          fail($sformatf("doorbell refused with mresetn %0.2f ns from its address phase: IRQ_STATUS %h",
                         offset, irq_status));
      end else if (completed) begin
        completions++;
      end else begin
        losses++;
        if (!irq_status[1])
          fail($sformatf("doorbell accepted with mresetn %0.2f ns from its address phase, descriptor lost without ERROR: IRQ_STATUS %h",
                         offset, irq_status));
      end
      ahb_write(REG_IRQ_STATUS, 32'h7);
    end
    $display("doorbell at mresetn: %0d refused, %0d accepted and lost, %0d completed", refusals, losses, completions);
    if (refusals == 0 || losses == 0)
      fail("the sweep did not reach both a refused and an accepted doorbell");
    descriptor = make_descriptor(source, destination, 0, 0, 0, 0, 32, 32);
    run_one(descriptor, "first copy after the doorbell sweep");
  endtask

  task automatic test_reset(bit memory_side, bit configuration_side);
    if (configuration_side && !memory_side) begin
      transfers_in_reset(2, 4);
      transfers_in_reset(1, 5);
      reads_after_release(1);
      reads_after_release(2);
      error_cut_by_reset(1'b0, 0.2);
      error_cut_by_reset(1'b0, 3.8);
      error_cut_by_reset(1'b1, 2.0);
      test_mode_reset();
    end
    if (memory_side && !configuration_side) begin
      doorbell_waiting_at_reset();
      doorbell_at_engine_reset();
    end
    mid_traffic(memory_side, configuration_side, 1'b0);

    // mresetn falling on a rising mclk edge
    if (memory_side)
      mid_traffic(memory_side, configuration_side, 1'b1);

    sweep(memory_side, configuration_side, 1'b0);
    sweep(memory_side, configuration_side, 1'b1);
  endtask

  // sequence

  real limit_ns = 400000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    board = new(axi_memory.image);
    model_self_test();
    if (test_name == "model") begin
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL model");
      $finish;
    end

    // both resets from the start, exactly the minimum in the reset runs
    start_resets(test_name inside {"reset_h", "reset_m", "reset_both"} ? RESET_NS : 40.0);

    case (test_name)
      "formats":      test_formats();
      "edges":        test_edges();
      "registers":    test_registers();
      "errors":       test_errors();
      "metadata":     test_metadata();
      "stress": begin
        test_stress(1'b0);
        test_stress(1'b1);
      end
      "hit_latency":  test_hit_latency();
      "workload":     test_workload();
      "cache": begin
        test_cache_cases();
        test_tag_pipeline();
      end
      "tags":         test_tag_pipeline();
      "reset_h":      test_reset(1'b0, 1'b1);
      "reset_m":      test_reset(1'b1, 1'b0);
      "reset_both":   test_reset(1'b1, 1'b1);
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    errors += axi_check.errors + board.errors;
    $display("%s: %0d AXI reads, %0d writes, %0t ns", test_name, axi_check.ar_count, axi_check.aw_count, $time);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(limit_ns);
    $display("BENCH FAIL watchdog at %0t ns in %s", $time, test_name);
    $finish;
  end

endmodule
