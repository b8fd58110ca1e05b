module meta_cache
  import tce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         desc_start,
  output logic         meta_ready,
  input  logic         ml_req_valid,
  output logic         ml_req_ready,
  input  logic [36:0]  ml_req_line,
  input  logic         ml_req_dst,
  input  logic         ml_req_nofill,
  input  logic         ml_req_prefetch,
  output logic         ml_rsp_valid,
  output logic [63:0]  ml_rsp_codes,
  output logic         ml_rsp_error,
  input  logic         mt_tile_valid,
  input  logic [34:0]  mt_tile_sector,
  input  logic         mt_leave_valid,
  input  logic [34:0]  mt_leave_sector,
  input  logic         mt_flush,
  output logic         meta_idle,
  output logic         meta_error,
  input  logic         cu_valid,
  output logic         cu_ready,
  input  logic [36:0]  cu_line,
  input  logic [3:0]   cu_slot,
  input  logic [3:0]   cu_code,
  input  logic         cu_write,
  output logic         mf_req_valid,
  input  logic         mf_req_ready,
  output logic [34:0]  mf_req_sector,
  input  logic         mf_rsp_valid,
  input  logic [255:0] mf_rsp_data,
  input  logic         mf_rsp_error,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [34:0]  wb_sector,
  output logic [255:0] wb_data,
  output logic [31:0]  wb_strb,
  input  logic         wb_done,
  input  logic         wb_error
);
  // stub: macros only
  logic [63:0] data_rdata [4];
  logic [33:0] tag_rdata [4];
  for (genvar way = 0; way < 4; way++) begin : g_way
    tce_meta_data_ram u_data (.clk(clk), .hold(scan_en), .ce(ml_req_valid), .we(cu_valid), .addr(ml_req_line[7:0]), .wdata(mf_rsp_data[way*64 +: 64]), .rdata(data_rdata[way]));
    tce_meta_tag_ram u_tag (.clk(clk), .hold(scan_en), .ce(ml_req_valid), .we(cu_valid), .addr(ml_req_line[7:0]), .wdata(mf_rsp_data[way*34 +: 34]), .rdata(tag_rdata[way]));
  end
  assign meta_ready = 1'b1;
  assign ml_req_ready = 1'b1;
  assign ml_rsp_valid = 1'b0;
  assign ml_rsp_codes = data_rdata[0] ^ data_rdata[1] ^ data_rdata[2] ^ data_rdata[3];
  assign ml_rsp_error = ^{tag_rdata[0], tag_rdata[1], tag_rdata[2], tag_rdata[3]};
  assign meta_idle = 1'b1;
  assign meta_error = 1'b0;
  assign cu_ready = 1'b1;
  assign mf_req_valid = 1'b0;
  assign mf_req_sector = '0;
  assign wb_valid = 1'b0;
  assign wb_sector = '0;
  assign wb_data = '0;
  assign wb_strb = '0;
endmodule
