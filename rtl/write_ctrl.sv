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
  output logic         write_error
);
  // stub
  logic [255:0] data_q;
  always_ff @(posedge clk) data_q <= sec_data[0] ^ sec_data[PIPES-1];
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    assign sec_ready[pipe] = 1'b1;
    assign res_ready[pipe] = 1'b1;
  end
  assign m_axi_awvalid = 1'b0;
  assign m_axi_awid = '0;
  assign m_axi_awaddr = '0;
  assign m_axi_awlen = '0;
  assign m_axi_awsize = '0;
  assign m_axi_awburst = '0;
  assign m_axi_awcache = '0;
  assign m_axi_awprot = '0;
  assign m_axi_wvalid = 1'b0;
  assign m_axi_wdata = data_q;
  assign m_axi_wstrb = '0;
  assign m_axi_wlast = 1'b0;
  assign m_axi_bready = 1'b1;
  assign cu_valid = 1'b0;
  assign cu_line = '0;
  assign cu_slot = '0;
  assign cu_code = '0;
  assign cu_write = 1'b0;
  assign wb_ready = 1'b1;
  assign wb_done = 1'b0;
  assign wb_error = 1'b0;
  assign retire_valid = 1'b0;
  assign retire_error = 1'b0;
  assign write_idle = 1'b1;
  assign write_error = 1'b0;
endmodule
