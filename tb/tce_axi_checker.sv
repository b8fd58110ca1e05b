module tce_axi_checker (
  input logic         mclk,
  input logic         mresetn,

  input logic         arvalid,
  input logic         arready,
  input logic [3:0]   arid,
  input logic [39:0]  araddr,
  input logic [7:0]   arlen,
  input logic [2:0]   arsize,
  input logic [1:0]   arburst,
  input logic [3:0]   arcache,
  input logic [2:0]   arprot,

  input logic         rvalid,
  input logic         rready,
  input logic         rlast,

  input logic         awvalid,
  input logic         awready,
  input logic [3:0]   awid,
  input logic [39:0]  awaddr,
  input logic [7:0]   awlen,
  input logic [2:0]   awsize,
  input logic [1:0]   awburst,
  input logic [3:0]   awcache,
  input logic [2:0]   awprot,

  input logic         wvalid,
  input logic         wready,
  input logic [255:0] wdata,
  input logic [31:0]  wstrb,
  input logic         wlast,

  input logic         bvalid,
  input logic         bready,
  input logic [3:0]   bid
);

  int     errors = 0;
  longint reads_outstanding = 0;
  longint writes_outstanding = 0;
  longint ar_count = 0;
  longint aw_count = 0;
  longint w_count = 0;
  longint metadata_reads = 0;
  longint metadata_writes = 0;
  int     metadata_sectors [logic [34:0]];

  // descriptor footprints, one bit per descriptor number modulo 64
  logic [63:0] tile_owner [logic [31:0]];
  int          active_descriptor = 0;
  int          latest_descriptor = -1;
  longint      fence_violations = 0;

  // metadata sectors that hold a code of a box since the last reset
  bit          meta_owner [logic [34:0]];

  logic [3:0]  write_ids[$];
  logic [63:0] open_writes[$];
  logic [31:0] write_strobes[$];

  logic        ar_held;
  logic [56:0] ar_payload;
  logic        aw_held;
  logic [59:0] aw_payload;
  logic        w_held;
  logic [288:0] w_payload;
  logic        w_open;
  int          reset_cycles;
  logic        reset_seen;

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL axi at %0t: %s", $time, message);
  endfunction

  function automatic int owner_after(logic [63:0] mask);
    for (int n = active_descriptor + 1; n <= latest_descriptor && n <= active_descriptor + 8; n++)
      if (mask[n % 64])
        return n;
    return -1;
  endfunction

  // A read that only a later descriptor can make moves the fence on, and the
  // earlier descriptor must have had every B by then.
  function automatic void fence_read(logic [63:0] mask, logic [39:0] address);
    int next;
    if (latest_descriptor < 0 || mask[active_descriptor % 64])
      return;
    next = owner_after(mask);
    if (next < 0)
      return;
    fence_check(next, address);
  endfunction

  // Data writes still open when the fence moves must all belong to the new descriptor.
  function automatic void fence_check(int next, logic [39:0] address);
    int earlier;
    earlier = 0;
    foreach (open_writes[i])
      if (!open_writes[i][next % 64])
        earlier++;
    if (earlier != 0) begin
      fence_violations++;
      report($sformatf("access 0x%010h of descriptor %0d issued with %0d writes of the previous one open",
                       address, next, earlier));
    end
    active_descriptor = next;
  endfunction

  // The first write that only a later descriptor makes also moves the fence on.
  function automatic void fence_write(logic [63:0] mask, logic [39:0] address);
    int next;
    if (latest_descriptor < 0 || mask[active_descriptor % 64])
      return;
    next = owner_after(mask);
    if (next < 0) begin
      fence_violations++;
      report($sformatf("write 0x%010h of an earlier descriptor after descriptor %0d began",
                       address, active_descriptor));
      return;
    end
    fence_check(next, address);
  endfunction

  // Sample mresetn as it was before the edge, as the synchronously reset port registers see it. A fall
  // in the same time step as the edge would otherwise count that edge as in reset, one edge before the outputs clear.
  logic in_reset;

  always @(posedge mclk) begin
    in_reset = !$sampled(mresetn);

    if (in_reset) begin
      reset_cycles <= 0;
      reads_outstanding <= 0;
      writes_outstanding <= 0;
      write_ids.delete();
      write_strobes.delete();
      open_writes.delete();
      ar_held <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      w_open <= 1'b0;
    end else if (reset_cycles < 3) begin
      reset_cycles <= reset_cycles + 1;
    end

    // Idle in reset and through the two release flops of the synchronizer.
    // The first edge in reset is skipped because the outputs clear on it.
    if ((in_reset && reset_seen) || (!in_reset && reset_cycles < 2)) begin
      if (arvalid || awvalid || wvalid || rready || bready)
        report($sformatf("valid or ready while the mclk side is in reset (ar %b aw %b w %b r %b b %b)",
                         arvalid, awvalid, wvalid, rready, bready));
    end

    if (!in_reset) begin

      // held until ready, with a stable payload
      if (ar_held && (!arvalid || ar_payload != {arid, araddr, arlen, arsize, arburst}))
        report($sformatf("AR changed before ready: valid %b, id %0d address 0x%010h len %0d, was id %0d address 0x%010h len %0d",
                         arvalid, arid, araddr, arlen, ar_payload[56:53], ar_payload[52:13], ar_payload[12:5]));
      if (aw_held && (!awvalid || aw_payload != {awid, awaddr, awlen, awsize, awburst, 1'b0}))
        report("AW payload changed or valid dropped before ready");
      if (w_held && (!wvalid || w_payload != {wdata, wstrb, wlast}))
        report("W payload changed or valid dropped before ready");
      ar_held <= arvalid && !arready;
      ar_payload <= {arid, araddr, arlen, arsize, arburst};
      aw_held <= awvalid && !awready;
      aw_payload <= {awid, awaddr, awlen, awsize, awburst, 1'b0};
      w_held <= wvalid && !wready;
      w_payload <= {wdata, wstrb, wlast};

      // W never waits for data inside a burst
      if (w_open && !wvalid)
        report("W beat missing inside a burst");
      w_open <= wvalid && wready && !wlast;

      // read address
      if (arvalid && arready) begin
        ar_count <= ar_count + 1;
        if (arsize != 3'd5 || arburst != 2'b01 || araddr[4:0] != 5'd0)
          report($sformatf("AR size %0d burst %0d address 0x%010h", arsize, arburst, araddr));
        if (arcache != 4'b0011 || arprot != 3'b000)
          report("read cache or protection attributes");
        if (arid == 4'd8) begin
          metadata_reads <= metadata_reads + 1;
          if (!meta_owner.exists(araddr[39:5]))
            report($sformatf("metadata fill of sector 0x%010h, which holds no code of a box", araddr));
          if (metadata_sectors.exists(araddr[39:5]))
            metadata_sectors[araddr[39:5]]++;
          else
            metadata_sectors[araddr[39:5]] = 1;
          if (arlen != 8'd0)
            report("metadata fill longer than one beat");
        end else begin
          if (arid > 4'd1)
            report($sformatf("ARID %0d", arid));
          if (arlen > 8'd7 || araddr[7:0] != 8'd0)
            report($sformatf("data read of %0d beats at 0x%010h", int'(arlen) + 1, araddr));
          if (tile_owner.exists(araddr[39:8]))
            fence_read(tile_owner[araddr[39:8]], araddr);
        end
      end

      // write address
      if (awvalid && awready) begin
        aw_count <= aw_count + 1;
        if (awlen != 8'd0 || awsize != 3'd5 || awburst != 2'b01 || awaddr[4:0] != 5'd0)
          report($sformatf("AW len %0d size %0d burst %0d address 0x%010h", awlen, awsize, awburst, awaddr));
        if (awid > 4'd1)
          report($sformatf("AWID %0d", awid));
        if (awcache != 4'b0011 || awprot != 3'b000)
          report("write cache or protection attributes");
        if (awid == 4'd1) begin
          metadata_writes <= metadata_writes + 1;
          if (!meta_owner.exists(awaddr[39:5]))
            report($sformatf("metadata write-back to sector 0x%010h, which holds no code of a box", awaddr));
        end
        if (awid == 4'd0) begin
          if (tile_owner.exists(awaddr[39:8])) begin
            fence_write(tile_owner[awaddr[39:8]], awaddr);
            open_writes.push_back(tile_owner[awaddr[39:8]]);
          end else begin
            open_writes.push_back('1);
          end
        end
        write_ids.push_back(awid);
      end

      // write data, paired with addresses in order
      if (wvalid && wready) begin
        w_count <= w_count + 1;
        if (!wlast)
          report("wlast low on a one-beat burst");
        write_strobes.push_back(wstrb);
      end
      while (write_ids.size() > 0 && write_strobes.size() > 0) begin
        logic [31:0] strobe;
        strobe = write_strobes.pop_front();
        if (write_ids.pop_front() == 4'd0) begin
          if (strobe != 32'hFFFF_FFFF)
            report($sformatf("data sector written with strobes %h", strobe));
        end else begin
          if (strobe == 32'd0)
            report("metadata write-back without strobes");
          for (int line = 0; line < 4; line++)
            if (strobe[8*line +: 8] != 8'h00 && strobe[8*line +: 8] != 8'hFF)
              report($sformatf("metadata write-back strobes %h split a line", strobe));
        end
      end

      // data B responses return in order in this memory model
      if (bvalid && bready && bid == 4'd0 && open_writes.size() > 0)
        void'(open_writes.pop_front());

      // outstanding transactions
      reads_outstanding <= reads_outstanding + longint'(arvalid && arready) - longint'(rvalid && rready && rlast);
      writes_outstanding <= writes_outstanding + longint'(awvalid && awready) - longint'(bvalid && bready);
    end
  end

  always @(posedge mclk)
    reset_seen <= !$sampled(mresetn);

  initial begin
    reset_cycles = 0;
    ar_held = 1'b0;
    aw_held = 1'b0;
    w_held = 1'b0;
    w_open = 1'b0;
    reset_seen = 1'b0;
  end

endmodule
