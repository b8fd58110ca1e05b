module tce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_qn;
  logic second_qn;
  logic tie_high;

  assign tie_high = 1'b1;

  // first stage clears and second stage sets, so that the inverted outputs chain without an inverter
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (tie_high),
    .RESETN (rst_n_in),
    .SETN   (tie_high),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (tie_high),
    .SETN   (rst_n_in),
    .QN     (second_qn)
  );

  // scan takes the reset straight from the port
  assign rst_n_out = test_mode ? rst_n_in : second_qn;

endmodule
