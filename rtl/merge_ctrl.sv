module merge_ctrl
  import tce_pkg::*;
#(
  parameter int PIPES = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         row_valid [PIPES],
  output logic         row_ready [PIPES],
  input  logic [255:0] row_data  [PIPES],
  input  logic [2:0]   row_index [PIPES],
  input  logic         row_old   [PIPES],
  input  logic         row_last  [PIPES],
  input  logic         row_error [PIPES],
  input  tile_t        row_tile  [PIPES],
  output logic         job_valid [PIPES],
  input  logic         job_ready [PIPES],
  output encode_job_t  job       [PIPES],
  input  logic         mb_re     [PIPES],
  input  logic [2:0]   mb_row    [PIPES],
  output logic [255:0] mb_rdata  [PIPES],
  input  logic         job_done  [PIPES]
);

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    merge_pipe u_merge_pipe (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .row_valid (row_valid[pipe]),
      .row_ready (row_ready[pipe]),
      .row_data  (row_data[pipe]),
      .row_index (row_index[pipe]),
      .row_old   (row_old[pipe]),
      .row_last  (row_last[pipe]),
      .row_error (row_error[pipe]),
      .row_tile  (row_tile[pipe]),
      .job_valid (job_valid[pipe]),
      .job_ready (job_ready[pipe]),
      .job       (job[pipe]),
      .mb_re     (mb_re[pipe]),
      .mb_row    (mb_row[pipe]),
      .mb_rdata  (mb_rdata[pipe]),
      .job_done  (job_done[pipe])
    );
  end

endmodule
