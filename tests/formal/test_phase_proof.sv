// ============================================================================
// test_phase_proof.sv -- proof behind the test_phase multicycle path
// ============================================================================
// The scan-mode constraints give the path from the phase register to the
// test_phase port four scan_clk periods for setup and move hold back with it,
// on the claim that test_phase changes only at the scan_clk edge that raises
// shift_clk0, and that shift_clk0 rises at every fourth scan_clk edge. This
// harness states both claims for the divider as built from the kit's cells.
// It is proved by k-induction with scan_clk and test_mode free at every step
// of the solver's global clock, the ring's preset acting asynchronously.
module test_phase_proof (
  input logic scan_clk,
  input logic test_mode,
  input logic test_se
);

  logic [3:0] shift_clk;
  logic [3:0] shift_enable;
  logic       test_phase;

  mvr_shift_clock_divider u_divider (
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .test_se      (test_se),
    .shift_clk    (shift_clk),
    .shift_enable (shift_enable),
    .test_phase   (test_phase)
  );

  // Power comes up with test mode off, which presets the ring
  logic started = 1'b0;
  always @($global_clock) begin
    started <= 1'b1;
  end
  always @(*) begin
    if (!started) begin
      assume (!test_mode);
    end
  end

  // scan_clk edges since test_mode last rose: the first two counted, and
  // the count modulo 4
  logic       scan_clk_before = 1'b0;
  logic [1:0] edges = 2'd0;
  logic [1:0] turn = 2'd0;
  wire scan_clk_rises = scan_clk && !scan_clk_before;
  always @($global_clock) begin
    scan_clk_before <= scan_clk;
    if (!test_mode) begin
      edges <= 2'd0;
      turn  <= 2'd0;
    end else if (scan_clk_rises) begin
      turn <= turn + 2'd1;
      if (edges != 2'd2) begin
        edges <= edges + 2'd1;
      end
    end
  end

  // scan_clk edges since shift_clk0 last rose, modulo 4
  logic       shift_clk0_before = 1'b0;
  logic [1:0] since_rise = 2'd0;
  wire shift_clk0_rises = shift_clk[0] && !shift_clk0_before;
  always @($global_clock) begin
    shift_clk0_before <= shift_clk[0];
    if (!test_mode || shift_clk0_rises) begin
      since_rise <= 2'd0;
    end else if (scan_clk_rises) begin
      since_rise <= since_rise + 2'd1;
    end
  end

  logic test_mode_before = 1'b0;
  logic test_phase_before = 1'b0;
  always @($global_clock) begin
    test_mode_before  <= test_mode;
    test_phase_before <= test_phase;
  end

  wire held = test_mode && test_mode_before;

  // test_mode never changes at a scan_clk edge: the ring's preset has a
  // recovery and removal time, and test_mode is a static control that the
  // tester sets with scan_clk stopped or far from its edges
  always @(*) begin
    if (started && scan_clk_rises) begin
      assume (test_mode == test_mode_before);
    end
  end

  // The ring as the outputs show it, turned left once a scan_clk edge
  function automatic logic [3:0] ring_after(input logic [1:0] count);
    case (count)
      2'd0:    ring_after = 4'b0110;
      2'd1:    ring_after = 4'b1100;
      2'd2:    ring_after = 4'b1001;
      default: ring_after = 4'b0011;
    endcase
  endfunction

  always @(*) begin
    if (started) begin
      // The ring is preset while test_mode is low and turns once an edge
      // after it rises; these make the claims below inductive
      // The counters take an edge at the next step of the global clock,
      // the cells at the step of the edge itself
      assert (shift_clk == ring_after(test_mode ? turn + {1'b0, scan_clk_rises} : 2'd0));
      if (test_mode && edges != 2'd2) begin
        assert (turn == edges);
      end
      if (test_mode && edges == 2'd2) begin
        assert (since_rise == turn - 2'd2);
      end
    end
    if (started && held) begin
      // test_phase changes only where shift_clk0 rises, and shift_clk0 only
      // at a scan_clk edge
      if (test_phase != test_phase_before) begin
        assert (shift_clk0_rises);
      end
      if (shift_clk0_rises) begin
        assert (scan_clk_rises);
      end
      // shift_clk0 first rises at the second scan_clk edge in test mode
      // (edges counts those before the current one) ...
      if (edges <= 2'd1 && scan_clk_rises) begin
        assert (shift_clk0_rises == (edges == 2'd1));
      end
      // ... and then at every fourth scan_clk edge and at no other
      if (edges == 2'd2 && scan_clk_rises) begin
        assert (shift_clk0_rises == (since_rise == 2'd3));
      end
    end
  end

  // The claims are not empty: with test_mode held, test_phase rises at one
  // shift_clk0 edge and falls at a later one
  logic test_phase_rose = 1'b0;
  always @($global_clock) begin
    if (!test_mode) begin
      test_phase_rose <= 1'b0;
    end else if (held && test_phase && !test_phase_before) begin
      test_phase_rose <= 1'b1;
    end
  end
  always @(*) begin
    if (started && held) begin
      cover (test_phase_rose && !test_phase && test_phase_before);
    end
  end

endmodule
