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
  // stub: macros only
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    logic [255:0] rdata [2];
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      tce_merge_ram u_ram (.clk(clk), .hold(scan_en), .ce(row_valid[pipe] | mb_re[pipe]), .we(row_valid[pipe]), .addr({buffer[0], 2'b0, row_index[pipe]}), .wdata(row_data[pipe]), .rdata(rdata[buffer]));
    end
    assign mb_rdata[pipe] = rdata[0] ^ rdata[1];
    assign row_ready[pipe] = 1'b1;
    assign job_valid[pipe] = 1'b0;
    assign job[pipe] = '0;
  end
endmodule
