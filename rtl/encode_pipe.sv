module encode_pipe
  import tce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         job_valid,
  output logic         job_ready,
  input  encode_job_t  job,
  output logic         mb_re,
  output logic [2:0]   mb_row,
  input  logic [255:0] mb_rdata,
  output logic         job_done,
  output logic         sec_valid,
  input  logic         sec_ready,
  output logic [34:0]  sec_addr,
  output logic [255:0] sec_data,
  output logic         res_valid,
  input  logic         res_ready,
  output tile_result_t res
);
  // stub
  assign job_ready = 1'b1;
  assign mb_re = 1'b1;
  assign mb_row = '0;
  assign job_done = 1'b0;
  assign sec_valid = 1'b1;
  assign sec_addr = '0;
  assign sec_data = mb_rdata;
  assign res_valid = 1'b0;
  assign res = '0;
endmodule
