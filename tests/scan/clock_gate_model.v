// ============================================================================
// clock_gate_model.v -- ASAP7 integrated clock gate for netlist simulation
// ============================================================================
// Liberty gives the clock gate no function, so its model is written here
module ICGx1_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
