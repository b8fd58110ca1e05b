module tile_walker
  import tce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         abort,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  desc_t        desc,
  output logic         done_valid,
  input  logic         done_ready,
  output logic [7:0]   done_tag,
  output cpl_status_t  done_status,
  output logic         busy,
  output logic         draining,
  output logic         desc_start,
  input  logic         meta_ready,
  output logic         ml_req_valid,
  input  logic         ml_req_ready,
  output logic [36:0]  ml_req_line,
  output logic         ml_req_dst,
  output logic         ml_req_nofill,
  output logic         ml_req_prefetch,
  input  logic         ml_rsp_valid,
  input  logic [63:0]  ml_rsp_codes,
  input  logic         ml_rsp_error,
  output logic         mt_tile_valid,
  output logic [34:0]  mt_tile_sector,
  output logic         mt_leave_valid,
  output logic [34:0]  mt_leave_sector,
  output logic         mt_flush,
  input  logic         meta_idle,
  input  logic         meta_error,
  output logic         tile_valid,
  input  logic         tile_ready,
  output tile_t        tile,
  input  logic         retire_valid,
  input  logic         retire_error,
  input  logic         write_idle,
  input  logic         write_error
);
  // stub
  assign desc_ready = 1'b0;
  assign done_valid = 1'b0;
  assign done_tag = '0;
  assign done_status = '0;
  assign busy = 1'b0;
  assign draining = 1'b0;
  assign desc_start = 1'b0;
  assign ml_req_valid = 1'b0;
  assign ml_req_line = '0;
  assign ml_req_dst = 1'b0;
  assign ml_req_nofill = 1'b0;
  assign ml_req_prefetch = 1'b0;
  assign mt_tile_valid = 1'b0;
  assign mt_tile_sector = '0;
  assign mt_leave_valid = 1'b0;
  assign mt_leave_sector = '0;
  assign mt_flush = 1'b0;
  assign tile_valid = 1'b0;
  assign tile = '0;
endmodule
