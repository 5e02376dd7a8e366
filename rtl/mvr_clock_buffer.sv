// ============================================================================
// mvr_clock_buffer.sv -- Cleome-MVR clock buffer for generated clocks
// ============================================================================
module mvr_clock_buffer (
  input  logic clock_in,
  output logic clock_out
);

  BUFx4_ASAP7_75t_SL u_cell (
    .A (clock_in),
    .Y (clock_out)
  );

endmodule
