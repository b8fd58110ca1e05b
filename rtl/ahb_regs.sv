module ahb_regs
  import tce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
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
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [7:0]   cpl_tag,
  input  cpl_status_t  cpl_status,
  input  logic         engine_reset,
  input  logic         engine_busy,
  input  logic         engine_drain
);
  // stub
  assign hreadyout = 1'b1;
  assign hrdata = '0;
  assign hresp = 1'b0;
  assign irq = 1'b0;
  assign push_valid = 1'b0;
  assign push_desc = '0;
  assign cpl_ready = 1'b0;
endmodule
