module decode_pipe
  import tce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         job_valid,
  output logic         job_ready,
  input  decode_job_t  job,
  output logic         stage_re,
  output logic [6:0]   stage_raddr,
  input  logic [255:0] stage_rdata,
  output logic [7:0]   stage_free,
  output logic         row_valid,
  input  logic         row_ready,
  output logic [255:0] row_data,
  output logic [2:0]   row_index,
  output logic         row_old,
  output logic         row_last,
  output logic         row_error,
  output tile_t        row_tile
);
  // stub
  assign job_ready = 1'b1;
  assign stage_re = 1'b1;
  assign stage_raddr = '0;
  assign stage_free = '0;
  assign row_valid = 1'b1;
  assign row_data = stage_rdata;
  assign row_index = '0;
  assign row_old = 1'b0;
  assign row_last = 1'b0;
  assign row_error = 1'b0;
  assign row_tile = '0;
endmodule
