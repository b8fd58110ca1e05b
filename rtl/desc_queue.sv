module desc_queue
  import tce_pkg::*;
(
  input  logic         h_clk,
  input  logic         h_clear,
  input  logic         push_valid,
  output logic         push_ready,
  input  desc_t        push_desc,
  output logic [2:0]   level,
  output logic         backlog_full,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [7:0]   cpl_tag,
  output cpl_status_t  cpl_status,
  input  logic         m_clk,
  input  logic         m_clear,
  output logic         desc_valid,
  input  logic         desc_ready,
  output desc_t        desc,
  input  logic         done_valid,
  output logic         done_ready,
  input  logic [7:0]   done_tag,
  input  cpl_status_t  done_status
);

  typedef struct packed {
    logic [7:0]  tag;
    cpl_status_t status;
  } cpl_entry_t;

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // clear handshake
  logic h_clear_q;
  logic m_clear_q;
  logic h_peer_clear;
  logic m_peer_clear;
  logic h_hold;
  logic m_hold;

  always_ff @(posedge h_clk) begin
    h_clear_q <= h_clear;
  end

  always_ff @(posedge m_clk) begin
    m_clear_q <= m_clear;
  end

  tce_bit_sync u_h_clear_sync (
    .clk (m_clk),
    .d   (h_clear_q),
    .q   (m_peer_clear)
  );

  tce_bit_sync u_m_clear_sync (
    .clk (h_clk),
    .d   (m_clear_q),
    .q   (h_peer_clear)
  );

  // a side holds its ports idle while its own clear or the other side's clear is seen, and
  // it zeroes its pointers only while the other side's clear is seen. A pointer therefore
  // jumps to zero only while the side that synchronizes it ignores the synchronizer, and
  // neither side runs again before both clears have ended.
  assign h_hold = h_clear | h_peer_clear;
  assign m_hold = m_clear | m_peer_clear;

  // descriptor storage, written by the hclk side only
  desc_t      desc_mem [4];
  logic [2:0] desc_wr_bin;
  logic [2:0] desc_wr_gray;
  logic [2:0] desc_rd_bin;
  logic [2:0] desc_rd_gray;
  logic [2:0] desc_wr_gray_m;
  logic [2:0] desc_rd_gray_h;
  logic [2:0] desc_count;
  logic       desc_push;
  logic       desc_pop;

  // descriptor write side
  assign desc_count = desc_wr_bin - from_gray(desc_rd_gray_h);
  assign push_ready = ~h_hold & ~desc_count[2];
  assign level = h_hold ? 3'd0 : desc_count;
  assign desc_push = push_valid & push_ready;

  always_ff @(posedge h_clk) begin
    if (h_peer_clear) begin
      desc_wr_bin <= '0;
      desc_wr_gray <= '0;
    end else if (desc_push) begin
      desc_wr_bin <= desc_wr_bin + 3'd1;
      desc_wr_gray <= to_gray(desc_wr_bin + 3'd1);
    end
  end

  always_ff @(posedge h_clk) begin
    if (desc_push) begin
      desc_mem[desc_wr_bin[1:0]] <= push_desc;
    end
  end

  tce_gray_sync #(.WIDTH(3)) u_desc_wr_sync (
    .clk (m_clk),
    .d   (desc_wr_gray),
    .q   (desc_wr_gray_m)
  );

  // descriptor read side
  // the entry is read straight from the hclk storage. It was written at least two mclk edges
  // before its pointer is seen here, so the path needs a max-delay bound rather than a synchronizer.
  assign desc_valid = ~m_hold & (desc_rd_gray != desc_wr_gray_m);
  assign desc = desc_mem[desc_rd_bin[1:0]];
  assign desc_pop = desc_valid & desc_ready;

  always_ff @(posedge m_clk) begin
    if (m_peer_clear) begin
      desc_rd_bin <= '0;
      desc_rd_gray <= '0;
    end else if (desc_pop) begin
      desc_rd_bin <= desc_rd_bin + 3'd1;
      desc_rd_gray <= to_gray(desc_rd_bin + 3'd1);
    end
  end

  tce_gray_sync #(.WIDTH(3)) u_desc_rd_sync (
    .clk (h_clk),
    .d   (desc_rd_gray),
    .q   (desc_rd_gray_h)
  );

  // completion storage, written by the mclk side only
  cpl_entry_t cpl_mem [4];
  logic [2:0] cpl_wr_bin;
  logic [2:0] cpl_wr_gray;
  logic [2:0] cpl_rd_bin;
  logic [2:0] cpl_rd_gray;
  logic [2:0] cpl_wr_gray_h;
  logic [2:0] cpl_rd_gray_m;
  logic [2:0] cpl_count;
  logic       cpl_push;
  logic       cpl_pop;
  cpl_entry_t cpl_head;

  // completion write side
  assign cpl_count = cpl_wr_bin - from_gray(cpl_rd_gray_m);
  assign done_ready = ~m_hold & ~cpl_count[2];
  assign cpl_push = done_valid & done_ready;

  always_ff @(posedge m_clk) begin
    if (m_peer_clear) begin
      cpl_wr_bin <= '0;
      cpl_wr_gray <= '0;
    end else if (cpl_push) begin
      cpl_wr_bin <= cpl_wr_bin + 3'd1;
      cpl_wr_gray <= to_gray(cpl_wr_bin + 3'd1);
    end
  end

  always_ff @(posedge m_clk) begin
    if (cpl_push) begin
      cpl_mem[cpl_wr_bin[1:0]] <= {done_tag, done_status};
    end
  end

  tce_gray_sync #(.WIDTH(3)) u_cpl_wr_sync (
    .clk (h_clk),
    .d   (cpl_wr_gray),
    .q   (cpl_wr_gray_h)
  );

  // completion read side
  assign cpl_valid = ~h_hold & (cpl_rd_gray != cpl_wr_gray_h);
  assign cpl_head = cpl_mem[cpl_rd_bin[1:0]];
  assign cpl_tag = cpl_head.tag;
  assign cpl_status = cpl_head.status;
  assign cpl_pop = cpl_valid & cpl_ready;

  always_ff @(posedge h_clk) begin
    if (h_peer_clear) begin
      cpl_rd_bin <= '0;
      cpl_rd_gray <= '0;
    end else if (cpl_pop) begin
      cpl_rd_bin <= cpl_rd_bin + 3'd1;
      cpl_rd_gray <= to_gray(cpl_rd_bin + 3'd1);
    end
  end

  tce_gray_sync #(.WIDTH(3)) u_cpl_rd_sync (
    .clk (m_clk),
    .d   (cpl_rd_gray),
    .q   (cpl_rd_gray_m)
  );

  // descriptors held
  // nine held means four waiting, one in the engine and four completions unread. Only a completion
  // read can then free a slot, so the doorbell is refused instead of waiting on the bus for one.
  logic [3:0] held;

  always_ff @(posedge h_clk) begin
    if (h_peer_clear) begin
      held <= '0;
    end else if (desc_push & ~cpl_pop) begin
      held <= held + 4'd1;
    end else if (cpl_pop & ~desc_push) begin
      held <= held - 4'd1;
    end
  end

  assign backlog_full = (held == 4'd9);

endmodule
