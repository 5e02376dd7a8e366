// ============================================================================
// mvr_clock_mux.sv -- Cleome-MVR function and test clock select
// ============================================================================
module mvr_clock_mux (
  input  logic clock_function,
  input  logic clock_test,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // The kit has no multiplexer cell, so an AND-OR gate is used. Select is
  // static in every mode, so the switch needs no glitch protection.
  INVx1_ASAP7_75t_SL u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_SL u_cell (
    .A1 (clock_function),
    .A2 (select_n),
    .B1 (clock_test),
    .B2 (select),
    .Y  (clock_out)
  );

endmodule
