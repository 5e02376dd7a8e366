// ============================================================================
// mvr_shift_clock_divider.sv -- Cleome-MVR shift clocks and scan enables
// ============================================================================
module mvr_shift_clock_divider (
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       test_se,
  output logic [3:0] shift_clk,
  output logic [3:0] shift_enable,
  output logic       test_phase
);

  // Held value 0110 makes shift_clk0 rise at the second scan_clk edge after
  // test_mode rises, and shift_clk1 to 3 at the three edges after that. Note
  // that shift_clk3 also rises once at the first edge.
  localparam logic [3:0] RING_START = 4'b0110;

  logic [3:0] ring;
  logic [3:0] ring_next_n;
  logic [3:0] enable_chain;
  logic [3:0] scan_enable;
  logic       phase;

  // ---- Divider ring -----------------------------------------------------------
  // The ring is preset from test_mode itself, because scan_clk may be stopped
  // while test_mode is low and a synchronous load would then never happen.
  // The cells keep QN, so each ring bit is a QN and each D is inverted.
  assign ring_next_n = ~{ring[2:0], ring[3]};

  for (genvar g = 0; g < 4; g++) begin : g_ring
    DFFASRHQNx1_ASAP7_75t_SL u_flop (
      .CLK    (scan_clk),
      .D      (ring_next_n[g]),
      .RESETN (RING_START[g] ? test_mode : 1'b1),
      .SETN   (RING_START[g] ? 1'b1 : test_mode),
      .QN     (ring[g])
    );
  end

  for (genvar g = 0; g < 4; g++) begin : g_clock
    mvr_clock_buffer u_buffer (
      .clock_in  (ring[g]),
      .clock_out (shift_clk[g])
    );
  end

  // ---- Scan enable per group --------------------------------------------------
  assign enable_chain = {scan_enable[2:0], test_se};

  for (genvar g = 0; g < 4; g++) begin : g_enable
    logic enable_register;

    always_ff @(posedge shift_clk[g]) begin
      enable_register <= enable_chain[g];
    end

    assign scan_enable[g] = enable_register;
  end

  assign shift_enable = scan_enable & {4{test_mode}};

  // ---- Phase marker -----------------------------------------------------------
  // Clocked by scan_clk at the edges where shift_clk0 rises, because
  // shift_clk0 never rises while test_mode is 0 and could not clear it.
  always_ff @(posedge scan_clk) begin
    if (!test_mode) begin
      phase <= 1'b0;
    end else if (ring[3] && !ring[0]) begin
      phase <= !phase;
    end
  end

  assign test_phase = phase && test_mode;

endmodule
