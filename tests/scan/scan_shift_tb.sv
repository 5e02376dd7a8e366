// ============================================================================
// scan_shift_tb.sv -- shift patterns through every chain of the netlist
// ============================================================================
`timescale 1ns / 1ps

module scan_shift_tb;
  import mvr_pkg::*;

  localparam int CHAINS           = 16;
  localparam int GROUPS           = 4;
  localparam int CHAINS_PER_GROUP = CHAINS / GROUPS;
  localparam int SHOWN_ERRORS     = 20;

  logic        scan_clk  = 1'b0;
  logic        test_mode = 1'b0;
  logic        test_se   = 1'b0;
  logic [15:0] test_si   = '0;
  wire  [15:0] test_so;
  wire         test_phase;

  // ---- Device ----------------------------------------------------------------
  // Function clocks are stopped and resets inactive, as in the scan modes
  cleome_mvr u_dut (
    .core_clk           (1'b0),
    .core_rst_n         (1'b1),
    .apb_clk            (1'b0),
    .apb_rst_n          (1'b1),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .test_se            (test_se),
    .test_si            (test_si),
    .test_so            (test_so),
    .test_phase         (test_phase),
    .source_valid       (1'b0),
    .source_ready       (),
    .source_data        (128'd0),
    .source_channel     (1'b0),
    .source_x           (7'd0),
    .source_y           (6'd0),
    .source_field_start (1'b0),
    .fetch_valid        (),
    .fetch_ready        (1'b0),
    .fetch_channel      (),
    .fetch_reference    (),
    .fetch_engine       (),
    .fetch_x            (),
    .fetch_y            (),
    .fetch_tag          (),
    .window_valid       (1'b0),
    .window_ready       (),
    .window_data        (128'd0),
    .window_tag         ({TAG_WIDTH{1'b0}}),
    .band_valid         (1'b0),
    .band_ready         (),
    .band_channel       (1'b0),
    .band_row           (6'd0),
    .band_x             (7'd0),
    .band_data          (64'd0),
    .decided_valid      (1'b0),
    .decided_ready      (),
    .decided_channel    (1'b0),
    .decided_data       (64'd0),
    .result_due         (),
    .result_valid       (),
    .result_ready       (1'b0),
    .result_channel     (),
    .result_x           (),
    .result_y           (),
    .result_reference   (),
    .result_last        (),
    .result_mv_x        (),
    .result_mv_y        (),
    .result_index       (),
    .result_sad         (),
    .result_cost        (),
    .apb_psel           (1'b0),
    .apb_penable        (1'b0),
    .apb_pwrite         (1'b0),
    .apb_paddr          (12'd0),
    .apb_pwdata         (32'd0),
    .apb_prdata         (),
    .apb_pready         (),
    .apb_pslverr        ()
  );

  // scan_clk stops low when scan_clk_run falls
  bit scan_clk_run = 1'b1;
  always #0.625 begin
    if (scan_clk_run || scan_clk) begin
      scan_clk = !scan_clk;
    end
  end

  // ---- Patterns ----------------------------------------------------------------
  function automatic logic pattern_bit(int chain, int index, int run);
    logic [31:0] value;
    value = 32'h9E3779B9 * (chain * 4096 + index + run * 65536 + 1);
    value = value ^ (value >> 15);
    value = value * 32'h85EBCA6B;
    value = value ^ (value >> 13);
    return value[7];
  endfunction

  // ---- Shift clock edges ---------------------------------------------------------
  // After test_mode rises, scan_clk edge 1 raises shift_clk3 once and edge n
  // from 2 on raises shift_clk (n - 2) mod 4
  function automatic int edge_group(int edge_number);
    return edge_number == 1 ? 3 : (edge_number - 2) % 4;
  endfunction

  int edge_count;
  always @(posedge scan_clk or negedge test_mode) begin
    if (test_mode) begin
      edge_count++;
    end else begin
      edge_count = 0;
    end
  end

  // ---- Shift and compare -------------------------------------------------------
  int  chain_length [CHAINS];
  int  first_shift  [GROUPS];
  int  shifts_done  [GROUPS];
  int  shift_total;
  int  run;
  bit  running;
  int  errors;
  int  run_errors;
  int  checked;
  int  phase_errors;
  logic last_phase;

  // Test pins change at the scan_clk falling edge before a group's rising
  // edge: test_so is read and the next test_si bit applied for that edge
  always @(negedge scan_clk) begin
    if (running) begin
      int group;
      int shift;
      int length;
      logic expected;

      group = edge_group(edge_count + 1);
      if (edge_count + 1 >= first_shift[group] && shifts_done[group] < shift_total) begin
        shift = shifts_done[group];
        for (int k = group * CHAINS_PER_GROUP; k < (group + 1) * CHAINS_PER_GROUP; k++) begin
          length = chain_length[k];
          if (shift >= length) begin
            expected = pattern_bit(k, shift - length, run) ^ length[0];
            checked++;
            if (test_so[k] !== expected) begin
              if (errors < SHOWN_ERRORS) begin
                $display("ERROR run %0d chain %0d shift %0d: test_so %b, expected %b",
                         run, k, shift, test_so[k], expected);
              end
              errors++;
              run_errors++;
            end
          end
          test_si[k] = pattern_bit(k, shift, run);
        end
        shifts_done[group]++;
      end
    end
  end

  // test_phase must toggle exactly at the edges that raise shift_clk0. Its
  // value before edge 2 is free when scan_clk was stopped with test_mode low.
  always @(negedge scan_clk) begin
    if (test_mode && edge_count >= 2) begin
      if ((test_phase !== last_phase) != (edge_group(edge_count) == 0)) begin
        phase_errors++;
      end
    end
    last_phase = test_phase;
  end

  // ---- Runs --------------------------------------------------------------------
  // Run r raises test_se after scan_clk edge (r - 1) mod 4 + 1, so that each
  // of the four ring states starts one load, first with scan_clk running while
  // test_mode is low and then with it stopped. test_se counts from the first
  // shift_clk0 edge at least 2.5 ns later, and group g shifts from the fourth
  // edge after it.
  initial begin
    int longest;
    int rise_edge;
    int enable_edge;
    int group_done;
    int length;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length)) begin
        $display("ERROR no +length%0d", k);
        $finish;
      end
      chain_length[k] = length;
      longest = length > longest ? length : longest;
    end
    shift_total = 2 * longest + 8;

    errors       = 0;
    checked      = 0;
    phase_errors = 0;
    running      = 1'b0;
    repeat (4) @(posedge scan_clk);

    for (run = 1; run <= 8; run++) begin
      if (run > 4) begin
        test_mode = 1'b1;
        #10;
        scan_clk_run = 1'b1;
      end else begin
        @(negedge scan_clk);
        test_mode = 1'b1;
      end
      run_errors = 0;

      rise_edge = (run - 1) % 4 + 1;
      wait (edge_count == rise_edge);
      @(negedge scan_clk);
      enable_edge = rise_edge + 3;
      while (edge_group(enable_edge) != 0 || enable_edge < 2) begin
        enable_edge++;
      end
      for (int g = 0; g < GROUPS; g++) begin
        first_shift[g] = enable_edge + 4 + g;
        shifts_done[g] = 0;
      end
      test_se = 1'b1;
      running = 1'b1;

      do begin
        @(posedge scan_clk);
        group_done = 0;
        for (int g = 0; g < GROUPS; g++) begin
          group_done += shifts_done[g] == shift_total;
        end
      end while (group_done < GROUPS);

      running = 1'b0;
      @(negedge scan_clk);
      test_se = 1'b0;
      repeat (8) @(negedge scan_clk);
      if (run >= 4) begin
        scan_clk_run = 1'b0;
        #10;
        test_mode = 1'b0;
        #10;
      end else begin
        test_mode = 1'b0;
        repeat (8) @(negedge scan_clk);
      end
      $display("run %0d: scan_clk %s with test_mode low, test_se after edge %0d, %0d shifts a chain, %0d errors",
               run, run > 4 ? "stopped" : "running", rise_edge, shift_total, run_errors);
    end

    $display("%0d bits compared, %0d errors, %0d test_phase errors", checked, errors, phase_errors);
    if (errors == 0 && phase_errors == 0 && checked > 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
