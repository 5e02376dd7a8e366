// ============================================================================
// mvr_candidate_builder_tb.sv -- Unit test of the candidate builder
// ============================================================================
module mvr_candidate_builder_tb;
  import mvr_prediction_reference_pkg::*;

  logic             clk;
  logic             rst_n = 0;
  logic             build_start = 0;
  logic             build_channel = 0;
  logic [6:0]       build_x = 0;
  logic [5:0]       build_y = 0;
  logic [15:0]      build_current_poc = 0;
  logic [15:0]      build_collocated_poc = 0;
  logic [15:0]      build_target_poc = 0;
  logic             build_target_long_term = 0;
  logic             build_done;
  logic [1:0][15:0] build_mvp_x;
  logic [1:0][15:0] build_mvp_y;
  logic             neighbour_request;
  logic             neighbour_channel;
  logic [6:0]       neighbour_x;
  logic [5:0]       neighbour_y;
  logic             neighbour_valid = 0;
  logic [63:0]      neighbour_a1 = 0;
  logic [63:0]      neighbour_b0 = 0;
  logic [63:0]      neighbour_b1 = 0;
  logic [63:0]      neighbour_b2 = 0;
  logic [63:0]      neighbour_col = 0;
  logic             scale_start;
  logic [15:0]      scale_mv_x;
  logic [15:0]      scale_mv_y;
  logic [16:0]      scale_td;
  logic [16:0]      scale_tb;
  logic             scale_done;
  logic [15:0]      scale_result_x;
  logic [15:0]      scale_result_y;

  mvr_candidate_builder builder (.*);
  mvr_distance_scaler   scaler (.*);

  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  int errors = 0;
  int builds = 0;
  int neighbour_latency = 5;
  int scale_runs;
  int most_scale_runs = 0;
  int build_cycles [64];

  neighbours_t offered;

  // --------------------------------------------------------------------------
  // Neighbour responder in place of the vector store
  // --------------------------------------------------------------------------
  function automatic logic [63:0] noise();
    return {$urandom, $urandom};
  endfunction

  task automatic scramble_neighbours();
    neighbour_a1  = noise();
    neighbour_b0  = noise();
    neighbour_b1  = noise();
    neighbour_b2  = noise();
    neighbour_col = noise();
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (rst_n && neighbour_request) begin
        if (neighbour_x != build_x || neighbour_y != build_y || neighbour_channel != build_channel) begin
          errors++;
          $display("ERROR neighbour request for the wrong region");
        end
        repeat (neighbour_latency - 1) begin
          @(negedge clk);
          scramble_neighbours();
        end
        @(negedge clk);
        neighbour_valid = 1;
        neighbour_a1    = pack_entry(offered.a1)  | {14'($urandom), 50'd0};
        neighbour_b0    = pack_entry(offered.b0)  | {14'($urandom), 50'd0};
        neighbour_b1    = pack_entry(offered.b1)  | {14'($urandom), 50'd0};
        neighbour_b2    = pack_entry(offered.b2)  | {14'($urandom), 50'd0};
        neighbour_col   = pack_entry(offered.col) | {14'($urandom), 50'd0};
        @(negedge clk);
        neighbour_valid = 0;
        scramble_neighbours();
      end
    end
  end

  // --------------------------------------------------------------------------
  // One build against the reference
  // --------------------------------------------------------------------------
  task automatic build(int x, int y, search_t search, neighbours_t raw, output vector_t list [2]);
    vector_t expected [2];
    int      scalings;
    int      cycles;
    predictor_list(raw, x, y, search, expected, scalings);
    offered    = raw;
    scale_runs = 0;

    @(negedge clk);
    build_start            = 1;
    build_channel          = 1'($urandom);
    build_x                = 7'(x);
    build_y                = 6'(y);
    build_current_poc      = 16'(search.current_poc);
    build_collocated_poc   = 16'(search.collocated_poc);
    build_target_poc       = 16'(search.target_poc);
    build_target_long_term = search.target_long_term;
    @(negedge clk);
    build_start = 0;
    cycles      = 1;
    while (!build_done) begin
      @(negedge clk);
      cycles++;
      if (scale_start) begin
        scale_runs++;
      end
      if (cycles > 200) begin
        $display("ERROR build_done missing");
        $display("FAIL mvr_candidate_builder_tb");
        $finish;
      end
    end

    builds++;
    if (neighbour_latency == 5) begin
      build_cycles[cycles]++;
    end
    if (scale_runs > most_scale_runs) begin
      most_scale_runs = scale_runs;
    end
    if (scale_runs != scalings) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR region (%0d,%0d): %0d scaler runs, expected %0d", x, y, scale_runs, scalings);
      end
    end
    for (int k = 0; k < 2; k++) begin
      list[k].x = int'($signed(build_mvp_x[k]));
      list[k].y = int'($signed(build_mvp_y[k]));
    end
    if (!same_vector(list[0], expected[0]) || !same_vector(list[1], expected[1])) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR region (%0d,%0d): (%0d,%0d) (%0d,%0d), expected (%0d,%0d) (%0d,%0d)", x, y,
                 list[0].x, list[0].y, list[1].x, list[1].y,
                 expected[0].x, expected[0].y, expected[1].x, expected[1].y);
      end
    end
    build_current_poc      = 16'($urandom);
    build_collocated_poc   = 16'($urandom);
    build_target_poc       = 16'($urandom);
    build_target_long_term = 1'($urandom);
  endtask

  task automatic expect_list(string name, vector_t list [2], int x0, int y0, int x1, int y1);
    if (list[0].x != x0 || list[0].y != y0 || list[1].x != x1 || list[1].y != y1) begin
      errors++;
      $display("ERROR %s: (%0d,%0d) (%0d,%0d), expected (%0d,%0d) (%0d,%0d)", name,
               list[0].x, list[0].y, list[1].x, list[1].y, x0, y0, x1, y1);
    end else begin
      $display("%-28s (%0d,%0d) (%0d,%0d)", name, list[0].x, list[0].y, list[1].x, list[1].y);
    end
  endtask

  function automatic search_t make_search(int current, int collocated, int target, bit target_long_term);
    search_t search;
    search.current_poc      = current;
    search.collocated_poc   = collocated;
    search.target_poc       = target;
    search.target_long_term = target_long_term;
    return search;
  endfunction

  function automatic entry_t random_entry(int centre);
    int mv_x;
    int poc;
    if ($urandom_range(0, 9) == 0) begin
      return intra_entry();
    end
    mv_x = $urandom_range(0, 64) - 32;
    if ($urandom_range(0, 9) == 0) begin
      mv_x = $urandom_range(0, 65535) - 32768;
    end
    poc = centre + $urandom_range(0, 8) - 4;
    if ($urandom_range(0, 19) == 0) begin
      poc = poc + 200;
    end
    return make_entry(mv_x, $urandom_range(0, 64) - 32, clip(-32768, 32767, poc), 1'b1, $urandom_range(0, 4) == 0);
  endfunction

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    neighbours_t raw;
    vector_t     list [2];
    search_t     search;

    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);

    // Example of the interface specification: B0 is never scaled
    search  = make_search(10, 12, 8, 0);
    raw.a1  = make_entry(4, 0, 8, 1, 0);
    raw.b0  = make_entry(4, 0, 9, 1, 0);
    raw.b1  = make_entry(12, 0, 8, 1, 0);
    raw.b2  = intra_entry();
    raw.col = make_entry(40, 40, 2, 1, 0);
    build(5, 3, search, raw, list);
    expect_list("worked example", list, 4, 0, 12, 0);

    // D1: scaled A equals B, so B is pruned and Col follows
    search  = make_search(10, 8, 8, 0);
    raw.a1  = make_entry(6, -2, 9, 1, 0);
    raw.b0  = intra_entry();
    raw.b1  = make_entry(12, -4, 8, 1, 0);
    raw.b2  = intra_entry();
    raw.col = make_entry(20, 8, 6, 1, 0);
    build(10, 5, search, raw, list);
    expect_list("D1, Col unscaled", list, 12, -4, 20, 8);
    raw.col = make_entry(20, 8, 7, 1, 0);
    build(10, 5, search, raw, list);
    expect_list("D1, Col scaled", list, 12, -4, 40, 16);
    raw.col = intra_entry();
    build(10, 5, search, raw, list);
    expect_list("D1, zero fill", list, 12, -4, 0, 0);

    // Pruning of equal unscaled A and B
    search  = make_search(10, 12, 8, 0);
    raw.a1  = make_entry(8, 8, 8, 1, 0);
    raw.b0  = make_entry(8, 8, 8, 1, 0);
    raw.b1  = make_entry(16, 16, 8, 1, 0);
    raw.b2  = intra_entry();
    raw.col = make_entry(-4, 4, 10, 1, 0);
    build(7, 7, search, raw, list);
    expect_list("A equals B0", list, 8, 8, -4, 4);

    // Position rules and zero fill
    raw.b2  = make_entry(8, 8, 8, 1, 0);
    raw.col = intra_entry();
    build(0, 0, search, raw, list);
    expect_list("region (0, 0)", list, 0, 0, 0, 0);
    raw.col = make_entry(-6, 2, 10, 1, 0);
    build(0, 0, search, raw, list);
    expect_list("region (0, 0) with Col", list, -6, 2, 0, 0);
    raw.a1  = intra_entry();
    raw.b0  = make_entry(4, 4, 8, 1, 0);
    raw.b1  = make_entry(-8, 0, 8, 1, 0);
    raw.b2  = intra_entry();
    raw.col = intra_entry();
    build(119, 3, search, raw, list);
    expect_list("B0 beyond column 119", list, -8, 0, 0, 0);

    // No A1: the first pass gives A, the second pass a scaled B
    raw.a1  = intra_entry();
    raw.b0  = make_entry(4, 4, 9, 1, 0);
    raw.b1  = make_entry(12, 0, 8, 1, 0);
    raw.b2  = intra_entry();
    raw.col = make_entry(1, 1, 8, 1, 0);
    build(3, 3, search, raw, list);
    expect_list("second pass", list, 12, 0, 8, 8);

    // Long-term and short-term mixes
    search  = make_search(10, 12, 0, 1);
    raw.a1  = make_entry(4, 4, 8, 1, 0);
    raw.b0  = make_entry(6, 6, 2, 1, 1);
    raw.b1  = make_entry(10, 10, 0, 1, 1);
    raw.b2  = intra_entry();
    raw.col = make_entry(30, 30, 1, 1, 1);
    build(3, 3, search, raw, list);
    expect_list("short-term A1, long target", list, 10, 10, 30, 30);
    raw.a1  = make_entry(4, 4, 3, 1, 1);
    raw.b0  = intra_entry();
    raw.b1  = intra_entry();
    raw.b2  = make_entry(-20, 6, 5, 1, 1);
    raw.col = intra_entry();
    build(3, 3, search, raw, list);
    expect_list("long-term A1 unscaled", list, 4, 4, 0, 0);
    raw.a1  = intra_entry();
    build(3, 3, search, raw, list);
    expect_list("long-term B2 unscaled", list, -20, 6, 0, 0);
    search  = make_search(10, 12, 8, 0);
    raw.a1  = make_entry(4, 4, 8, 1, 1);
    raw.b0  = make_entry(6, 6, 9, 1, 0);
    raw.b1  = intra_entry();
    raw.b2  = intra_entry();
    raw.col = make_entry(30, 30, 1, 1, 1);
    build(3, 3, search, raw, list);
    expect_list("long-term A1, short target", list, 0, 0, 0, 0);

    // Scale clipping
    search  = make_search(100, 12, -27, 0);
    raw.a1  = make_entry(32767, -32768, 99, 1, 0);
    raw.b0  = intra_entry();
    raw.col = intra_entry();
    build(3, 3, search, raw, list);
    expect_list("scale 4095, clipped", list, 32767, -32768, 0, 0);
    raw.a1  = make_entry(3, -5, 99, 1, 0);
    build(3, 3, search, raw, list);
    expect_list("scale 4095", list, 48, -80, 0, 0);

    // Random against the reference, with the store latency varied
    repeat (50000) begin
      int current;
      int x;
      int y;
      neighbour_latency = $urandom_range(0, 1) != 0 ? 5 : $urandom_range(1, 12);
      current = $urandom_range(0, 400) - 200;
      if ($urandom_range(0, 30) == 0) begin
        current = $urandom_range(0, 1) != 0 ? 32767 : -32768;
      end
      search = make_search(current, clip(-32768, 32767, current + $urandom_range(0, 8) - 4),
                           clip(-32768, 32767, current + $urandom_range(0, 8) - 4), $urandom_range(0, 4) == 0);
      if ($urandom_range(0, 15) == 0) begin
        search.target_poc = clip(-32768, 32767, current - 300);
      end
      x = $urandom_range(0, 119);
      y = $urandom_range(0, 33);
      if ($urandom_range(0, 3) == 0) begin
        x = $urandom_range(0, 1) != 0 ? 0 : 119;
      end
      if ($urandom_range(0, 3) == 0) begin
        y = 0;
      end
      raw.a1  = random_entry(current);
      raw.b0  = random_entry(current);
      raw.b1  = random_entry(current);
      raw.b2  = random_entry(current);
      raw.col = random_entry(search.collocated_poc);
      if ($urandom_range(0, 3) == 0) begin
        raw.b1 = raw.a1;
      end
      if ($urandom_range(0, 3) == 0) begin
        raw.col.mv = raw.a1.mv;
      end
      if ($urandom_range(0, 5) == 0) begin
        raw.b0.mv = raw.b2.mv;
      end
      build(x, y, search, raw, list);
    end

    $display("%0d builds, %0d errors, at most %0d scaler runs in a build", builds, errors, most_scale_runs);
    for (int cycles = 0; cycles < 64; cycles++) begin
      if (build_cycles[cycles] != 0) begin
        $display("build_done %0d cycles after build_start: %0d builds", cycles, build_cycles[cycles]);
      end
    end
    if (errors == 0) begin
      $display("PASS mvr_candidate_builder_tb");
    end else begin
      $display("FAIL mvr_candidate_builder_tb");
    end
    $finish;
  end

endmodule
