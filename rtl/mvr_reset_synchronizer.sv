// ============================================================================
// mvr_reset_synchronizer.sv -- Cleome-MVR reset synchronizer with test bypass
// ============================================================================
module mvr_reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_n;
  logic second_n;

  // The cells store an inverted output. The first flop resets to QN = 1 and
  // the second is set to QN = 0, so QN of the second is the synchronized reset
  // without an inverter.
  DFFASRHQNx1_ASAP7_75t_SL u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_rst_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (async_rst_n),
    .QN     (second_n)
  );

  // Held inactive in test, so the chains control every reset flop
  assign rst_n = second_n | test_mode;

endmodule
