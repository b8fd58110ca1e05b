module ahb_regs
  import tce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         hresetn,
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
  output logic         push_valid,
  input  logic         push_ready,
  output desc_t        push_desc,
  input  logic [2:0]   queue_level,
  input  logic         backlog_full,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [7:0]   cpl_tag,
  input  cpl_status_t  cpl_status,
  input  logic         engine_reset,
  input  logic         engine_busy,
  input  logic         engine_drain
);

  localparam logic [31:0] BLOCK_ID = 32'h5443_4501;

  // register word offsets
  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CTRL = 4'h1;
  localparam logic [3:0] REG_STATUS = 4'h2;
  localparam logic [3:0] REG_IRQ_STATUS = 4'h3;
  localparam logic [3:0] REG_SRC_BASE = 4'h4;
  localparam logic [3:0] REG_SRC_META = 4'h5;
  localparam logic [3:0] REG_SRC_PITCH = 4'h6;
  localparam logic [3:0] REG_SRC_ORIGIN = 4'h7;
  localparam logic [3:0] REG_DST_BASE = 4'h8;
  localparam logic [3:0] REG_DST_META = 4'h9;
  localparam logic [3:0] REG_DST_PITCH = 4'hA;
  localparam logic [3:0] REG_DST_ORIGIN = 4'hB;
  localparam logic [3:0] REG_EXTENT = 4'hC;
  localparam logic [3:0] REG_FORMAT = 4'hD;
  localparam logic [3:0] REG_DOORBELL = 4'hE;
  localparam logic [3:0] REG_COMPLETION = 4'hF;

  // {hresp, hreadyout} is the transfer state
  localparam logic [1:0] STATE_WAIT = 2'b00;
  localparam logic [1:0] STATE_ERROR_FIRST = 2'b10;

  // captured address phase
  logic        access_write;
  logic        access_word;
  logic        access_mapped;
  logic [3:0]  access_index;

  // registers
  logic        done_ie;
  logic        error_ie;
  logic        irq_done;
  logic        irq_error;
  logic        irq_refused;
  desc_t       regs;

  logic        head_seen;
  logic [1:0]  busy_history;
  logic        engine_reset_q;
  logic        queue_restarting;

  // transfer decode
  logic        address_phase;
  logic        pending;
  logic        execute;
  logic        size_error;
  logic        write_access;
  logic        read_access;
  logic        doorbell;
  logic        engine_stopped;
  logic        desc_invalid;
  logic        refuse;
  logic        register_write;
  logic        finish;

  assign address_phase = hready & hsel & htrans[1];
  assign pending = ({hresp, hreadyout} == STATE_WAIT);
  assign execute = pending & ~reset;
  assign size_error = execute & ~access_word;
  assign write_access = execute & access_word & access_write;
  assign read_access = execute & access_word & ~access_write;
  assign doorbell = write_access & access_mapped & (access_index == REG_DOORBELL);
  assign register_write = write_access & access_mapped & (access_index != REG_DOORBELL);

  // doorbell checks
  logic [16:0] src_right;
  logic [16:0] src_bottom;
  logic [16:0] dst_right;
  logic [16:0] dst_bottom;
  logic [16:0] src_last_x;
  logic [16:0] dst_last_x;

  assign src_right = {1'b0, regs.src_x} + {1'b0, regs.width};
  assign src_bottom = {1'b0, regs.src_y} + {1'b0, regs.height};
  assign dst_right = {1'b0, regs.dst_x} + {1'b0, regs.width};
  assign dst_bottom = {1'b0, regs.dst_y} + {1'b0, regs.height};
  assign src_last_x = src_right - 17'd1;
  assign dst_last_x = dst_right - 17'd1;

  assign desc_invalid = (regs.width == '0)
                      | (regs.height == '0)
                      | (regs.src_pitch == '0)
                      | (regs.dst_pitch == '0)
                      | (regs.src_x[2:0] != regs.dst_x[2:0])
                      | (regs.src_y[2:0] != regs.dst_y[2:0])
                      | ({2'b00, src_last_x[16:3]} >= regs.src_pitch)
                      | ({2'b00, dst_last_x[16:3]} >= regs.dst_pitch)
                      | (src_right > 17'h10000)
                      | (src_bottom > 17'h10000)
                      | (dst_right > 17'h10000)
                      | (dst_bottom > 17'h10000);

  assign engine_stopped = engine_reset | engine_drain | queue_restarting;
  assign refuse = doorbell & (engine_stopped | desc_invalid | backlog_full);
  assign push_valid = doorbell & ~engine_stopped & ~desc_invalid & ~backlog_full;
  assign push_desc = regs;
  assign finish = read_access | register_write | (push_valid & push_ready) | (write_access & ~access_mapped);

  // completion head
  logic        announce;

  assign cpl_ready = read_access & access_mapped & (access_index == REG_COMPLETION) & cpl_valid;
  assign announce = cpl_valid & ~head_seen;

  // status
  logic        busy_now;
  logic        pushed;
  logic        status_busy;
  logic [31:0] status_word;

  // hold BUSY for two cycles after it falls, because the queue level and the engine busy flag
  // cross on separate synchronizers and may disagree for a cycle when a descriptor starts.
  // A descriptor pushed at the last edge counts as well: when an engine reset begins at that
  // same edge, the queue clear hides it from the level, and ERROR must still report it.
  assign busy_now = (queue_level != 3'd0) | engine_busy | pushed;
  assign status_busy = busy_now | (|busy_history);

  assign status_word = {
    24'd0,
    cpl_valid,
    queue_level == 3'd4,
    queue_level,
    engine_drain,
    engine_reset | queue_restarting,
    status_busy
  };

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (access_mapped) begin
      case (access_index)
        REG_ID:         read_data = BLOCK_ID;
        REG_CTRL:       read_data = {30'd0, error_ie, done_ie};
        REG_STATUS:     read_data = status_word;
        REG_IRQ_STATUS: read_data = {29'd0, irq_refused, irq_error, irq_done};
        REG_SRC_BASE:   read_data = regs.src_base;
        REG_SRC_META:   read_data = regs.src_meta;
        REG_SRC_PITCH:  read_data = {16'd0, regs.src_pitch};
        REG_SRC_ORIGIN: read_data = {regs.src_y, regs.src_x};
        REG_DST_BASE:   read_data = regs.dst_base;
        REG_DST_META:   read_data = regs.dst_meta;
        REG_DST_PITCH:  read_data = {16'd0, regs.dst_pitch};
        REG_DST_ORIGIN: read_data = {regs.dst_y, regs.dst_x};
        REG_EXTENT:     read_data = {regs.height, regs.width};
        REG_FORMAT:     read_data = {16'd0, regs.tag, 6'd0, regs.dst_compressed, regs.src_compressed};
        REG_COMPLETION: read_data = cpl_valid ? {1'b1, 19'd0, cpl_status, cpl_tag} : 32'd0;
        default:        read_data = '0;
      endcase
    end
  end

  // interrupt status and enables
  logic        write_ctrl;
  logic        write_irq;
  logic        done_set;
  logic        error_set;
  logic        done_ie_next;
  logic        error_ie_next;
  logic        irq_done_next;
  logic        irq_error_next;
  logic        irq_refused_next;

  assign write_ctrl = register_write & (access_index == REG_CTRL);
  assign write_irq = register_write & (access_index == REG_IRQ_STATUS);
  assign done_set = announce;
  assign error_set = (announce & (cpl_status != '0))
                   | refuse
                   | (engine_reset & ~engine_reset_q & status_busy);

  assign done_ie_next = write_ctrl ? hwdata[0] : done_ie;
  assign error_ie_next = write_ctrl ? hwdata[1] : error_ie;
  assign irq_done_next = done_set | (irq_done & ~(write_irq & hwdata[0]));
  assign irq_error_next = error_set | (irq_error & ~(write_irq & hwdata[1]));
  assign irq_refused_next = refuse | (irq_refused & ~(write_irq & hwdata[2]));

  always_ff @(posedge clk) begin
    if (reset) begin
      done_ie <= 1'b0;
      error_ie <= 1'b0;
      irq_done <= 1'b0;
      irq_error <= 1'b0;
      irq_refused <= 1'b0;
      irq <= 1'b0;
    end else begin
      done_ie <= done_ie_next;
      error_ie <= error_ie_next;
      irq_done <= irq_done_next;
      irq_error <= irq_error_next;
      irq_refused <= irq_refused_next;
      irq <= (irq_done_next & done_ie_next) | (irq_error_next & error_ie_next);
    end
  end

  // descriptor registers
  always_ff @(posedge clk) begin
    if (reset) begin
      regs <= '0;
    end else if (register_write) begin
      case (access_index)
        REG_SRC_BASE:   regs.src_base <= hwdata;
        REG_SRC_META:   regs.src_meta <= hwdata;
        REG_SRC_PITCH:  regs.src_pitch <= hwdata[15:0];
        REG_SRC_ORIGIN: {regs.src_y, regs.src_x} <= hwdata;
        REG_DST_BASE:   regs.dst_base <= hwdata;
        REG_DST_META:   regs.dst_meta <= hwdata;
        REG_DST_PITCH:  regs.dst_pitch <= hwdata[15:0];
        REG_DST_ORIGIN: {regs.dst_y, regs.dst_x} <= hwdata;
        REG_EXTENT:     {regs.height, regs.width} <= hwdata;
        REG_FORMAT: begin
          regs.src_compressed <= hwdata[0];
          regs.dst_compressed <= hwdata[1];
          regs.tag <= hwdata[15:8];
        end
        default: ;
      endcase
    end
  end

  // engine and queue tracking
  // the queue holds push_ready low with fewer than four entries only while it restarts after
  // a reset, and a doorbell is refused during that time as if the engine were still in reset.
  always_ff @(posedge clk) begin
    queue_restarting <= ~push_ready & (queue_level != 3'd4);
    engine_reset_q <= engine_reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_seen <= 1'b0;
      busy_history <= '0;
      pushed <= 1'b0;
    end else begin
      head_seen <= cpl_valid & ~cpl_ready;
      busy_history <= {busy_history[0], busy_now};
      pushed <= push_valid & push_ready;
    end
  end

  // read data register
  always_ff @(posedge clk) begin
    if (reset) begin
      hrdata <= '0;
    end else if (read_access) begin
      hrdata <= read_data;
    end
  end

  // transfer state
  // hresetn is released synchronously to hclk, so the transfer state takes it straight from the port,
  // which alone tells at the sampling edge whether the reset has ended. An address phase sampled after
  // the release waits in its data phase until the synchronized reset ends. A reset edge in the first
  // cycle of an ERROR response still gives that response its second cycle.
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      hresp <= hresp & ~hreadyout;
      hreadyout <= 1'b1;
      access_write <= 1'b0;
      access_word <= 1'b0;
      access_mapped <= 1'b0;
      access_index <= '0;
    end else begin
      case ({hresp, hreadyout})
        STATE_WAIT: begin
          if (size_error | refuse) begin
            hresp <= 1'b1;
          end else if (finish) begin
            hreadyout <= 1'b1;
          end
        end

        STATE_ERROR_FIRST: begin
          hreadyout <= 1'b1;
        end

        default: begin
          hresp <= 1'b0;
          hreadyout <= ~address_phase;
          if (address_phase) begin
            access_write <= hwrite;
            access_word <= (hsize == 3'd2);
            access_mapped <= (haddr[11:6] == 6'd0);
            access_index <= haddr[5:2];
          end
        end
      endcase
    end
  end

endmodule
