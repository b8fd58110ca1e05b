module tce_axi_memory (
  input  logic         mclk,
  input  logic         mresetn,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,

  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,

  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,

  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp
);

  // storage, one 32-byte beat per entry, shared with the scoreboard
  tce_bench_pkg::tce_memory_image image = new;

  // settings, written by the testbench
  int latency_min = 100;
  int latency_max = 160;
  int b_latency_min = 2;
  int b_latency_max = 10;
  int ar_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int r_gap_percent = 0;
  int b_gap_percent = 0;
  bit reorder = 1'b1;

  // AXI lets read data come from any time between AR and the R beat, and a write
  // show from its acceptance to its B. By default a read takes what memory holds
  // when its beat is returned and a write shows when its B is taken.
  bit read_at_accept = 1'b0;
  bit write_at_accept = 1'b0;

  // Beats below mapped_start and from mapped_end up are not mapped: reads and writes there get DECERR.
  logic [34:0] mapped_start = '0;
  logic [34:0] mapped_end = '1;

  // counters for the testbench
  longint cycle = 0;
  longint r_beats = 0;
  longint b_count = 0;
  longint data_writes = 0;
  longint reads_beyond = 0;
  logic [39:0] first_beyond = '0;
  longint reads_below = 0;
  logic [39:0] first_below = '0;

  typedef struct {
    logic [3:0]        id;
    logic [34:0]       beat;
    int                beats;
    int                sent;
    longint            due;
    logic [7:0][255:0] data;
    logic [7:0][1:0]   response;
  } read_burst_t;

  typedef struct {
    logic [3:0]  id;
    logic [34:0] beat;
  } write_address_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
  } write_data_t;

  typedef struct {
    logic [3:0]   id;
    logic [34:0]  beat;
    logic [255:0] data;
    logic [31:0]  strobe;
    logic [1:0]   response;
    bit           committed;
    longint       due;
  } write_response_t;

  read_burst_t     read_queue[$];
  write_address_t  address_queue[$];
  write_data_t     data_queue[$];
  write_response_t response_queue[$];
  int              current_burst;

  function automatic logic [255:0] read_beat(logic [34:0] beat);
    if (image.beats.exists(beat))
      return image.beats[beat];
    return {8{32'hA5A5_0000 | 32'(beat[15:0])}};
  endfunction

  function automatic logic [1:0] read_response(logic [34:0] beat);
    if (beat < mapped_start || beat >= mapped_end)
      return 2'b11;
    if (image.read_error.exists(beat))
      return image.read_error[beat];
    return 2'b00;
  endfunction

  function automatic logic [255:0] read_data(logic [34:0] beat);
    if (read_response(beat) != 2'b00)
      return {8{32'hDEAD_BEEF}};
    return read_beat(beat);
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic bit head_of_id(int index);
    for (int i = 0; i < index; i++)
      if (read_queue[i].id == read_queue[index].id)
        return 1'b0;
    return 1'b1;
  endfunction

  // An error response leaves memory as it was.
  task automatic commit(write_response_t response);
    logic [255:0] line;
    if (response.response != 2'b00 || response.committed)
      return;
    line = read_beat(response.beat);
    for (int b = 0; b < 32; b++)
      if (response.strobe[b])
        line[8*b +: 8] = response.data[8*b +: 8];
    image.beats[response.beat] = line;
  endtask

  // mresetn is taken as it was before the edge, as the engine's synchronously reset port registers
  // take it: a fall in the same time step as the edge leaves that edge out of reset in both
  always @(posedge mclk) begin
    cycle <= cycle + 1;
    if (!$sampled(mresetn)) begin
      read_queue.delete();
      address_queue.delete();
      data_queue.delete();
      response_queue.delete();
      arready <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      rvalid <= 1'b0;
      bvalid <= 1'b0;
      rlast <= 1'b0;
      current_burst = -1;
    end else begin

      // read address
      if (arvalid && arready) begin
        read_burst_t burst;
        burst.id = arid;
        burst.beat = araddr[39:5];
        burst.beats = int'(arlen) + 1;
        burst.sent = 0;
        burst.due = cycle + longint'(random_between(latency_min, latency_max));
        burst.data = '0;
        burst.response = '0;
        if (read_at_accept)
          for (int k = 0; k < 8; k++) begin
            burst.data[k] = read_data(burst.beat + 35'(k));
            burst.response[k] = read_response(burst.beat + 35'(k));
          end
        read_queue.push_back(burst);
        if (burst.beat + 35'(arlen) >= mapped_end) begin
          if (reads_beyond == 0)
            first_beyond <= araddr;
          reads_beyond <= reads_beyond + 1;
        end
        if (burst.beat < mapped_start) begin
          if (reads_below == 0)
            first_below <= araddr;
          reads_below <= reads_below + 1;
        end
      end
      arready <= chance(ar_ready_percent);

      // read data
      if (rvalid && rready) begin
        r_beats <= r_beats + 1;
        read_queue[current_burst].sent++;
        if (read_queue[current_burst].sent == read_queue[current_burst].beats)
          read_queue.delete(current_burst);
      end
      if (!rvalid || rready) begin
        int eligible[$];
        eligible = {};
        for (int i = 0; i < read_queue.size(); i++)
          if (read_queue[i].due <= cycle && head_of_id(i))
            eligible.push_back(i);
        if (eligible.size() > 0 && !chance(r_gap_percent)) begin
          int pick;
          logic [34:0] beat;
          pick = reorder ? eligible[$urandom % eligible.size()] : eligible[0];
          current_burst = pick;
          beat = read_queue[pick].beat + 35'(read_queue[pick].sent);
          rvalid <= 1'b1;
          rid <= read_queue[pick].id;
          rlast <= (read_queue[pick].sent + 1 == read_queue[pick].beats);
          if (read_at_accept && read_queue[pick].sent < 8) begin
            rresp <= read_queue[pick].response[read_queue[pick].sent];
            rdata <= read_queue[pick].data[read_queue[pick].sent];
          end else begin
            rresp <= read_response(beat);
            rdata <= read_data(beat);
          end
        end else begin
          rvalid <= 1'b0;
          current_burst = -1;
        end
      end

      // write address and data
      if (awvalid && awready) begin
        write_address_t address;
        address.id = awid;
        address.beat = awaddr[39:5];
        address_queue.push_back(address);
      end
      if (wvalid && wready) begin
        write_data_t data;
        data.data = wdata;
        data.strobe = wstrb;
        data_queue.push_back(data);
      end
      awready <= chance(aw_ready_percent);
      wready <= chance(w_ready_percent);
      while (address_queue.size() > 0 && data_queue.size() > 0) begin
        write_response_t response;
        response.id = address_queue[0].id;
        response.beat = address_queue[0].beat;
        response.data = data_queue[0].data;
        response.strobe = data_queue[0].strobe;
        if (response.beat < mapped_start || response.beat >= mapped_end)
          response.response = 2'b11;
        else if (image.write_error.exists(response.beat))
          response.response = image.write_error[response.beat];
        else
          response.response = 2'b00;
        response.due = cycle + longint'(random_between(b_latency_min, b_latency_max));
        response.committed = 1'b0;
        if (write_at_accept) begin
          commit(response);
          response.committed = 1'b1;
        end
        response_queue.push_back(response);
        void'(address_queue.pop_front());
        void'(data_queue.pop_front());
      end

      // write response
      if (bvalid && bready) begin
        commit(response_queue[0]);
        if (response_queue[0].id == 4'd0)
          data_writes <= data_writes + 1;
        void'(response_queue.pop_front());
        b_count <= b_count + 1;
      end
      if (!bvalid || bready) begin
        if (response_queue.size() > 0 && response_queue[0].due <= cycle
            && !chance(b_gap_percent)) begin
          bvalid <= 1'b1;
          bid <= response_queue[0].id;
          bresp <= response_queue[0].response;
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

  initial begin
    arready = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    rvalid = 1'b0;
    bvalid = 1'b0;
    rlast = 1'b0;
    rid = '0;
    rresp = '0;
    rdata = '0;
    bid = '0;
    bresp = '0;
    current_burst = -1;
  end

endmodule
