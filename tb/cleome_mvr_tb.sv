// ============================================================================
// cleome_mvr_tb.sv -- Cleome-MVR self-checking top-level testbench
// ============================================================================
module cleome_mvr_tb;
  import mvr_model_pkg::*;
  import mvr_bench_pkg::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic         core_clk           = 1'b0;
  logic         core_rst_n         = 1'b0;
  logic         apb_clk            = 1'b0;
  logic         apb_rst_n          = 1'b0;
  logic         scan_clk           = 1'b0;
  logic         test_mode          = 1'b0;
  logic         test_se            = 1'b0;
  logic [15:0]  test_si            = '0;
  logic [15:0]  test_so;
  logic         test_phase;

  logic         source_valid       = 1'b0;
  logic         source_ready;
  logic [127:0] source_data        = '0;
  logic         source_channel     = 1'b0;
  logic [6:0]   source_x           = '0;
  logic [5:0]   source_y           = '0;
  logic         source_field_start = 1'b0;

  logic         fetch_valid;
  logic         fetch_ready        = 1'b0;
  logic         fetch_channel;
  logic [2:0]   fetch_reference;
  logic         fetch_engine;
  logic [15:0]  fetch_x;
  logic [15:0]  fetch_y;
  logic [3:0]   fetch_tag;

  logic         window_valid       = 1'b0;
  logic         window_ready;
  logic [127:0] window_data        = '0;
  logic [3:0]   window_tag         = '0;

  logic         band_valid         = 1'b0;
  logic [1:0]   band_ready;
  logic         band_channel       = 1'b0;
  logic [5:0]   band_row           = '0;
  logic [6:0]   band_x             = '0;
  logic [63:0]  band_data          = '0;

  logic         decided_valid      = 1'b0;
  logic         decided_ready;
  logic         decided_channel    = 1'b0;
  logic [63:0]  decided_data       = '0;

  logic         result_due;
  logic         result_valid;
  logic         result_ready       = 1'b0;
  logic         result_channel;
  logic [6:0]   result_x;
  logic [5:0]   result_y;
  logic [2:0]   result_reference;
  logic         result_last;
  logic [15:0]  result_mv_x;
  logic [15:0]  result_mv_y;
  logic         result_index;
  logic [15:0]  result_sad;
  logic [19:0]  result_cost;

  logic         apb_psel           = 1'b0;
  logic         apb_penable        = 1'b0;
  logic         apb_pwrite         = 1'b0;
  logic [11:0]  apb_paddr          = '0;
  logic [31:0]  apb_pwdata         = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  cleome_mvr dut (.*);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int RESULT_LATENCY = 11;
  localparam int SEARCH_CYCLES  = 2048 / mvr_pkg::POSITIONS_PER_CYCLE;
  localparam int WINDOW_BEATS   = 46;
  localparam int MAX_ERRORS     = 20;
  localparam int STATUS_DELAY   = 30;

  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_BIST   = 12'h008;

  localparam int OFFSET_COMMIT     = 'h00;
  localparam int OFFSET_CURRENT    = 'h04;
  localparam int OFFSET_COLLOCATED = 'h08;
  localparam int OFFSET_COUNT      = 'h0C;
  localparam int OFFSET_LAMBDA     = 'h10;
  localparam int OFFSET_REFERENCE  = 'h20;

  localparam logic [31:0] ID_VALUE = 32'h4D56_5201;

  localparam int STATUS_IDLE         = 0;
  localparam int STATUS_LATE         = 1;
  localparam int STATUS_UNEXPECTED   = 2;
  localparam int STATUS_BIST_ACTIVE  = 3;
  localparam int STATUS_BIST_DONE    = 4;
  localparam int STATUS_BIST_FAIL    = 5;
  localparam int STATUS_BIST_REFUSED = 6;

  // ==========================================================================
  // Bench types
  // ==========================================================================
  typedef struct {
    int      x;
    int      y;
    int      reference;
    int      engine;
    bit      first_of_region;
    vector_t origin;
    bit      has_alternative;
    vector_t alternative_origin;
  } fetch_expect_t;

  typedef struct {
    int    x;
    int    y;
    int    reference;
    bit    last;
    best_t best;
    bit    has_alternative;
    best_t alternative;
  } result_expect_t;

  typedef struct {
    int     x;
    int     y;
    entry_t decided;
    int     decide_mode;
  } pending_decision_t;

  typedef struct {
    int          channel;
    logic [63:0] data;
    longint      release_cycle;
  } decided_beat_t;

  typedef struct {
    logic [127:0] data;
    int           channel;
    int           x;
    int           y;
    bit           field_start;
    bit           first;
    bit           last;
  } source_beat_t;

  typedef struct {
    int row;
    int x;
    entry_t entry;
  } band_beat_t;

  typedef struct {
    int      tag;
    int      channel;
    int      reference;
    int      seed;
    vector_t origin;
    longint  ready_cycle;
    bit      old;
  } window_request_t;

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================
  string  test_name      = "workload";
  int     seed_value     = 1;
  real    core_period_ns = 1.0;
  int     error_count    = 0;
  longint cycle          = 0;
  bit     run_finished   = 1'b0;

  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  function automatic void fail(string message);
    $display("BENCH FAIL: [%0t cycle %0d] %s", $time, cycle, message);
    error_count++;
  endfunction

  function automatic void note(string message);
    $display("[%0t cycle %0d] %s", $time, cycle, message);
  endfunction

  always @(posedge core_clk)
    if (error_count >= MAX_ERRORS && !run_finished)
      finish_run();

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  function automatic int unsigned next_random();
    return bench_random::next();
  endfunction

  function automatic int random_range(int low, int high);
    return bench_random::range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return bench_random::chance(percent);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  bit core_clock_on = 1'b1;
  bit apb_clock_on  = 1'b1;
  bit scan_clock_on = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    forever begin
      #(core_period_ns / 2.0);
      if (core_clock_on)
        core_clk = ~core_clk;
    end
  end

  initial begin
    #0.23;
    forever begin
      #5.0;
      if (apb_clock_on)
        apb_clk = ~apb_clk;
    end
  end

  initial begin
    forever begin
      #0.625;
      if (scan_clock_on)
        scan_clk = ~scan_clk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Stimulus settings
  // ==========================================================================
  int source_gap_percent   = 0;
  int window_gap_percent   = 0;
  int band_gap_percent     = 0;
  int decided_gap_percent  = 0;
  int fetch_stall_percent  = 0;
  int result_stall_percent = 0;
  int window_latency_min   = 2;
  int window_latency_max   = 2;
  int decide_delay_min     = 3;
  int decide_delay_max     = 3;
  bit junk_headers         = 1'b0;

  // ==========================================================================
  // Channel model state
  // ==========================================================================
  bank_t  active_bank      [2];
  bank_t  shadow_bank      [2];
  bank_t  committed_bank   [2];
  bit     commit_pending   [2];
  bank_t  alternative_bank [2];
  int     alternative_choice [2];
  int     field_seed       [2];
  bit     field_open       [2];
  bit     allow_uncoded    [2];
  int     max_row_sent     [2];
  int     ahead_beats      [2];
  entry_t decided_map      [2][34][120];
  bit     coded_map        [2][34][120];
  entry_t band_map         [2][34][120];
  bit     band_arrived     [2][34][120];
  int     regions_in_flight [2];

  fetch_expect_t     fetch_expected    [2][$];
  result_expect_t    result_expected   [2][$];
  pending_decision_t pending_decisions [2][$];
  decided_beat_t     decided_queue [$];
  source_beat_t      source_queue [$];
  band_beat_t        band_queue [2][$];
  window_request_t   supplier_queue [$];

  bit     late_seen       = 1'b0;
  bit     unexpected_sent = 1'b0;
  longint results_taken   = 0;
  longint fetches_taken   = 0;

  realtime apb_free_time = -1.0;

  // APB reset sweep bookkeeping, in core cycles
  longint sweep_apb_reset_cycle = -1;

  // Loop bounds are variables, not parameters, because Verilator unrolls
  // loops with constant bounds.
  int field_rows    = 34;
  int field_columns = 120;

  function automatic void plant_flat(int channel, int reference, int top, int left, int height, int width, int value);
    reference_fields::plant(field_seed[channel], channel, reference, top, left, height, width, value);
  endfunction

  // ==========================================================================
  // Banks and vectors
  // ==========================================================================
  function automatic bank_t make_bank(int current, int collocated, int count, int lambda);
    bank_t bank;
    bank.current_poc     = current;
    bank.collocated_poc  = collocated;
    bank.reference_count = count;
    bank.lambda          = lambda;
    for (int r = 0; r < 6; r++) begin
      bank.reference_poc[r]       = current - 1 - r;
      bank.reference_long_term[r] = 1'b0;
    end
    return bank;
  endfunction

  function automatic bank_t random_bank(int count);
    bank_t bank;
    int    current;
    current = random_range(-200, 3000);
    bank    = make_bank(current, current - random_range(1, 6), count, random_range(0, 300));
    for (int r = 0; r < 6; r++) begin
      bank.reference_long_term[r] = chance(20);
      if (bank.reference_long_term[r])
        bank.reference_poc[r] = current - random_range(20, 60);
      else
        bank.reference_poc[r] = current + random_range(-4, 30) * (chance(80) ? 1 : -1);
    end
    return bank;
  endfunction

  function automatic entry_t random_entry(int channel, int inter_percent, int large_percent);
    return bench_random::entry(active_bank[channel], inter_percent, large_percent);
  endfunction

  function automatic region_plan_t default_plan(int channel, int x, int y, bit field_start);
    return bench_random::plan(active_bank[channel], channel, x, y, field_start);
  endfunction

  // ==========================================================================
  // Fields and regions
  // ==========================================================================
  function automatic void open_field(int channel, int intra_percent);
    field_seed[channel]    = int'(next_random() & 32'h00ff_ffff);
    field_open[channel]    = 1'b1;
    allow_uncoded[channel] = 1'b0;
    max_row_sent[channel]  = 0;
    for (int y = 0; y < field_rows; y++) begin
      for (int x = 0; x < field_columns; x++) begin
        coded_map[channel][y][x] = 1'b0;
        band_map[channel][y][x]  = random_entry(channel, 100 - intra_percent, 3);
      end
    end
  endfunction

  function automatic void push_band(int channel, int first_row, int last_row, int first_x = 0, int last_x = 119);
    for (int row = first_row; row <= last_row; row++)
      for (int x = first_x; x <= last_x; x++)
        band_queue[channel].push_back('{row, x, band_map[channel][row][x]});
  endfunction

  function automatic entry_t neighbour_entry(int channel, int x, int y);
    if (x < 0 || y < 0 || x > 119)
      return intra_entry();
    if (!coded_map[channel][y][x]) begin
      if (!allow_uncoded[channel])
        fail($sformatf("bench scenario: neighbour (%0d, %0d) of channel %0d was never coded", x, y, channel));
      return intra_entry();
    end
    return decided_map[channel][y][x];
  endfunction

  function automatic neighbours_t gather_neighbours(int channel, int x, int y);
    neighbours_t raw;
    raw.a1  = (x > 0)            ? neighbour_entry(channel, x - 1, y)     : intra_entry();
    raw.b0  = (y > 0 && x < 119) ? neighbour_entry(channel, x + 1, y - 1) : intra_entry();
    raw.b1  = (y > 0)            ? neighbour_entry(channel, x, y - 1)     : intra_entry();
    raw.b2  = (y > 0 && x > 0)   ? neighbour_entry(channel, x - 1, y - 1) : intra_entry();
    raw.col = band_map[channel][y][x];
    return mvr_model::mask_neighbours(raw, x, y);
  endfunction

  fetch_expect_t  scratch_fetches [$];
  result_expect_t scratch_results [$];

  function automatic void expect_region(region_plan_t plan, bank_t bank, source_block_t source);
    neighbours_t   neighbours;
    vector_t       list [2];
    window_block_t window0;
    window_block_t window1;
    vector_t       origin0;
    vector_t       origin1;
    best_t         best;
    scratch_fetches.delete();
    scratch_results.delete();
    neighbours = gather_neighbours(plan.channel, plan.x, plan.y);
    for (int r = 0; r < bank.reference_count; r++) begin
      mvr_model::predictor_list(neighbours, bank, r, list);
      origin0 = mvr_model::window_origin(plan.x, plan.y, list[0]);
      origin1 = mvr_model::window_origin(plan.x, plan.y, list[1]);
      reference_fields::fill_window(field_seed[plan.channel], plan.channel, r, origin0, window0);
      reference_fields::fill_window(field_seed[plan.channel], plan.channel, r, origin1, window1);
      best = mvr_model::search(source, window0, window1, list[0], list[1], bank.lambda);
      scratch_fetches.push_back('{plan.x, plan.y, r, 0, r == 0, origin0, 1'b0, '{0, 0}});
      scratch_fetches.push_back('{plan.x, plan.y, r, 1, 1'b0, origin1, 1'b0, '{0, 0}});
      scratch_results.push_back('{plan.x, plan.y, r, r == bank.reference_count - 1, best, 1'b0, best});
    end
  endfunction

  // Alternative expectations come from a second bank that the block may still
  // be using when a reset lands in the middle of a commit.
  task automatic plan_region(region_plan_t plan, bit with_alternative);
    source_block_t  source;
    bank_t          primary;
    result_expect_t primary_results [$];
    fetch_expect_t  primary_fetches [$];
    int             channel;
    channel = plan.channel;

    if (plan.field_start) begin
      if (commit_pending[channel]) begin
        alternative_bank[channel] = active_bank[channel];
        active_bank[channel]      = committed_bank[channel];
        commit_pending[channel]   = 1'b0;
      end
      for (int y = 0; y < field_rows; y++)
        for (int x = 0; x < field_columns; x++)
          coded_map[channel][y][x] = 1'b0;
    end
    if (!field_open[channel])
      fail($sformatf("bench scenario: region of channel %0d sent without an open field", channel));

    reference_fields::make_source(field_seed[channel], channel, plan.x, plan.y, plan.source_mode,
                                  plan.match_reference, plan.match_offset, plan.noise, plan.flat_value,
                                  next_random(), source);
    primary = active_bank[channel];
    expect_region(plan, primary, source);
    primary_fetches = scratch_fetches;
    primary_results = scratch_results;

    if (with_alternative) begin
      expect_region(plan, alternative_bank[channel], source);
      if (scratch_fetches.size() != primary_fetches.size())
        fail("bench scenario: alternative bank needs the same reference count");
      foreach (primary_fetches[i]) begin
        primary_fetches[i].has_alternative    = 1'b1;
        primary_fetches[i].alternative_origin = scratch_fetches[i].origin;
      end
      foreach (primary_results[i]) begin
        primary_results[i].has_alternative = 1'b1;
        primary_results[i].alternative     = scratch_results[i].best;
      end
      alternative_choice[channel] = -1;
    end

    foreach (primary_fetches[i])
      fetch_expected[channel].push_back(primary_fetches[i]);
    foreach (primary_results[i])
      result_expected[channel].push_back(primary_results[i]);

    coded_map[channel][plan.y][plan.x]   = 1'b1;
    decided_map[channel][plan.y][plan.x] = plan.decided;
    if (plan.y > max_row_sent[channel])
      max_row_sent[channel] = plan.y;
    pending_decisions[channel].push_back('{plan.x, plan.y, plan.decided, plan.decide_mode});
    regions_in_flight[channel]++;

    for (int row = 0; row < 16; row++)
      source_queue.push_back('{reference_fields::source_row(source, row), channel, plan.x, plan.y, plan.field_start, row == 0, row == 15});
  endtask

  // Every region is planned by one process, so the planning code is built once
  // instead of at each of the many places that send a region.
  region_plan_t plan_queue [$];
  bit           plan_alternative [$];

  initial begin
    forever begin
      wait (plan_queue.size() > 0);
      plan_region(plan_queue[0], plan_alternative[0]);
      void'(plan_queue.pop_front());
      void'(plan_alternative.pop_front());
    end
  end

  task automatic send_region(region_plan_t plan, bit with_alternative = 1'b0);
    plan_queue.push_back(plan);
    plan_alternative.push_back(with_alternative);
    wait (plan_queue.size() == 0);
  endtask

  task automatic send_default(int channel, int x, int y, bit field_start = 1'b0);
    send_region(default_plan(channel, x, y, field_start));
  endtask

  function automatic void push_decided(int channel, entry_t entry, int delay, bit unexpected);
    decided_queue.push_back('{channel, pack_entry(entry), cycle + delay});
    if (unexpected)
      unexpected_sent = 1'b1;
  endfunction

  // ==========================================================================
  // Core reset handling
  // ==========================================================================
  int core_reset_edges = 1;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;
  end

  function automatic void flush_core_side();
    foreach (supplier_queue[i])
      supplier_queue[i].old = 1'b1;
    for (int channel = 0; channel < 2; channel++) begin
      fetch_expected[channel].delete();
      result_expected[channel].delete();
      pending_decisions[channel].delete();
      band_queue[channel].delete();
      regions_in_flight[channel]  = 0;
      field_open[channel]         = 1'b0;
      alternative_choice[channel] = 0;
      ahead_beats[channel]        = 0;
      for (int y = 0; y < field_rows; y++)
        for (int x = 0; x < field_columns; x++)
          band_arrived[channel][y][x] = 1'b0;
    end
    decided_queue.delete();
    source_queue.delete();
    late_seen       = 1'b0;
    unexpected_sent = 1'b0;
  endfunction

  // Readies are checked an eighth of a period after the pin falls, ahead of
  // the next core_clk edge, because the reset must close the ports
  // asynchronously.
  task automatic core_reset(int length, bit at_once = 1'b0);
    if (!at_once)
      @(negedge core_clk);
    core_rst_n = 1'b0;
    flush_core_side();
    #(core_period_ns / 8.0);
    if (source_ready || window_ready || band_ready != 2'b00 || decided_ready)
      fail($sformatf("ready high just after core_rst_n fell: source %b window %b band %b decided %b",
                     source_ready, window_ready, band_ready, decided_ready));
    repeat (length)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(int length);
    if ($realtime != apb_free_time)
      @(negedge apb_clk);
    apb_rst_n = 1'b0;
    sweep_apb_reset_cycle = cycle;
    commit_pending[0] = 1'b0;
    commit_pending[1] = 1'b0;
    repeat (length)
      @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n     = 1'b1;
    apb_free_time = $realtime;
  endtask

  // The reset lands 3 ns into the cycle in which apb_pready is high, so the
  // ready must fall with the pin and not at the next apb_clk edge.
  task automatic apb_reset_in_access(int length);
    wait (apb_requests.size() == 0);
    if ($realtime != apb_free_time)
      @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = ADDRESS_ID;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    @(posedge apb_clk);
    #3.0;
    if (apb_pready !== 1'b1)
      fail("apb_pready low in the second cycle of a read");
    apb_rst_n = 1'b0;
    #1.0;
    if (apb_pready !== 1'b0)
      fail("apb_pready still high 1 ns after apb_rst_n fell");
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_free_time = $realtime;
    apb_reset(length);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // ==========================================================================
  // Port checks during reset and BIST
  // ==========================================================================
  bit bist_quiet = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n && core_reset_edges >= 2) begin
      if (source_ready || window_ready || band_ready != 2'b00 || decided_ready)
        fail($sformatf("ready high in core reset: source %b window %b band %b decided %b",
                       source_ready, window_ready, band_ready, decided_ready));
      if (fetch_valid || result_valid)
        fail($sformatf("output valid in core reset: fetch %b result %b", fetch_valid, result_valid));
    end
    if (bist_quiet && core_rst_n) begin
      if (source_ready || window_ready || band_ready != 2'b00 || decided_ready)
        fail($sformatf("ready high during BIST: source %b window %b band %b decided %b",
                       source_ready, window_ready, band_ready, decided_ready));
      if (fetch_valid || result_valid)
        fail("fetch or result sent during BIST");
    end
    if (!test_mode && test_phase !== 1'b0 && cycle > 2)
      fail("test_phase high in function mode");
  end

  // ==========================================================================
  // Source port
  // ==========================================================================
  longint region_complete_cycle [2];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      source_valid <= 1'b0;
    end else begin
      if (source_valid && source_ready && source_queue.size() > 0) begin
        if (source_queue[0].last)
          region_complete_cycle[source_queue[0].channel] = cycle;
        void'(source_queue.pop_front());
      end
      if (source_valid && !source_ready) begin
        // hold
      end else if (source_queue.size() > 0 && !chance(source_gap_percent)) begin
        source_valid       <= 1'b1;
        source_data        <= source_queue[0].data;
        if (source_queue[0].first || !junk_headers) begin
          source_channel     <= 1'(source_queue[0].channel);
          source_x           <= 7'(source_queue[0].x);
          source_y           <= 6'(source_queue[0].y);
          source_field_start <= source_queue[0].field_start && source_queue[0].first;
        end else begin
          source_channel     <= 1'(next_random());
          source_x           <= 7'(next_random());
          source_y           <= 6'(next_random());
          source_field_start <= 1'(next_random());
        end
      end else begin
        source_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Band port
  // ==========================================================================
  // The sender looks at band_ready after the edge and offers a beat only to a
  // channel that can take it, so one stalled channel never blocks the other.
  int band_turn = 0;

  always @(posedge core_clk) begin
    int chosen;
    bit hold;
    hold = 1'b0;
    if (band_valid && core_rst_n && core_reset_edges == 0) begin
      if (band_ready[band_channel]) begin
        int channel;
        int row;
        channel = int'(band_channel);
        row     = int'(band_row);
        if (band_queue[channel].size() > 0) begin
          band_arrived[channel][row][int'(band_x)] = 1'b1;
          if (row >= max_row_sent[channel] + 2) begin
            ahead_beats[channel]++;
            if (ahead_beats[channel] > 2)
              fail($sformatf("band channel %0d took %0d beats of row %0d while its regions were at row %0d",
                             channel, ahead_beats[channel], row, max_row_sent[channel]));
          end
          void'(band_queue[channel].pop_front());
        end
      end else begin
        hold = 1'b1;
      end
    end
    #(core_period_ns / 4.0);
    if (!core_rst_n) begin
      band_valid = 1'b0;
    end else if (!hold) begin
      band_valid = 1'b0;
      chosen     = -1;
      if (!chance(band_gap_percent)) begin
        for (int k = 0; k < 2; k++) begin
          int channel;
          channel = (band_turn + k) % 2;
          if (chosen < 0 && band_queue[channel].size() > 0 && band_ready[channel])
            chosen = channel;
        end
      end
      if (chosen >= 0) begin
        band_turn    = 1 - chosen;
        band_valid   = 1'b1;
        band_channel = 1'(chosen);
        band_row     = 6'(band_queue[chosen][0].row);
        band_x       = 7'(band_queue[chosen][0].x);
        band_data    = pack_entry(band_queue[chosen][0].entry);
      end
    end
  end

  // ==========================================================================
  // Decided port
  // ==========================================================================
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      decided_valid <= 1'b0;
    end else begin
      if (decided_valid && decided_ready && decided_queue.size() > 0)
        void'(decided_queue.pop_front());
      if (decided_valid && !decided_ready) begin
        // hold
      end else if (decided_queue.size() > 0 && cycle + 1 >= decided_queue[0].release_cycle &&
                   !chance(decided_gap_percent)) begin
        decided_valid   <= 1'b1;
        decided_channel <= 1'(decided_queue[0].channel);
        decided_data    <= decided_queue[0].data;
      end else begin
        decided_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Window supplier
  // ==========================================================================
  // The supplier belongs to another domain and is never reset, so it goes on
  // returning the beats of requests that a core reset has cancelled.
  int supplier_beat = 0;

  always @(posedge core_clk) begin
    if (window_valid && window_ready && supplier_queue.size() > 0) begin
      supplier_beat++;
      if (supplier_beat == WINDOW_BEATS) begin
        supplier_beat = 0;
        void'(supplier_queue.pop_front());
      end
    end
    if (window_valid && !window_ready) begin
      // hold
    end else if (supplier_queue.size() > 0 && cycle + 1 >= supplier_queue[0].ready_cycle &&
                 !chance(window_gap_percent)) begin
      window_valid <= 1'b1;
      window_tag   <= 4'(supplier_queue[0].tag);
      window_data  <= reference_fields::window_beat(supplier_queue[0].seed, supplier_queue[0].channel,
                                                    supplier_queue[0].reference, supplier_queue[0].origin,
                                                    supplier_beat);
    end else begin
      window_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Fetch port
  // ==========================================================================
  bit          fetch_presented = 1'b0;
  logic [40:0] fetch_snapshot;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      fetch_ready <= 1'b1;
    end else begin
      fetch_ready <= !chance(fetch_stall_percent);
    end
  end

  function automatic void check_fetch();
    int            channel;
    fetch_expect_t expected;
    vector_t       origin;
    int            choice;
    channel  = int'(fetch_channel);
    origin.x = int'($signed(fetch_x));
    origin.y = int'($signed(fetch_y));

    foreach (supplier_queue[i])
      if (supplier_queue[i].old && supplier_queue[i].tag == int'(fetch_tag))
        fail($sformatf("fetch tag %0d equals the tag of a request from before the core reset that is still outstanding",
                       fetch_tag));

    if (fetch_expected[channel].size() == 0) begin
      fail($sformatf("unexpected fetch: channel %0d reference %0d engine %0d at (%0d, %0d)",
                     channel, fetch_reference, fetch_engine, origin.x, origin.y));
      return;
    end
    expected = fetch_expected[channel].pop_front();

    if (!band_arrived[channel][expected.y][expected.x])
      fail($sformatf("fetch for region (%0d, %0d) of channel %0d before its band entry arrived",
                     expected.x, expected.y, channel));

    choice = 0;
    if (expected.has_alternative) begin
      bit primary_allowed;
      bit alternative_allowed;
      primary_allowed     = !(sweep_apb_reset_cycle >= 0 && sweep_apb_reset_cycle + 14 < region_complete_cycle[channel]);
      alternative_allowed = sweep_apb_reset_cycle >= 0;
      if (alternative_choice[channel] < 0) begin
        if (primary_allowed && vectors_equal(origin, expected.origin))
          alternative_choice[channel] = 0;
        else if (alternative_allowed && vectors_equal(origin, expected.alternative_origin))
          alternative_choice[channel] = 1;
        else
          alternative_choice[channel] = primary_allowed ? 0 : 1;
        if (alternative_choice[channel] == 1)
          active_bank[channel] = alternative_bank[channel];
        note($sformatf("channel %0d uses the %s bank after the reset sweep step",
                       channel, alternative_choice[channel] == 1 ? "earlier" : "committed"));
      end
      choice = alternative_choice[channel];
      if (choice == 1)
        expected.origin = expected.alternative_origin;
    end

    if (int'(fetch_reference) != expected.reference || int'(fetch_engine) != expected.engine ||
        !vectors_equal(origin, expected.origin))
      fail($sformatf("fetch mismatch channel %0d region (%0d, %0d): got reference %0d engine %0d at (%0d, %0d), expected reference %0d engine %0d at (%0d, %0d)",
                     channel, expected.x, expected.y, fetch_reference, fetch_engine, origin.x, origin.y,
                     expected.reference, expected.engine, expected.origin.x, expected.origin.y));

    if (expected.first_of_region && pending_decisions[channel].size() > 0) begin
      foreach (pending_decisions[channel][i]) begin
        if (pending_decisions[channel][i].x == expected.x && pending_decisions[channel][i].y == expected.y &&
            pending_decisions[channel][i].decide_mode == DECIDE_EARLY)
          push_decided(channel, pending_decisions[channel][i].decided, 1, 1'b0);
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && core_reset_edges == 0 && cycle > 2) begin
      if (fetch_valid) begin
        if (fetch_presented && {fetch_channel, fetch_reference, fetch_engine, fetch_x, fetch_y, fetch_tag} != fetch_snapshot)
          fail("fetch request changed while waiting for fetch_ready");
        fetch_presented = 1'b1;
        fetch_snapshot  = {fetch_channel, fetch_reference, fetch_engine, fetch_x, fetch_y, fetch_tag};
        if (fetch_ready) begin
          fetch_presented = 1'b0;
          fetches_taken++;
          check_fetch();
        end
      end else if (fetch_presented) begin
        fail("fetch_valid dropped before the request was taken");
        fetch_presented = 1'b0;
      end
    end else begin
      fetch_presented = 1'b0;
    end
    if (fetch_valid && fetch_ready)
      supplier_queue.push_back('{int'(fetch_tag), int'(fetch_channel), int'(fetch_reference),
                                 field_seed[int'(fetch_channel)],
                                 '{int'($signed(fetch_x)), int'($signed(fetch_y))},
                                 cycle + random_range(window_latency_min, window_latency_max),
                                 !core_rst_n || core_reset_edges != 0});
  end

  // ==========================================================================
  // Result port
  // ==========================================================================
  longint due_queue [$];
  bit     result_presented     = 1'b0;
  logic [86:0] result_snapshot;
  longint last_result_transfer = -1000;
  longint blocked_from         = -1;
  longint blocked_starts [$];
  longint blocked_ends   [$];
  longint result_times   [$];
  int     result_channels [$];
  int     latency_max          = 0;
  int     late_lengths   [$];
  longint late_from            = -1;
  longint late_to              = -1;

  always @(posedge core_clk) begin
    bit ready_next;
    ready_next = !chance(result_stall_percent);
    foreach (due_queue[i])
      if (due_queue[i] + RESULT_LATENCY == cycle + 1)
        ready_next = 1'b1;
    if (cycle + 1 >= late_from && cycle + 1 < late_to)
      ready_next = 1'b0;
    result_ready <= ready_next;
  end

  function automatic void check_result();
    int             channel;
    result_expect_t expected;
    best_t          best;
    channel = int'(result_channel);
    if (result_expected[channel].size() == 0) begin
      fail($sformatf("unexpected result: channel %0d region (%0d, %0d) reference %0d",
                     channel, result_x, result_y, result_reference));
      return;
    end
    expected = result_expected[channel].pop_front();
    best     = expected.best;
    if (expected.has_alternative && alternative_choice[channel] == 1)
      best = expected.alternative;
    if (int'(result_x) != expected.x || int'(result_y) != expected.y ||
        int'(result_reference) != expected.reference || result_last != expected.last ||
        int'($signed(result_mv_x)) != best.mv.x || int'($signed(result_mv_y)) != best.mv.y ||
        int'(result_index) != best.index || int'(result_sad) != best.sad || int'(result_cost) != best.cost)
      fail($sformatf("result mismatch channel %0d: got region (%0d, %0d) reference %0d last %0d mv (%0d, %0d) index %0d sad %0d cost %0d; expected region (%0d, %0d) reference %0d last %0d mv (%0d, %0d) index %0d sad %0d cost %0d (engine %0d dx %0d dy %0d)",
                     channel, result_x, result_y, result_reference, result_last,
                     $signed(result_mv_x), $signed(result_mv_y), result_index, result_sad, result_cost,
                     expected.x, expected.y, expected.reference, expected.last,
                     best.mv.x, best.mv.y, best.index, best.sad, best.cost, best.engine, best.dx, best.dy));

    if (expected.last) begin
      regions_in_flight[channel]--;
      if (pending_decisions[channel].size() == 0) begin
        fail("bench: no decision pending for a finished region");
      end else begin
        pending_decision_t decision;
        decision = pending_decisions[channel].pop_front();
        if (decision.x != expected.x || decision.y != expected.y)
          fail("bench: decision order differs from result order");
        if (decision.decide_mode == DECIDE_AFTER_RESULT)
          push_decided(channel, decision.decided, random_range(decide_delay_min, decide_delay_max), 1'b0);
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n || core_reset_edges != 0) begin
      due_queue.delete();
      result_presented = 1'b0;
      blocked_from     = -1;
      late_from        = -1;
      late_to          = -1;
    end else if (cycle > 2) begin
      if (result_due) begin
        longint start;
        start = cycle - SEARCH_CYCLES + 1;
        if (blocked_from >= 0 && start > blocked_from + 1)
          fail($sformatf("search started in cycle %0d while a result was held from cycle %0d", start, blocked_from));
        foreach (blocked_starts[i])
          if (start > blocked_starts[i] + 1 && start < blocked_ends[i])
            fail($sformatf("search started in cycle %0d while a result was held from %0d to %0d",
                           start, blocked_starts[i], blocked_ends[i]));
        due_queue.push_back(cycle);
        if (late_lengths.size() > 0 && late_from < 0) begin
          late_from = cycle + RESULT_LATENCY;
          late_to   = cycle + RESULT_LATENCY + late_lengths.pop_front();
        end
      end

      if (result_valid) begin
        if (!result_presented) begin
          longint due;
          result_presented = 1'b1;
          result_snapshot  = {result_channel, result_x, result_y, result_reference, result_last,
                              result_mv_x, result_mv_y, result_index, result_sad, result_cost};
          result_times.push_back(cycle);
          result_channels.push_back(int'(result_channel));
          if (due_queue.size() == 0) begin
            fail("result_valid rose with no result_due before it");
          end else begin
            due = due_queue.pop_front();
            if (last_result_transfer < due + RESULT_LATENCY) begin
              if (cycle - due != RESULT_LATENCY)
                fail($sformatf("result_valid rose %0d cycles after result_due, expected %0d",
                               cycle - due, RESULT_LATENCY));
              if (int'(cycle - due) > latency_max)
                latency_max = int'(cycle - due);
            end else if (cycle <= last_result_transfer) begin
              fail("waiting result presented before the held one was taken");
            end
          end
          if (!result_ready) begin
            late_seen = 1'b1;
            if (blocked_from < 0)
              blocked_from = cycle;
          end
        end else if ({result_channel, result_x, result_y, result_reference, result_last,
                      result_mv_x, result_mv_y, result_index, result_sad, result_cost} != result_snapshot) begin
          fail("result changed while held on the port");
        end
        if (result_ready) begin
          result_presented     = 1'b0;
          last_result_transfer = cycle;
          results_taken++;
          check_result();
        end
      end else if (result_presented) begin
        fail("result_valid dropped before the result was taken");
        result_presented = 1'b0;
      end

      if (blocked_from >= 0 && !result_presented && due_queue.size() == 0) begin
        blocked_starts.push_back(blocked_from);
        blocked_ends.push_back(cycle);
        blocked_from = -1;
      end
      if (late_to >= 0 && cycle >= late_to) begin
        late_from = -1;
        late_to   = -1;
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  // One process drives the pins, and apb_access only queues a request and
  // waits for its answer, so the driver and shadow tracking are built once.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    bit          strict;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int           apb_issued   = 0;
  int           apb_answered = 0;
  logic [31:0]  apb_answer_data;
  bit           apb_answer_error;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, input bit strict = 1'b1);
    int ticket;
    apb_requests.push_back('{write, address, write_data, strict});
    apb_issued++;
    ticket = apb_issued;
    wait (apb_answered >= ticket);
    read_data = apb_answer_data;
    error     = apb_answer_error;
  endtask

  initial begin
    apb_request_t request;
    int           waits;
    forever begin
      wait (apb_requests.size() > 0);
      request = apb_requests[0];
      if ($realtime != apb_free_time)
        @(negedge apb_clk);
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = request.write;
      apb_paddr   = request.address;
      apb_pwdata  = request.data;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waits       = 0;
      @(posedge apb_clk);
      while (!apb_pready) begin
        waits++;
        if (waits > 200) begin
          fail($sformatf("APB access to 0x%03h never completes", request.address));
          break;
        end
        @(posedge apb_clk);
      end
      apb_answer_data  = apb_prdata;
      apb_answer_error = apb_pslverr;
      if (request.strict && waits != 1)
        fail($sformatf("APB access to 0x%03h took %0d wait states, expected 1", request.address, waits));
      if (request.write && !apb_pslverr)
        track_shadow(request.address, request.data);
      @(negedge apb_clk);
      apb_psel      = 1'b0;
      apb_penable   = 1'b0;
      apb_free_time = $realtime;
      void'(apb_requests.pop_front());
      apb_answered++;
    end
  end

  function automatic logic [11:0] channel_address(int channel, int offset);
    return 12'(12'h100 + 12'h40 * channel + offset);
  endfunction

  function automatic void track_shadow(logic [11:0] address, logic [31:0] data);
    for (int channel = 0; channel < 2; channel++) begin
      int offset;
      offset = int'(address) - int'(channel_address(channel, 0));
      if (offset == OFFSET_CURRENT)
        shadow_bank[channel].current_poc = int'($signed(data[15:0]));
      else if (offset == OFFSET_COLLOCATED)
        shadow_bank[channel].collocated_poc = int'($signed(data[15:0]));
      else if (offset == OFFSET_COUNT)
        shadow_bank[channel].reference_count = int'(data[2:0]);
      else if (offset == OFFSET_LAMBDA)
        shadow_bank[channel].lambda = int'(data[15:0]);
      else if (offset >= OFFSET_REFERENCE && offset < OFFSET_REFERENCE + 24 && offset % 4 == 0) begin
        shadow_bank[channel].reference_poc[(offset - OFFSET_REFERENCE) / 4]       = int'($signed(data[15:0]));
        shadow_bank[channel].reference_long_term[(offset - OFFSET_REFERENCE) / 4] = data[16];
      end
    end
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0, string what = "");
    logic [31:0] unused;
    bit          error;
    apb_access(1'b1, address, data, unused, error);
    if (error != expect_error)
      fail($sformatf("APB write 0x%08h to 0x%03h %s: PSLVERR %0d, expected %0d", data, address, what, error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error != expect_error)
      fail($sformatf("APB read of 0x%03h: PSLVERR %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h", what, data, address, expected, mask));
  endtask

  task automatic write_bank(int channel, bank_t bank);
    apb_write(channel_address(channel, OFFSET_CURRENT), 32'(16'(bank.current_poc)));
    apb_write(channel_address(channel, OFFSET_COLLOCATED), 32'(16'(bank.collocated_poc)));
    apb_write(channel_address(channel, OFFSET_COUNT), 32'(bank.reference_count));
    apb_write(channel_address(channel, OFFSET_LAMBDA), 32'(16'(bank.lambda)));
    for (int r = 0; r < bank.reference_count; r++)
      apb_write(channel_address(channel, OFFSET_REFERENCE + 4 * r),
                {15'd0, bank.reference_long_term[r], 16'(bank.reference_poc[r])});
  endtask

  task automatic commit(int channel);
    apb_write(channel_address(channel, OFFSET_COMMIT), 32'd1, 1'b0, "COMMIT");
    committed_bank[channel] = shadow_bank[channel];
    commit_pending[channel] = 1'b1;
  endtask

  task automatic configure(int channel, bank_t bank);
    write_bank(channel, bank);
    commit(channel);
  endtask

  task automatic wait_commit_done(int channel, int limit_reads = 20);
    logic [31:0] data;
    for (int k = 0; k < limit_reads; k++) begin
      apb_read(channel_address(channel, OFFSET_COMMIT), data);
      if (data[0] == 1'b0)
        return;
    end
    fail($sformatf("COMMIT of channel %0d still reads 1", channel));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDRESS_STATUS, status);
  endtask

  task automatic expect_sticky(string what);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_LATE] != late_seen || status[STATUS_UNEXPECTED] != unexpected_sent)
      fail($sformatf("%s: STATUS RESULT_LATE %0d DECIDED_UNEXPECTED %0d, expected %0d %0d",
                     what, status[STATUS_LATE], status[STATUS_UNEXPECTED], late_seen, unexpected_sent));
  endtask

  task automatic clear_sticky(int bit_index);
    apb_write(ADDRESS_STATUS, 32'(1) << bit_index);
    late_seen       = 1'b0;
    unexpected_sent = 1'b0;
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  function automatic bit bench_quiet();
    return fetch_expected[0].size() == 0 && fetch_expected[1].size() == 0 &&
           result_expected[0].size() == 0 && result_expected[1].size() == 0 &&
           decided_queue.size() == 0 && source_queue.size() == 0 &&
           pending_decisions[0].size() == 0 && pending_decisions[1].size() == 0 &&
           !decided_valid && !source_valid;
  endfunction

  task automatic drain(int limit = 40000, string what = "traffic");
    longint start;
    start = cycle;
    while (!bench_quiet()) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s did not finish within %0d cycles: fetches left %0d/%0d results left %0d/%0d source beats %0d decided %0d",
                       what, limit, fetch_expected[0].size(), fetch_expected[1].size(),
                       result_expected[0].size(), result_expected[1].size(),
                       source_queue.size(), decided_queue.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_fetches(int channel, int remaining, int limit = 4000);
    longint start;
    start = cycle;
    while (fetch_expected[channel].size() > remaining) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("channel %0d fetches did not arrive within %0d cycles", channel, limit));
        return;
      end
    end
  endtask

  task automatic wait_room(int channel, int limit = 40000);
    longint start;
    start = cycle;
    while (regions_in_flight[channel] >= 4) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("channel %0d regions never finish", channel));
        return;
      end
    end
  endtask

  task automatic wait_idle_status(int limit_reads = 40);
    logic [31:0] status;
    for (int k = 0; k < limit_reads; k++) begin
      read_status(status);
      if (status[STATUS_IDLE])
        return;
    end
    fail("STATUS IDLE never reads 1");
  endtask

  // Every ready must rise once reset is over and nothing is held.
  task automatic expect_ports_up(string what);
    longint start;
    start = cycle;
    while (!(source_ready && window_ready && band_ready == 2'b11 && decided_ready)) begin
      @(posedge core_clk);
      if (fetch_valid || result_valid)
        fail($sformatf("%s: fetch or result valid with no traffic", what));
      if (cycle - start > 64) begin
        fail($sformatf("%s: readies not up 64 cycles after reset: source %b window %b band %b decided %b",
                       what, source_ready, window_ready, band_ready, decided_ready));
        return;
      end
    end
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    repeat (6)
      @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    expect_ports_up("power-up");
    repeat (3)
      @(posedge apb_clk);
  endtask

  task automatic report_figures();
    real    mean;
    int     first;
    int     last;
    first = 6;
    last  = result_times.size() - 1;
    if (last - first < 6) begin
      fail("workload: too few results for a steady state");
      return;
    end
    for (int i = first + 1; i <= last; i++)
      if (result_times[i] - result_times[i - 1] != SEARCH_CYCLES)
        fail($sformatf("workload: results %0d and %0d are %0d cycles apart, expected %0d at full load",
                       i - 1, i, result_times[i] - result_times[i - 1], SEARCH_CYCLES));
    mean = real'(result_times[last] - result_times[first]) / real'(last - first);
    $display("FIGURE region_field_cycles %0.2f", mean);
    $display("FIGURE positions_per_cycle %0d", mvr_pkg::POSITIONS_PER_CYCLE);
    $display("FIGURE result_latency %0d", latency_max);
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================
  task automatic run_workload();
    bank_t bank [2];
    bank[0] = make_bank(100, 98, 6, 40);
    bank[1] = make_bank(200, 199, 6, 56);
    bank[1].reference_poc[5]       = 150;
    bank[1].reference_long_term[5] = 1'b1;
    bank[0].reference_poc[4]       = 93;
    bank[0].reference_poc[5]       = 90;
    active_bank = bank;
    configure(0, bank[0]);
    configure(1, bank[1]);

    for (int channel = 0; channel < 2; channel++) begin
      open_field(channel, 10);
      push_band(channel, 0, 1);
    end
    for (int n = 0; n < 4; n++) begin
      for (int channel = 0; channel < 2; channel++) begin
        region_plan_t plan;
        plan = default_plan(channel, n, 0, n == 0);
        plan.match_reference = n % 6;
        send_region(plan);
      end
    end
    drain(30000, "workload");

    for (int i = 1; i < 8; i++) begin
      int expected_channel;
      expected_channel = i % 2;
      if (result_channels.size() >= 6 * (i + 1) && result_channels[6 * i] != expected_channel)
        fail($sformatf("workload: region %0d of the result stream is from channel %0d, expected alternation",
                       i, result_channels[6 * i]));
    end
    report_figures();
    expect_sticky("workload end");
    wait_idle_status();
  endtask

  // ==========================================================================
  // Run: random stalls
  // ==========================================================================
  task automatic run_stalls();
    bank_t bank [2];
    source_gap_percent   = 30;
    window_gap_percent   = 35;
    band_gap_percent     = 50;
    decided_gap_percent  = 40;
    fetch_stall_percent  = 40;
    result_stall_percent = 40;
    window_latency_min   = 0;
    window_latency_max   = 24;
    decide_delay_min     = 0;
    decide_delay_max     = 40;
    junk_headers         = 1'b1;

    for (int channel = 0; channel < 2; channel++) begin
      bank[channel] = random_bank(random_range(1, 3));
      active_bank[channel] = bank[channel];
      configure(channel, bank[channel]);
    end

    for (int channel = 0; channel < 2; channel++) begin
      open_field(channel, 20);
      push_band(channel, 0, 0);
    end
    push_band(0, 1, 1);

    send_stall_region(0, 0, 0, 1'b1);
    send_stall_region(1, 0, 0, 1'b1);
    send_stall_region(0, 1, 0, 1'b0);
    send_stall_region(1, 1, 0, 1'b0);
    send_stall_region(0, 2, 0, 1'b0);
    send_stall_region(1, 2, 0, 1'b0);
    wait_room(0);
    send_stall_region(0, 0, 1, 1'b0);
    send_stall_region(0, 1, 1, 1'b0);
    drain(60000, "stalls");
    expect_sticky("stalls end");
  endtask

  task automatic send_stall_region(int channel, int x, int y, bit field_start);
    region_plan_t plan;
    plan = default_plan(channel, x, y, field_start);
    plan.decided         = random_entry(channel, 80, 10);
    plan.match_reference = random_range(0, active_bank[channel].reference_count - 1);
    plan.noise           = random_range(0, 40);
    if (chance(20))
      plan.source_mode = SOURCE_RANDOM;
    send_region(plan);
  endtask

  // ==========================================================================
  // Run: predictor candidates
  // ==========================================================================
  task automatic set_decided(int channel, int x, int y, entry_t entry);
    region_plan_t plan;
    plan         = default_plan(channel, x, y, x == 0 && y == 0);
    plan.decided = entry;
    plan.noise   = 0;
    send_region(plan);
  endtask

  task automatic run_candidates();
    bank_t bank [2];

    // Channel 0: current 10, targets 8, 9, 4 long-term and -300
    bank[0] = make_bank(10, 9, 4, 16);
    bank[0].reference_poc = '{8, 9, 4, -300, 0, 0};
    bank[0].reference_long_term = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};

    // Channel 1: current 10, targets 8, 10 long-term, 11, 1000 and -66. At a
    // distance of 76 the scale factor is 257, so a Col vector scaled where it
    // should not be moves by a sample.
    bank[1] = make_bank(10, 12, 5, 24);
    bank[1].reference_poc = '{8, 10, 11, 1000, -66, 0};
    bank[1].reference_long_term = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};

    active_bank = bank;
    configure(0, bank[0]);
    configure(1, bank[1]);

    open_field(0, 0);
    band_map[0][0][0] = intra_entry();
    band_map[0][0][1] = make_entry(100, -50, 5, 1'b0, 1'b0);
    band_map[0][0][2] = make_entry(-33, 17, 4, 1'b1, 1'b1);
    band_map[0][0][3] = make_entry(7, -9, 9, 1'b1, 1'b0);
    band_map[0][1][0] = make_entry(1000, -600, 7, 1'b1, 1'b0);
    band_map[0][1][1] = make_entry(30000, -30000, 7, 1'b1, 1'b0);
    band_map[0][1][2] = make_entry(-64, 48, 2, 1'b1, 1'b1);
    push_band(0, 0, 1);

    open_field(1, 0);
    band_map[1][0][0] = make_entry(-18, 6, 10, 1'b1, 1'b1);
    band_map[1][0][1] = make_entry(52, 12, 13, 1'b1, 1'b0);
    band_map[1][0][2] = make_entry(64, -64, -1000, 1'b1, 1'b0);
    band_map[1][0][3] = make_entry(1000, 600, -64, 1'b1, 1'b0);
    band_map[1][1][0] = make_entry(1000, -1000, 7, 1'b1, 1'b0);
    band_map[1][1][1] = make_entry(-20, 36, 6, 1'b1, 1'b0);
    push_band(1, 0, 1);

    // Zero fill, rounding of negative vectors, td = 0, clipping, isScaled paths
    set_decided(0, 0, 0, make_entry(-6, 7, 9, 1'b1, 1'b0));
    set_decided(1, 0, 0, make_entry(44, 44, 10, 1'b1, 1'b0));
    set_decided(0, 1, 0, make_entry(12, 0, 8, 1'b1, 1'b0));
    set_decided(1, 1, 0, make_entry(12, -4, 8, 1'b1, 1'b0));
    set_decided(0, 2, 0, make_entry(4, 0, 9, 1'b1, 1'b0));
    set_decided(1, 2, 0, intra_entry());
    set_decided(0, 3, 0, make_entry(20, 8, 2, 1'b1, 1'b1));
    set_decided(1, 3, 0, random_entry(1, 100, 0));
    wait_room(1);
    set_decided(1, 0, 1, make_entry(6, -2, 9, 1'b1, 1'b0));
    wait_room(0);
    set_decided(0, 0, 1, make_entry(4, 0, 8, 1'b1, 1'b0));

    // Worked example of the predictor list and the pruning-after-scaling case
    wait_room(1);
    set_decided(1, 1, 1, random_entry(1, 100, 0));
    wait_room(0);
    set_decided(0, 1, 1, make_entry(40, -40, 4, 1'b1, 1'b1));
    wait_room(0);
    set_decided(0, 2, 1, make_entry(-100, 60, 9, 1'b1, 1'b0));
    drain(60000, "candidates, first field");
    expect_sticky("candidates, first field");

    // Second field: stale above-row entries and left vectors must stay unused
    core_reset(16);
    expect_ports_up("candidates reset");
    open_field(0, 0);
    band_map[0][0][0] = make_entry(-7, -5, 8, 1'b1, 1'b0);
    push_band(0, 0, 0);
    set_decided(0, 0, 0, make_entry(-40, 24, 4, 1'b1, 1'b1));
    set_decided(0, 1, 0, make_entry(8, 8, 9, 1'b1, 1'b0));
    set_decided(0, 2, 0, random_entry(0, 100, 0));
    drain(30000, "candidates, second field");
  endtask

  // ==========================================================================
  // Run: core reset alone
  // ==========================================================================
  task automatic run_reset_core();
    bank_t bank [2];
    bank_t next_bank;
    bank[0] = make_bank(300, 297, 3, 32);
    bank[1] = make_bank(500, 498, 3, 20);
    bank[1].reference_long_term[2] = 1'b1;
    bank[1].reference_poc[2]       = 470;
    active_bank = bank;
    configure(0, bank[0]);
    configure(1, bank[1]);
    window_latency_min = 6;
    window_latency_max = 6;
    window_gap_percent = 50;

    for (int channel = 0; channel < 2; channel++) begin
      open_field(channel, 10);
      push_band(channel, 0, 0);
    end
    for (int n = 0; n < 3; n++)
      for (int channel = 0; channel < 2; channel++)
        send_default(channel, n, 0, n == 0);
    wait_commit_done(0);
    wait_commit_done(1);

    // New bank for channel 0, committed mid-field, so the copy waits for the next field start
    next_bank = make_bank(320, 318, 2, 64);
    next_bank.reference_poc[1] = 311;
    write_bank(0, next_bank);
    commit(0);
    apb_expect(channel_address(0, OFFSET_COMMIT), 32'd1, 32'd1, "COMMIT of channel 0 pending mid-field");

    // Shadow change without a commit must not reach channel 1
    apb_write(channel_address(1, OFFSET_LAMBDA), 32'd999);
    apb_write(channel_address(1, OFFSET_CURRENT), 32'd510);

    // Reset while window beats of the running fill are still with the supplier
    wait (fetches_taken >= 8);
    wait_cycles(5);
    if (supplier_queue.size() == 0)
      fail("bench: no window beats outstanding at the core reset");
    note($sformatf("core reset with %0d window requests outstanding", supplier_queue.size()));
    fork
      core_reset(16);
      begin
        wait (!core_rst_n);
        apb_expect(channel_address(0, OFFSET_COMMIT), 32'd1, 32'd1, "COMMIT of channel 0 across the core reset");
      end
    join

    // Traffic on every port in the first cycle after the reset
    for (int channel = 0; channel < 2; channel++) begin
      open_field(channel, 10);
      push_band(channel, 0, 0);
    end
    push_decided(1, random_entry(1, 100, 0), 0, 1'b1);
    send_default(0, 0, 0, 1'b1);
    send_default(1, 0, 0, 1'b1);
    send_default(0, 1, 0);
    send_default(1, 1, 0);
    drain(30000, "traffic after the core reset");
    wait_commit_done(0);
    expect_sticky("after the core reset");

    // Shadow banks still hold what was written
    apb_expect(channel_address(1, OFFSET_LAMBDA), 32'd999, 32'hffff_ffff, "channel 1 shadow LAMBDA");
    apb_expect(channel_address(0, OFFSET_COUNT), 32'd2, 32'hffff_ffff, "channel 0 shadow REFERENCE_COUNT");
    clear_sticky(STATUS_UNEXPECTED);
    expect_sticky("after clearing");
  endtask

  // ==========================================================================
  // Run: APB reset alone
  // ==========================================================================
  task automatic run_reset_apb();
    bank_t       bank [2];
    bank_t       next_bank;
    logic [31:0] data;
    bit          error;
    bank[0] = make_bank(40, 38, 3, 48);
    bank[1] = make_bank(-20, -21, 3, 16);
    active_bank = bank;
    configure(0, bank[0]);
    configure(1, bank[1]);

    for (int channel = 0; channel < 2; channel++) begin
      open_field(channel, 10);
      push_band(channel, 0, 0);
    end
    for (int n = 0; n < 3; n++)
      for (int channel = 0; channel < 2; channel++)
        send_default(channel, n, 0, n == 0);
    wait_commit_done(1);

    // Commit for channel 1 mid-field; the APB reset lands while it is pending
    next_bank = make_bank(-10, -12, 3, 100);
    write_bank(1, next_bank);
    commit(1);
    wait (results_taken >= 2);
    apb_reset(4);

    // Access in the first APB cycle after the reset
    apb_access(1'b0, ADDRESS_ID, '0, data, error, 1'b0);
    if (data != ID_VALUE || error)
      fail($sformatf("first access after the APB reset: ID 0x%08h PSLVERR %0d", data, error));
    apb_expect(channel_address(1, OFFSET_COMMIT), 32'd0, 32'd1, "COMMIT cleared by the APB reset");
    apb_expect(channel_address(1, OFFSET_LAMBDA), 32'd100, 32'hffff_ffff, "channel 1 shadow LAMBDA kept");
    apb_expect(channel_address(1, OFFSET_CURRENT), 32'h0000_fff6, 32'hffff_ffff, "channel 1 shadow CURRENT_POC kept");

    // A second APB reset in mid-traffic, with a write in the first cycle after it
    wait_cycles(200);
    apb_reset(4);
    apb_access(1'b1, channel_address(0, OFFSET_LAMBDA), 32'd48, data, error, 1'b0);
    if (error)
      fail("first write after the second APB reset refused");

    // A third APB reset cuts a read short in mid-traffic
    wait_cycles(100);
    apb_reset_in_access(4);
    apb_access(1'b0, ADDRESS_ID, '0, data, error, 1'b0);
    if (data != ID_VALUE || error)
      fail($sformatf("first access after an APB reset in an access: ID 0x%08h PSLVERR %0d", data, error));
    drain(30000, "traffic across the APB resets");
    expect_sticky("after the APB resets");

    // The cleared commit is never copied: a new field keeps the earlier bank
    core_reset(16);
    for (int channel = 0; channel < 2; channel++) begin
      open_field(channel, 10);
      push_band(channel, 0, 0);
    end
    send_default(1, 0, 0, 1'b1);
    send_default(0, 0, 0, 1'b1);
    drain(20000, "field after the APB reset");

    // A fresh commit still works
    commit(1);
    core_reset(16);
    open_field(1, 10);
    push_band(1, 0, 0);
    send_default(1, 0, 0, 1'b1);
    drain(20000, "field after a fresh commit");
    wait_commit_done(1);
  endtask

  // ==========================================================================
  // Run: both resets at minimum length, and resets across a commit
  // ==========================================================================
  task automatic random_traffic(int regions_per_channel);
    for (int channel = 0; channel < 2; channel++) begin
      open_field(channel, 15);
      push_band(channel, 0, 0);
    end
    for (int n = 0; n < regions_per_channel; n++)
      for (int channel = 0; channel < 2; channel++)
        send_stall_region(channel, n, 0, n == 0);
  endtask

  task automatic check_one_region(int channel, string what);
    open_field(channel, 0);
    push_band(channel, 0, 0, 0, 1);
    send_default(channel, 0, 0, 1'b1);
    drain(20000, what);
  endtask

  // Col (64, -32) to POC 96 lands on a different window for CURRENT_POC 100 and 104
  task automatic sweep_field();
    open_field(0, 0);
    band_map[0][0][0] = make_entry(64, -32, 96, 1'b1, 1'b0);
    push_band(0, 0, 0, 0, 0);
  endtask

  // The new bank always differs from the one in use, so every step can tell them apart
  task automatic sweep_current();
    apb_write(channel_address(0, OFFSET_CURRENT), (active_bank[0].current_poc == 100) ? 32'd104 : 32'd100);
  endtask

  task automatic run_reset_both();
    bank_t       bank [2];
    bank_t       sweep_bank;
    logic [31:0] data;
    bit          error;
    source_gap_percent   = 20;
    window_gap_percent   = 20;
    fetch_stall_percent  = 20;
    result_stall_percent = 20;
    decide_delay_max     = 20;
    window_latency_max   = 10;

    for (int channel = 0; channel < 2; channel++) begin
      bank[channel] = random_bank(2);
      active_bank[channel] = bank[channel];
      configure(channel, bank[channel]);
    end

    // Both resets together from the middle of random traffic
    random_traffic(3);
    wait_cycles(random_range(300, 900));
    fork
      core_reset(16);
      apb_reset(4);
    join
    apb_access(1'b0, ADDRESS_ID, '0, data, error, 1'b0);
    if (data != ID_VALUE || error)
      fail("ID after both resets");
    random_traffic(2);
    drain(30000, "traffic after both resets");

    // Core reset alone, then APB reset alone, at minimum length
    random_traffic(2);
    wait_cycles(random_range(200, 600));
    core_reset(16);
    random_traffic(2);
    wait_cycles(random_range(100, 400));
    apb_reset(4);
    apb_access(1'b0, ADDRESS_STATUS, '0, data, error, 1'b0);
    if (error)
      fail("STATUS after the APB reset refused");
    drain(30000, "traffic after single resets");

    // Overlapping resets: the APB reset starts inside the core reset
    fork
      core_reset(16);
      begin
        wait_cycles(8);
        apb_reset(4);
      end
    join
    apb_access(1'b0, ADDRESS_ID, '0, data, error, 1'b0);
    if (data != ID_VALUE || error)
      fail("ID after overlapping resets");
    random_traffic(1);
    drain(20000, "traffic after overlapping resets");

    // Sweep bank: one reference, only CURRENT_POC changes from step to step
    source_gap_percent   = 0;
    window_gap_percent   = 0;
    fetch_stall_percent  = 0;
    result_stall_percent = 0;
    window_latency_max   = 2;
    sweep_bank = make_bank(100, 98, 1, 8);
    sweep_bank.reference_poc[0] = 96;
    write_bank(0, sweep_bank);
    commit(0);
    core_reset(16);
    sweep_field();
    send_region(default_plan(0, 0, 0, 1'b1));
    drain(20000, "sweep baseline");
    wait_commit_done(0);

    // Core reset in every core cycle of a commit transfer
    for (int step = 0; step < 64; step++) begin
      core_reset(16);
      sweep_field();
      sweep_current();
      fork
        begin
          commit(0);
          if (core_rst_n) begin
            if (!field_open[0])
              sweep_field();
            send_region(default_plan(0, 0, 0, 1'b1));
          end
        end
        begin
          wait_cycles(step);
          core_reset(16);
        end
      join
      if (!field_open[0] || fetch_expected[0].size() == 0) begin
        if (!field_open[0])
          sweep_field();
        send_region(default_plan(0, 0, 0, 1'b1));
      end
      wait_fetches(0, 0, 600);
      wait_commit_done(0);
    end
    core_reset(16);
    check_one_region(0, "region after the core reset sweep");

    // APB reset in every APB cycle of a commit transfer
    for (int step = 0; step < 8; step++) begin
      core_reset(16);
      sweep_field();
      sweep_current();
      sweep_apb_reset_cycle = -1;
      commit(0);
      send_region(default_plan(0, 0, 0, 1'b1), 1'b1);
      repeat (step)
        @(posedge apb_clk);
      apb_reset(4);
      apb_access(1'b0, channel_address(0, OFFSET_COMMIT), '0, data, error, 1'b0);
      if (data[0] || error)
        fail($sformatf("COMMIT after the APB reset in step %0d reads %0d, PSLVERR %0d", step, data[0], error));
      wait_fetches(0, 0, 600);
    end
    drain(20000, "region after the APB reset sweep");

    // A commit cleared before its field start is never copied
    sweep_apb_reset_cycle = -1;
    core_reset(16);
    sweep_field();
    sweep_current();
    commit(0);
    apb_reset(4);
    sweep_apb_reset_cycle = -1;
    send_region(default_plan(0, 0, 0, 1'b1));
    drain(20000, "field after a cleared commit");

    core_reset(16);
    check_one_region(0, "channel 0 after the sweeps");
    check_one_region(1, "channel 1 after the sweeps");
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================
  task automatic run_registers();
    logic [31:0] data;
    bit          error;
    bank_t       bank [2];
    int          unmapped [$];

    // Identification and unused address bits
    apb_expect(ADDRESS_ID, ID_VALUE, 32'hffff_ffff, "ID");
    apb_expect(12'h003, ID_VALUE, 32'hffff_ffff, "ID with address bits 1:0 set");
    apb_access(1'b1, ADDRESS_ID, 32'h0, data, error);
    apb_expect(ADDRESS_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
    apb_expect(ADDRESS_STATUS, 32'h1, 32'hffff_ffff, "STATUS after power-up");
    apb_expect(ADDRESS_BIST, 32'h0, 32'hffff_ffff, "BIST_CONTROL after power-up");

    // Unmapped addresses
    unmapped = '{'h00C, 'h010, 'h0FC, 'h114, 'h118, 'h11C, 'h138, 'h13C, 'h154, 'h158, 'h178, 'h17C,
                 'h180, 'h1C0, 'h200, 'h400, 'h800, 'hFFC};
    foreach (unmapped[i]) begin
      apb_read(12'(unmapped[i]), data, 1'b1);
      apb_write(12'(unmapped[i]), 32'hffff_ffff, 1'b1, "to an unmapped address");
    end

    // Every shadow register: field widths and read-back
    for (int channel = 0; channel < 2; channel++) begin
      apb_expect(channel_address(channel, OFFSET_COMMIT), 32'h0, 32'hffff_ffff, "COMMIT idle");
      apb_write(channel_address(channel, OFFSET_CURRENT), 32'hdead_8001);
      apb_expect(channel_address(channel, OFFSET_CURRENT), 32'h0000_8001, 32'hffff_ffff, "CURRENT_POC width");
      apb_write(channel_address(channel, OFFSET_COLLOCATED), 32'hffff_7ffe);
      apb_expect(channel_address(channel, OFFSET_COLLOCATED), 32'h0000_7ffe, 32'hffff_ffff, "COLLOCATED_POC width");
      apb_write(channel_address(channel, OFFSET_LAMBDA), 32'h1234_fedc);
      apb_expect(channel_address(channel, OFFSET_LAMBDA), 32'h0000_fedc, 32'hffff_ffff, "LAMBDA width");
      for (int r = 0; r < 6; r++) begin
        apb_write(channel_address(channel, OFFSET_REFERENCE + 4 * r), 32'hfffe_0000 | 32'(16'(r * 1111 + channel)));
        apb_expect(channel_address(channel, OFFSET_REFERENCE + 4 * r), 32'(16'(r * 1111 + channel)),
                   32'hffff_ffff, "REFERENCE without long-term");
        apb_write(channel_address(channel, OFFSET_REFERENCE + 4 * r), 32'hffff_ffff);
        apb_expect(channel_address(channel, OFFSET_REFERENCE + 4 * r), 32'h0001_ffff, 32'hffff_ffff, "REFERENCE width");
      end
      for (int count = 1; count <= 6; count++) begin
        apb_write(channel_address(channel, OFFSET_COUNT), 32'(count));
        apb_expect(channel_address(channel, OFFSET_COUNT), 32'(count), 32'hffff_ffff, "REFERENCE_COUNT");
      end
      apb_write(channel_address(channel, OFFSET_COUNT), 32'd0, 1'b1, "REFERENCE_COUNT 0");
      apb_write(channel_address(channel, OFFSET_COUNT), 32'd7, 1'b1, "REFERENCE_COUNT 7");
      apb_expect(channel_address(channel, OFFSET_COUNT), 32'd6, 32'hffff_ffff, "REFERENCE_COUNT after refusals");
    end

    // Channel 0 committed, locked while COMMIT reads 1
    bank[0] = make_bank(1000, 996, 2, 20);
    bank[1] = make_bank(2000, 1999, 3, 70);
    bank[1].reference_long_term[1] = 1'b1;
    bank[1].reference_poc[1]       = 1900;
    active_bank = bank;
    configure(0, bank[0]);
    apb_expect(channel_address(0, OFFSET_COMMIT), 32'd1, 32'hffff_ffff, "COMMIT pending");
    apb_write(channel_address(0, OFFSET_LAMBDA), 32'd77, 1'b1, "shadow write while COMMIT reads 1");
    apb_write(channel_address(0, OFFSET_REFERENCE), 32'd5, 1'b1, "shadow write while COMMIT reads 1");
    apb_write(channel_address(0, OFFSET_COMMIT), 32'd1, 1'b1, "COMMIT while pending");

    open_field(0, 10);
    push_band(0, 0, 0);
    send_default(0, 0, 0, 1'b1);
    send_default(0, 1, 0);
    wait_commit_done(0);
    apb_expect(channel_address(0, OFFSET_LAMBDA), 32'd20, 32'hffff_ffff, "LAMBDA unchanged by the refused write");
    apb_expect(channel_address(0, OFFSET_REFERENCE), 32'(16'(bank[0].reference_poc[0])), 32'hffff_ffff,
               "REFERENCE_0 unchanged by the refused write");

    // Busy block: IDLE low and BIST start refused
    wait (fetches_taken >= 1);
    apb_expect(ADDRESS_STATUS, 32'h0, 32'h1, "IDLE while a search runs");
    apb_write(ADDRESS_BIST, 32'd1, 1'b1, "BIST start while busy");
    apb_expect(ADDRESS_STATUS, 32'h0, 32'h78, "no BIST after a refused start");

    // Channel 1 committed while channel 0 runs
    configure(1, bank[1]);
    open_field(1, 10);
    push_band(1, 0, 0);
    send_default(1, 0, 0, 1'b1);
    send_default(0, 2, 0);
    send_default(1, 1, 0);

    // Shadow writes without a commit change nothing in the running fields
    wait_commit_done(1);
    apb_write(channel_address(0, OFFSET_LAMBDA), 32'd500);
    apb_write(channel_address(1, OFFSET_CURRENT), 32'd1234);
    send_default(0, 3, 0);
    send_default(1, 2, 0);
    drain(30000, "register run traffic");
    expect_sticky("register run traffic");

    // Sticky bits and their clear
    push_decided(1, random_entry(1, 100, 0), 0, 1'b1);
    wait (decided_queue.size() == 0);
    wait_cycles(STATUS_DELAY);
    expect_sticky("DECIDED_UNEXPECTED set");
    apb_write(ADDRESS_STATUS, 32'h1);
    expect_sticky("STATUS write of IDLE changes nothing");
    clear_sticky(STATUS_LATE);
    expect_sticky("cleared by bit 1");

    late_lengths.push_back(40);
    send_default(0, 4, 0);
    push_decided(1, random_entry(1, 100, 0), 0, 1'b1);
    drain(20000, "late result");
    expect_sticky("both sticky bits set");
    clear_sticky(STATUS_UNEXPECTED);
    expect_sticky("cleared by bit 2");
    wait_idle_status();
    apb_expect(ADDRESS_STATUS, 32'h1, 32'hffff_ffff, "STATUS at the end");
  endtask

  // ==========================================================================
  // Run: late results and tie order
  // ==========================================================================
  function automatic bit supplier_has(int channel);
    foreach (supplier_queue[i])
      if (supplier_queue[i].channel == channel)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_windows_served(int channel, int limit = 8000);
    longint start;
    start = cycle;
    while (fetch_expected[channel].size() > 0 || supplier_has(channel)) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("channel %0d windows not served within %0d cycles", channel, limit));
        return;
      end
    end
  endtask

  // Flat blocks planted at chosen positions give exact matches of equal cost.
  task automatic plant_pair(int channel, int x, int y, int reference,
                            int engine_a, int dx_a, int dy_a,
                            int engine_b, int dx_b, int dy_b, int value);
    vector_t list [2];
    vector_t origin;
    mvr_model::predictor_list(gather_neighbours(channel, x, y), active_bank[channel], reference, list);
    origin = mvr_model::window_origin(x, y, list[engine_a]);
    plant_flat(channel, reference, origin.y + dy_a, origin.x + dx_a, 16, 16, value);
    origin = mvr_model::window_origin(x, y, list[engine_b]);
    plant_flat(channel, reference, origin.y + dy_b, origin.x + dx_b, 16, 16, value);
  endtask

  task automatic run_late_result();
    bank_t        bank [2];
    region_plan_t plan;
    logic [31:0]  status;

    bank[0] = make_bank(60, 59, 3, 30);
    bank[1] = make_bank(80, 79, 4, 0);
    active_bank = bank;
    configure(0, bank[0]);
    configure(1, bank[1]);

    for (int channel = 0; channel < 2; channel++)
      open_field(channel, 10);
    band_map[1][0][0] = intra_entry();
    band_map[1][0][1] = make_entry(-64, 40, 78, 1'b1, 1'b0);
    push_band(0, 0, 0);
    push_band(1, 0, 0);

    // A long hold: the running search completes and waits, no new search starts
    late_lengths.push_back(300);
    send_default(0, 0, 0, 1'b1);

    // Channel 1 has LAMBDA 0. Region (0, 0) searches the zero vector in both engines.
    plan = default_plan(1, 0, 0, 1'b1);
    plan.source_mode = SOURCE_FLAT;
    plan.flat_value  = 77;
    plan.decided     = intra_entry();
    // Reference 0: flat everywhere, so the first position wins
    plant_flat(1, 0, -40, -40, 100, 100, 77);
    // Reference 1: dy 3 against dy 5
    plant_pair(1, 0, 0, 1, 0, 12, 3, 0, 2, 5, 77);
    // Reference 2: four neighbouring positions, dx 5 to 8
    plant_flat(1, 2, -2, -3, 16, 19, 77);
    // Reference 3: one exact match at dy 6, dx 13
    plant_pair(1, 0, 0, 3, 0, 13, 6, 0, 13, 6, 77);
    send_region(plan);

    wait (late_from >= 0 && cycle >= late_from + STATUS_DELAY);
    read_status(status);
    if (!status[STATUS_LATE] || !result_valid)
      fail($sformatf("during a late result: RESULT_LATE %0d result_valid %0d", status[STATUS_LATE], result_valid));

    // Region (1, 0): engine 0 on the scaled Col vector, engine 1 on zero
    wait_windows_served(1);
    plan = default_plan(1, 1, 0, 1'b0);
    plan.source_mode = SOURCE_FLAT;
    plan.flat_value  = 200;
    plan.decided     = make_entry(8, -8, 79, 1'b1, 1'b0);
    // Group before engine: engine 1 at dx 3 beats engine 0 at dx 12
    plant_pair(1, 1, 0, 0, 1, 3, 2, 0, 12, 2, 200);
    // Engine before lane: engine 0 at dx 5 beats engine 1 at dx 2
    plant_pair(1, 1, 0, 1, 1, 2, 4, 0, 5, 4, 200);
    // Row first: engine 1 at dy 1 beats engine 0 at dy 3
    plant_pair(1, 1, 0, 2, 1, 9, 1, 0, 0, 3, 200);
    send_region(plan);

    // A short hold
    wait (late_lengths.size() == 0 && late_from < 0);
    late_lengths.push_back(6);
    send_default(0, 1, 0);
    drain(40000, "late results");
    expect_sticky("after late results");

    // Sticky bits are cleared by a core reset
    core_reset(16);
    expect_sticky("after the core reset");
    for (int channel = 0; channel < 2; channel++) begin
      open_field(channel, 10);
      push_band(channel, 0, 0);
    end
    send_default(0, 0, 0, 1'b1);
    send_default(1, 0, 0, 1'b1);
    drain(20000, "traffic after late results");
  endtask

  // ==========================================================================
  // Run: band and decided ordering
  // ==========================================================================
  task automatic run_band_order();
    bank_t        bank [2];
    region_plan_t plan;
    longint       start;
    int           band_before;
    int           taken;

    bank[0] = make_bank(700, 698, 2, 40);
    bank[1] = make_bank(900, 899, 2, 40);
    active_bank = bank;
    configure(0, bank[0]);
    configure(1, bank[1]);
    open_field(0, 10);
    open_field(1, 10);

    // Decided vector for channel 1 before it has any region
    push_decided(1, make_entry(400, 400, 899, 1'b1, 1'b0), 0, 1'b1);
    wait (decided_queue.size() == 0);

    // Early fill on channel 0: rows 0 to 2, row 2 two ahead of its regions
    push_band(0, 0, 2);
    start = cycle;
    while (!(band_queue[0].size() > 0 && band_queue[0][0].row == 2 && band_ready[0] == 1'b0)) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        fail("band_ready[0] never fell for a row two ahead");
        break;
      end
    end

    // Channel 1 keeps flowing while channel 0 is stalled
    push_band(1, 0, 1);
    band_before = band_queue[1].size();
    wait_cycles(400);
    if (band_ready[0])
      fail("band_ready[0] rose with the regions of channel 0 still on row 0");
    taken = band_before - band_queue[1].size();
    if (taken < 200)
      fail($sformatf("channel 1 took only %0d band beats while channel 0 was stalled", taken));

    // Decided vectors sent on the first fetch of their region
    plan = default_plan(0, 0, 0, 1'b1);
    plan.decide_mode = DECIDE_EARLY;
    plan.decided     = make_entry(40, 12, 699, 1'b1, 1'b0);
    send_region(plan);
    plan = default_plan(0, 1, 0, 1'b0);
    plan.decide_mode = DECIDE_EARLY;
    send_region(plan);
    send_default(0, 2, 0);
    send_default(1, 0, 0, 1'b1);
    send_default(1, 1, 0);

    // Channel 0 moves to row 1, which frees the half for row 2
    plan = default_plan(0, 0, 1, 1'b0);
    plan.decide_mode = DECIDE_EARLY;
    send_region(plan);
    wait_room(0);
    send_default(0, 1, 1);
    drain(40000, "band order traffic");
    if (band_queue[0].size() > 0)
      fail("row 2 of channel 0 was not taken after its regions reached row 1");

    // Decided vector between two regions of channel 1
    push_decided(1, make_entry(-300, 96, 897, 1'b1, 1'b0), 0, 1'b1);
    wait (decided_queue.size() == 0);
    wait_cycles(10);
    send_default(1, 2, 0);
    drain(20000, "region after an unexpected decided vector");
    expect_sticky("band order");

    // Late fill: channel 1 band stops at x = 1 of a new field
    core_reset(16);
    open_field(0, 10);
    open_field(1, 10);
    push_band(1, 0, 0, 0, 1);
    send_default(1, 0, 0, 1'b1);
    send_default(1, 1, 0);
    send_default(1, 2, 0);
    wait_fetches(1, 4, 8000);
    wait_cycles(600);
    if (fetch_expected[1].size() != 4)
      fail("channel 1 searched region (2, 0) before its band entry arrived");
    push_band(1, 0, 0, 2, 119);
    drain(20000, "late band fill");
  endtask

  // ==========================================================================
  // Run: memory BIST
  // ==========================================================================
  task automatic wait_bist_status(int bit_index, output logic [31:0] status);
    for (int k = 0; k < 400; k++) begin
      read_status(status);
      if (status[bit_index] || (bit_index == STATUS_BIST_DONE && status[STATUS_BIST_REFUSED]))
        return;
    end
    fail($sformatf("STATUS bit %0d never set during the BIST", bit_index));
  endtask

  // Beats offered to a block in BIST must never be taken.
  task automatic offer_during_bist();
    source_queue.push_back('{'0, 0, 0, 0, 1'b1, 1'b1, 1'b0});
    push_decided(0, make_entry(4, 4, 1, 1'b1, 1'b0), 0, 1'b0);
  endtask

  // Start against a beat on one port. Core edges are numbered from the
  // apb_clk edge at which apb_pready rises for the START write, the first
  // core edge after it being edge 1. After a refusal the readies are held
  // low through edge 5 and must be high again at edge 7, which leaves one
  // edge for the registered ready to follow the decision.
  localparam int PORT_SOURCE  = 0;
  localparam int PORT_DECIDED = 1;
  localparam int PORT_BAND    = 2;

  realtime start_access_edge = -1.0;
  int      start_port        = PORT_SOURCE;
  int      start_closed_last = 0;
  int      start_reopen_edge = 0;
  bit      start_taken       = 1'b0;
  int      start_taken_edge  = 0;

  function automatic string port_name(int port);
    case (port)
      PORT_DECIDED: return "decided";
      PORT_BAND:    return "band";
      default:      return "source";
    endcase
  endfunction

  function automatic bit beat_taken(int port);
    case (port)
      PORT_DECIDED: return decided_valid && decided_ready;
      PORT_BAND:    return band_valid && band_ready[band_channel];
      default:      return source_valid && source_ready;
    endcase
  endfunction

  // A last closed edge of 0 means the BIST is expected to start, so the ports
  // stay closed until the core reset that ends it.
  always @(posedge core_clk) begin
    int edge_index;
    if (!core_rst_n)
      start_access_edge = -1.0;
    if (start_access_edge >= 0.0) begin
      edge_index = int'($ceil(($realtime - start_access_edge) / core_period_ns));
      if (!start_taken && beat_taken(start_port)) begin
        start_taken      = 1'b1;
        start_taken_edge = edge_index;
      end
      if (edge_index >= 4 && (start_closed_last == 0 || edge_index <= start_closed_last)) begin
        if (source_ready || window_ready || band_ready != 2'b00 || decided_ready)
          fail($sformatf("ready high at core edge %0d after the START access: source %b window %b band %b decided %b",
                         edge_index, source_ready, window_ready, band_ready, decided_ready));
        if (start_closed_last == 0 && (fetch_valid || result_valid))
          fail($sformatf("fetch or result valid at core edge %0d after a START that must begin the BIST", edge_index));
      end
      if (start_reopen_edge > 0 && edge_index == start_reopen_edge &&
          !(source_ready && window_ready && band_ready == 2'b11 && decided_ready))
        fail($sformatf("readies not up again at core edge %0d after a refused start: source %b window %b band %b decided %b",
                       edge_index, source_ready, window_ready, band_ready, decided_ready));
    end
  end

  task automatic offer_beat(int port, int x);
    case (port)
      PORT_DECIDED: push_decided(0, make_entry(-8, 12, 1, 1'b1, 1'b0), 0, 1'b1);
      PORT_BAND:    push_band(1, 1, 1, 0, 0);
      default:      send_default(1, x, 0);
    endcase
  endtask

  // Every driver presents a queued beat at the next rising edge, so the beat
  // is queued at the falling edge one and a half periods ahead of its edge.
  // A beat due at edge 1 is queued before apb_pready rises, which is why the
  // access edge is predicted from penable and checked against the pin.
  task automatic start_against_beat(int port, int target, int x, bit full_bist);
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    bit          refused;
    realtime     ready_rise;
    string       what;

    what    = $sformatf("BIST start with a %s beat due at core edge %0d", port_name(port), target);
    refused = target <= 3;
    wait_idle_status();
    if (port == PORT_BAND && band_queue[1].size() != 0)
      fail("bench scenario: band entries still queued ahead of the timed one");
    start_port        = port;
    start_taken       = 1'b0;
    start_closed_last = refused ? 5 : 0;
    start_reopen_edge = refused ? 7 : 0;
    ready_rise        = -1.0;

    fork
      apb_access(1'b1, ADDRESS_BIST, 32'd1, data, error);
      begin
        @(posedge apb_pready);
        ready_rise = $realtime;
      end
      begin
        wait (apb_psel && apb_penable);
        start_access_edge = $realtime + 5.0;
        do
          @(negedge core_clk);
        while ($realtime + (2.5 - target) * core_period_ns < start_access_edge);
        offer_beat(port, x);
      end
    join
    note($sformatf("%s: PSLVERR %0d, beat %s", what, error,
                   start_taken ? $sformatf("taken at core edge %0d", start_taken_edge) : "not taken"));

    // Bench timing
    if (ready_rise < start_access_edge - 0.001 || ready_rise > start_access_edge + 0.001)
      fail($sformatf("bench timing: apb_pready rose at %0.3f ns, expected %0.3f ns", ready_rise, start_access_edge));
    if (start_taken && start_taken_edge < target)
      fail($sformatf("bench timing: %s beat taken at core edge %0d, ahead of edge %0d",
                     port_name(port), start_taken_edge, target));
    if (refused && (!start_taken || start_taken_edge != target))
      fail($sformatf("bench timing: %s beat taken at core edge %0d, expected edge %0d",
                     port_name(port), start_taken ? start_taken_edge : -1, target));
    if (error)
      fail($sformatf("%s: PSLVERR on an idle block", what));

    // Answer, read once START has dropped
    for (int k = 0; k < 40; k++) begin
      apb_read(ADDRESS_BIST, data);
      if (!data[0])
        break;
    end
    if (data[0])
      fail($sformatf("%s: START still reads 1", what));
    repeat (5)
      @(posedge apb_clk);
    read_status(status);

    if (refused) begin
      if (!status[STATUS_BIST_REFUSED] || status[STATUS_BIST_ACTIVE] || status[STATUS_BIST_DONE] ||
          status[STATUS_BIST_FAIL]) begin
        fail($sformatf("%s: STATUS 0x%02h, expected BIST_REFUSED alone", what, status[6:0]));
        finish_run();
      end

      // The buffered beat must still be served
      if (port == PORT_BAND)
        send_default(1, 0, 1);
      drain(20000, $sformatf("traffic after a %s", what));
      if (port == PORT_DECIDED) begin
        expect_sticky($sformatf("after a %s", what));
        clear_sticky(STATUS_UNEXPECTED);
      end
      start_access_edge = -1.0;
      return;
    end

    if (!status[STATUS_BIST_ACTIVE] || status[STATUS_BIST_REFUSED] || status[STATUS_BIST_DONE] ||
        status[STATUS_BIST_FAIL]) begin
      fail($sformatf("%s: STATUS 0x%02h, expected BIST_ACTIVE alone", what, status[6:0]));
      finish_run();
    end
    bist_quiet = 1'b1;
    if (full_bist) begin
      wait_bist_status(STATUS_BIST_DONE, status);
      if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL] || !status[STATUS_BIST_ACTIVE] ||
          status[STATUS_BIST_REFUSED])
        fail($sformatf("%s: STATUS 0x%02h at the end of the BIST", what, status[6:0]));
    end else begin
      wait_cycles(64);
    end
    if (start_taken)
      fail($sformatf("%s: beat taken at core edge %0d, with the BIST running", what, start_taken_edge));
    if (!source_valid)
      fail($sformatf("bench: the %s beat was not held on the port during the BIST", port_name(port)));

    // A core reset ends the BIST and traffic starts again on the zeroed RAMs
    bist_quiet = 1'b0;
    core_reset(16);
    expect_ports_up($sformatf("after a %s", what));
    for (int channel = 0; channel < 2; channel++) begin
      open_field(channel, 10);
      push_band(channel, 0, 0);
    end
    send_default(0, 0, 0, 1'b1);
    send_default(1, 0, 0, 1'b1);
    drain(20000, $sformatf("traffic after a %s", what));
  endtask

  task automatic run_mbist();
    bank_t        bank [2];
    logic [31:0]  status;
    logic [31:0]  data;
    bit           error;
    region_plan_t plan;
    longint       base;

    bank[0] = make_bank(50, 48, 2, 24);
    bank[1] = make_bank(60, 58, 1, 24);
    active_bank = bank;

    // Idle start: the BIST runs and passes
    apb_expect(ADDRESS_STATUS, 32'h1, 32'h7f, "idle before the BIST");
    apb_write(ADDRESS_BIST, 32'd1, 1'b0, "BIST start while idle");
    wait_bist_status(STATUS_BIST_ACTIVE, status);
    bist_quiet = 1'b1;
    offer_during_bist();
    wait_bist_status(STATUS_BIST_DONE, status);
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL] || !status[STATUS_BIST_ACTIVE] || status[STATUS_BIST_REFUSED])
      fail($sformatf("BIST on an idle block: STATUS 0x%02h", status[6:0]));
    apb_expect(ADDRESS_BIST, 32'd0, 32'd1, "START after the answer");

    // A start while BIST_ACTIVE reads 1 is refused, by the APB side or by the core
    apb_access(1'b1, ADDRESS_BIST, 32'd1, data, error);
    note($sformatf("BIST start while BIST_ACTIVE: PSLVERR %0d", error));
    if (!error) begin
      wait_bist_status(STATUS_BIST_DONE, status);
      if (!status[STATUS_BIST_REFUSED] || status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL])
        fail($sformatf("BIST start while BIST_ACTIVE: STATUS 0x%02h, expected BIST_REFUSED and no DONE", status[6:0]));
    end
    wait_cycles(200);

    // A core reset ends the BIST; regions at x = 119 run on the zeroed RAMs
    bist_quiet = 1'b0;
    core_reset(16);
    apb_expect(ADDRESS_STATUS, 32'h0, 32'h8, "BIST_ACTIVE after the core reset");
    expect_ports_up("after the BIST");
    configure(0, bank[0]);
    configure(1, bank[1]);
    open_field(0, 0);
    allow_uncoded[0] = 1'b1;
    push_band(0, 0, 1);
    plan = default_plan(0, 0, 0, 1'b1);
    plan.decided = intra_entry();
    send_region(plan);
    plan = default_plan(0, 119, 0, 1'b0);
    plan.decided = intra_entry();
    send_region(plan);
    plan = default_plan(0, 118, 1, 1'b0);
    plan.decided = make_entry(-36, 20, 48, 1'b1, 1'b0);
    send_region(plan);
    send_default(0, 119, 1);
    open_field(1, 10);
    push_band(1, 0, 0);
    send_default(1, 0, 0, 1'b1);
    drain(30000, "traffic after the BIST");

    // Start while busy is refused on the APB side
    base = fetches_taken;
    send_default(1, 1, 0);
    wait (fetches_taken > base);
    apb_write(ADDRESS_BIST, 32'd1, 1'b1, "BIST start while busy");
    drain(20000, "traffic with a refused BIST");

    // Start as traffic arrives: a source beat is taken before the request can reach the core
    wait_idle_status();
    fork
      apb_access(1'b1, ADDRESS_BIST, 32'd1, data, error);
      begin
        @(posedge apb_clk);
        send_default(1, 2, 0);
      end
    join
    note($sformatf("BIST start as traffic arrives: PSLVERR %0d", error));
    if (!error) begin
      wait_bist_status(STATUS_BIST_DONE, status);
      if (!status[STATUS_BIST_REFUSED] || status[STATUS_BIST_ACTIVE] || status[STATUS_BIST_DONE])
        fail($sformatf("BIST start as traffic arrived: STATUS 0x%02h, expected BIST_REFUSED alone", status[6:0]));
    end
    drain(20000, "traffic after a BIST start met by traffic");

    // Start against a beat at each core edge after the access
    for (int target = 1; target <= 3; target++)
      start_against_beat(PORT_SOURCE, target, 2 + target, 1'b0);
    start_against_beat(PORT_DECIDED, 3, 0, 1'b0);
    start_against_beat(PORT_BAND, 3, 0, 1'b0);
    for (int target = 4; target <= 6; target++)
      start_against_beat(PORT_SOURCE, target, target == 4 ? 6 : 1, target == 4);

    // APB reset during a second BIST: the BIST goes on and the ports stay closed
    wait_idle_status();
    apb_write(ADDRESS_BIST, 32'd1, 1'b0, "second BIST start");
    wait_bist_status(STATUS_BIST_ACTIVE, status);
    bist_quiet = 1'b1;
    offer_during_bist();
    wait_cycles(600);
    apb_reset(4);
    apb_access(1'b0, ADDRESS_ID, '0, data, error, 1'b0);
    if (data != ID_VALUE || error)
      fail("ID after an APB reset during the BIST");
    wait_cycles(3000);
    bist_quiet = 1'b0;
    core_reset(16);
    expect_ports_up("after the second BIST");
    for (int channel = 0; channel < 2; channel++) begin
      open_field(channel, 10);
      push_band(channel, 0, 0);
    end
    send_default(0, 0, 0, 1'b1);
    send_default(1, 0, 0, 1'b1);
    drain(20000, "traffic after the second BIST");

    // A core reset that begins as the block takes START holds the request
    // back, and the idle block answers it once the reset is over.
    wait_idle_status();
    fork
      apb_write(ADDRESS_BIST, 32'd1, 1'b0, "BIST start as a core reset begins");
      begin
        @(posedge apb_pready);
        core_reset(16, 1'b1);
      end
    join
    wait_bist_status(STATUS_BIST_DONE, status);
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL] || !status[STATUS_BIST_ACTIVE] || status[STATUS_BIST_REFUSED])
      fail($sformatf("BIST start across a core reset: STATUS 0x%02h, expected BIST_ACTIVE and BIST_DONE alone",
                     status[6:0]));
    bist_quiet = status[STATUS_BIST_ACTIVE];
    offer_during_bist();
    wait_cycles(100);
    bist_quiet = 1'b0;
    core_reset(16);
    expect_ports_up("after the BIST that met a core reset");
  endtask

  // ==========================================================================
  // Run: scan shift toggle
  // ==========================================================================
  task automatic run_shift_toggle();
    int   shift_cycles;
    int   edge_count;
    int   toggles;
    logic phase_before;
    logic phase_now;
    bit   pattern [4];

    // Tester holds the functional clocks and ports still during shift
    shift_cycles  = 1600;
    core_clock_on = 1'b0;
    apb_clock_on  = 1'b0;
    #2.0;
    test_mode     = 1'b1;
    test_se       = 1'b1;
    scan_clock_on = 1'b1;
    pattern       = '{1'b0, 1'b0, 1'b0, 1'b0};
    edge_count    = 0;
    toggles       = 0;

    // The first value of test_phase is free when scan_clk was stopped, so it
    // is read once test_mode has settled and before the first scan_clk edge.
    #0.1;
    phase_before = test_phase;

    repeat (4 * shift_cycles + 2) begin
      @(posedge scan_clk);
      edge_count++;
      @(negedge scan_clk);
      phase_now = test_phase;
      if (edge_count >= 2 && (edge_count - 2) % 4 == 0) begin
        if (phase_now === phase_before)
          fail($sformatf("test_phase did not toggle at scan_clk edge %0d", edge_count));
        toggles++;
      end else if (phase_now !== phase_before) begin
        fail($sformatf("test_phase toggled at scan_clk edge %0d, off the shift_clk0 edges", edge_count));
      end
      phase_before = phase_now;

      // Chains 4g to 4g + 3 get their next bit just after the edge of shift clock g
      if (edge_count >= 2) begin
        int group;
        group          = (edge_count - 2) % 4;
        pattern[group] = ~pattern[group];
        for (int k = 0; k < 4; k++)
          test_si[4 * group + k] = pattern[group];
      end
    end
    note($sformatf("test_phase toggled %0d times over %0d shift cycles", toggles, shift_cycles));

    // Back to function mode
    scan_clock_on = 1'b0;
    test_se       = 1'b0;
    #3.0;
    test_mode     = 1'b0;
    test_si       = '0;
    core_clock_on = 1'b1;
    apb_clock_on  = 1'b1;
    power_up();
    active_bank[0] = make_bank(20, 19, 1, 16);
    configure(0, active_bank[0]);
    check_one_region(0, "region after scan shift");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    longint limit_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    bench_random::seed(seed_value);
    for (int channel = 0; channel < 2; channel++) begin
      active_bank[channel]        = make_bank(0, 0, 1, 0);
      shadow_bank[channel]        = make_bank(0, 0, 1, 0);
      committed_bank[channel]     = make_bank(0, 0, 1, 0);
      alternative_bank[channel]   = make_bank(0, 0, 1, 0);
      commit_pending[channel]     = 1'b0;
      alternative_choice[channel] = 0;
      field_seed[channel]         = channel;
      field_open[channel]         = 1'b0;
      allow_uncoded[channel]      = 1'b0;
      max_row_sent[channel]       = 0;
      ahead_beats[channel]        = 0;
      regions_in_flight[channel]  = 0;
      region_complete_cycle[channel] = -1;
    end
    note($sformatf("test %s seed %0d core period %0.3f ns, %0d positions per cycle",
                   test_name, seed_value, core_period_ns, mvr_pkg::POSITIONS_PER_CYCLE));
    if (mvr_pkg::POSITIONS_PER_CYCLE != 4 && mvr_pkg::POSITIONS_PER_CYCLE != 8)
      fail($sformatf("POSITIONS_PER_CYCLE %0d does not divide the 16 columns into whole groups of 4 or 8",
                     mvr_pkg::POSITIONS_PER_CYCLE));

    power_up();

    case (test_name)
      "workload":     run_workload();
      "stalls":       run_stalls();
      "candidates":   run_candidates();
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      "reset_both":   run_reset_both();
      "registers":    run_registers();
      "late_result":  run_late_result();
      "band_order":   run_band_order();
      "mbist":        run_mbist();
      "shift_toggle": run_shift_toggle();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d results and %0d fetches checked", results_taken, fetches_taken));
    finish_run();
  end

  // Watchdog
  initial begin
    #1_000_000;
    fail("watchdog: run exceeded 1 ms of simulated time");
    finish_run();
  end

endmodule
