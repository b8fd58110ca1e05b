module desc_queue
  import tce_pkg::*;
(
  input  logic         h_clk,
  input  logic         h_clear,
  input  logic         push_valid,
  output logic         push_ready,
  input  desc_t        push_desc,
  output logic [2:0]   level,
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
  // stub
  assign push_ready = 1'b0;
  assign level = '0;
  assign cpl_valid = 1'b0;
  assign cpl_tag = '0;
  assign cpl_status = '0;
  assign desc_valid = 1'b0;
  assign desc = '0;
  assign done_ready = 1'b1;
endmodule
