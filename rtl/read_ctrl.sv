module read_ctrl
  import tce_pkg::*;
#(
  parameter int PIPES = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         tile_valid,
  output logic         tile_ready,
  input  tile_t        tile,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         mf_req_valid,
  output logic         mf_req_ready,
  input  logic [34:0]  mf_req_sector,
  output logic         mf_rsp_valid,
  output logic [255:0] mf_rsp_data,
  output logic         mf_rsp_error,
  output logic         stage_we    [PIPES],
  output logic [6:0]   stage_waddr [PIPES],
  output logic [255:0] stage_wdata [PIPES],
  input  logic [7:0]   stage_free  [PIPES],
  output logic         job_valid   [PIPES],
  input  logic         job_ready   [PIPES],
  output decode_job_t  job         [PIPES]
);
  // stub
  assign tile_ready = 1'b1;
  assign m_axi_arvalid = 1'b0;
  assign m_axi_arid = '0;
  assign m_axi_araddr = '0;
  assign m_axi_arlen = '0;
  assign m_axi_arsize = '0;
  assign m_axi_arburst = '0;
  assign m_axi_arcache = '0;
  assign m_axi_arprot = '0;
  assign m_axi_rready = 1'b1;
  assign mf_req_ready = 1'b1;
  assign mf_rsp_valid = 1'b0;
  assign mf_rsp_data = '0;
  assign mf_rsp_error = 1'b0;
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    assign stage_we[pipe] = m_axi_rvalid && m_axi_rid == pipe;
    assign stage_waddr[pipe] = m_axi_rdata[6:0];
    assign stage_wdata[pipe] = m_axi_rdata;
    assign job_valid[pipe] = 1'b0;
    assign job[pipe] = '0;
  end
endmodule
