// ============================================================================
// mvr_rate_unit_tb.sv -- Self-checking unit testbench of the rate unit
// ============================================================================
module mvr_rate_unit_tb;
  import mvr_pkg::*;

  localparam int P  = POSITIONS_PER_CYCLE;
  localparam int G  = HORIZONTAL_GROUPS;
  localparam int GW = $clog2(G);

  // 1: ties follow the interface order (dy, dx div 8, engine, dx mod 8)
  // 0: ties follow the search order (dy, group, engine, dx mod P)
  parameter bit INTERFACE_ORDER = 1;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    search_start = 1'b0;
  logic                    search_accept;
  logic                    batch_start = 1'b0;
  logic [2:0]              batch_dy = '0;
  logic [GW-1:0]           batch_group = '0;
  logic [1:0][15:0]        job_mvp_x = '0;
  logic [1:0][15:0]        job_mvp_y = '0;
  logic [1:0][15:0]        job_pred_x = '0;
  logic [1:0][15:0]        job_pred_y = '0;
  logic [15:0]             job_lambda = '0;
  logic                    job_channel = 1'b0;
  logic [6:0]              job_x = '0;
  logic [5:0]              job_y = '0;
  logic [2:0]              job_reference = '0;
  logic                    job_last = 1'b0;
  logic [1:0]              sad_valid = '0;
  logic [1:0][P*16-1:0]    sad = '0;
  logic                    result_valid;
  logic                    result_ready = 1'b1;
  logic                    result_channel;
  logic [6:0]              result_x;
  logic [5:0]              result_y;
  logic [2:0]              result_reference;
  logic                    result_last;
  logic [15:0]             result_mv_x;
  logic [15:0]             result_mv_y;
  logic                    result_index;
  logic [SAD_WIDTH-1:0]    result_sad;
  logic [COST_WIDTH-1:0]   result_cost;
  logic                    result_late;

  always #0.5 clk = ~clk;

  mvr_rate_unit dut (.*);

  // ---- Jobs and the reference model -------------------------------------------
  typedef struct {
    int mvp_x [2];
    int mvp_y [2];
    int pred_x [2];
    int pred_y [2];
    int lambda;
    int channel;
    int x;
    int y;
    int reference;
    int last;
    int sad [VERTICAL_OFFSETS][G][2][P];
  } job_t;

  typedef struct {
    longint due;
    bit     visible;
    longint first_cycle;
    int     channel;
    int     x;
    int     y;
    int     reference;
    int     last;
    int     mv_x;
    int     mv_y;
    int     index;
    int     sad;
    int     cost;
  } result_t;

  function automatic int mvd_bits(int d);
    int magnitude;
    int length;
    magnitude = (d < 0) ? -d : d;
    length = 0;
    while (magnitude > 0) begin
      length++;
      magnitude = magnitude >> 1;
    end
    return (d == 0) ? 1 : 2 * length + 1;
  endfunction

  // One position as in the interface specification, section 4.3
  function automatic void evaluate(input job_t job, input int engine, input int dx, input int dy,
                                   inout result_t best, inout bit found);
    int v_x;
    int v_y;
    int b [2];
    int bits;
    int index;
    int cost;
    int sad_value;
    v_x = job.pred_x[engine] + dx - 8;
    v_y = job.pred_y[engine] + dy - 4;
    for (int k = 0; k < 2; k++)
      b[k] = mvd_bits(4 * v_x - job.mvp_x[k]) + mvd_bits(4 * v_y - job.mvp_y[k]);
    index = (b[0] <= b[1]) ? 0 : 1;
    bits = 1 + ((b[0] <= b[1]) ? b[0] : b[1]);
    sad_value = job.sad[dy][dx / P][engine][dx % P];
    cost = sad_value + int'((longint'(job.lambda) * bits) >>> 4);
    if (!found || cost < best.cost) begin
      found      = 1'b1;
      best.mv_x  = v_x;
      best.mv_y  = v_y;
      best.index = index;
      best.sad   = sad_value;
      best.cost  = cost;
    end
  endfunction

  function automatic result_t model(job_t job, longint due);
    result_t best;
    bit      found;
    found = 1'b0;
    best = '{default: 0};
    best.due       = due;
    best.channel   = job.channel;
    best.x         = job.x;
    best.y         = job.y;
    best.reference = job.reference;
    best.last      = job.last;
    for (int dy = 0; dy < VERTICAL_OFFSETS; dy++)
      if (INTERFACE_ORDER) begin
        for (int half = 0; half < 2; half++)
          for (int engine = 0; engine < 2; engine++)
            for (int column = 0; column < 8; column++)
              evaluate(job, engine, 8 * half + column, dy, best, found);
      end else begin
        for (int g = 0; g < G; g++)
          for (int engine = 0; engine < 2; engine++)
            for (int column = 0; column < P; column++)
              evaluate(job, engine, P * g + column, dy, best, found);
      end
    return best;
  endfunction

  // mode 0 random, 1 ties at lambda 0, 2 ties with lambda, 3 extremes,
  // 4 one low SAD, so the result shows the rate of a random position
  function automatic job_t new_job(int mode);
    job_t job;
    for (int k = 0; k < 2; k++) begin
      if (mode == 3) begin
        job.mvp_x[k] = ($urandom_range(0, 1) == 1) ? 32767 : -32768;
        job.mvp_y[k] = ($urandom_range(0, 1) == 1) ? 32767 : -32768;
      end else begin
        job.mvp_x[k] = int'($signed(16'($urandom)));
        job.mvp_y[k] = ($urandom_range(0, 3) == 0) ? int'($signed(16'($urandom))) : $urandom_range(0, 64) - 32;
      end
      job.pred_x[k] = (job.mvp_x[k] + 2) >>> 2;
      job.pred_y[k] = (job.mvp_y[k] + 2) >>> 2;
    end
    if (mode == 2 && $urandom_range(0, 1) == 1) begin
      job.mvp_x[1]  = job.mvp_x[0];
      job.mvp_y[1]  = job.mvp_y[0];
      job.pred_x[1] = job.pred_x[0];
      job.pred_y[1] = job.pred_y[0];
    end
    job.lambda    = (mode == 1) ? 0 : (mode == 3) ? 65535 : (mode == 2) ? $urandom_range(0, 40)
                  : (mode == 4) ? $urandom_range(0, 1000) : $urandom_range(0, 65535);
    job.channel   = $urandom_range(0, 1);
    job.x         = $urandom_range(0, 119);
    job.y         = $urandom_range(0, 33);
    job.reference = $urandom_range(0, 5);
    job.last      = $urandom_range(0, 1);
    for (int dy = 0; dy < VERTICAL_OFFSETS; dy++)
      for (int g = 0; g < G; g++)
        for (int e = 0; e < 2; e++)
          for (int p = 0; p < P; p++)
            job.sad[dy][g][e][p] = (mode == 1 || mode == 2) ? 1000 + $urandom_range(0, 2)
                                 : (mode == 3 || mode == 4) ? 65280 : $urandom_range(0, 65280);
    if (mode == 4)
      job.sad[$urandom_range(0, VERTICAL_OFFSETS - 1)][$urandom_range(0, G - 1)][$urandom_range(0, 1)][$urandom_range(0, P - 1)] = $urandom_range(0, 50);
    return job;
  endfunction

  // ---- Sequencer model ----------------------------------------------------------
  typedef struct {
    longint               cycle;
    logic [1:0][P*16-1:0] sad;
  } feed_t;

  result_t expected [$];
  feed_t   feed [$];
  longint  late_cycles [$];
  longint  cycle = 0;
  longint  last_taken = -100;
  int      errors = 0;
  int      results_checked = 0;
  int      late_results = 0;
  int      waited_results = 0;
  int      searches = 0;
  int      dropped = 0;
  int      mode = 0;
  int      ready_policy = 0;
  int      gap_policy = 0;
  bit      active = 1'b0;
  int      read_index = 0;
  job_t    job;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic error(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  function automatic bit ready_now();
    case (ready_policy)
      0: return 1'b1;
      1: return $urandom_range(0, 9) >= 3;
      2: return ((cycle / 700) % 2) == 0;
      default: return $urandom_range(0, 1) == 1;
    endcase
  endfunction

  // ---- Monitor and driver, once a cycle ----------------------------------------
  always @(negedge clk) begin
    bit                 ready;
    bit                 waiting;
    logic [2*P*16-1:0]  noise;
    result_t front;

    ready = ready_now();

    if (rst_n) begin
      // accept is low while a result is on the port or finished behind it
      waiting = 1'b0;
      foreach (expected[i])
        if (!expected[i].visible && cycle >= expected[i].due - 1)
          waiting = 1'b1;
      if (search_accept !== !(result_valid || waiting))
        error($sformatf("search_accept %b with result_valid %b, waiting %b", search_accept, result_valid, waiting));

      // result_late exactly one cycle after a result found ready low
      if (late_cycles.size() > 0 && late_cycles[0] == cycle) begin
        void'(late_cycles.pop_front());
        if (result_late !== 1'b1)
          error("result_late missing");
      end else if (result_late !== 1'b0)
        error("result_late unexpected");

      if (result_valid) begin
        if (expected.size() == 0 || !(expected[0].visible || cycle >= expected[0].due))
          error("result_valid with no result due");
        else begin
          front = expected[0];
          if (!front.visible) begin
            longint should;
            should = (last_taken + 1 > front.due) ? last_taken + 1 : front.due;
            if (cycle != should)
              error($sformatf("result visible at %0d, expected %0d", cycle, should));
            if (cycle > front.due)
              waited_results++;
            expected[0].visible     = 1'b1;
            expected[0].first_cycle = cycle;
            if (!ready) begin
              late_cycles.push_back(cycle + 1);
              late_results++;
            end
          end
          if (result_channel !== 1'(front.channel) || result_x !== 7'(front.x) || result_y !== 6'(front.y)
              || result_reference !== 3'(front.reference) || result_last !== 1'(front.last))
            error("result header differs");
          if (result_mv_x !== 16'(front.mv_x) || result_mv_y !== 16'(front.mv_y))
            error($sformatf("vector (%0d, %0d), expected (%0d, %0d)", $signed(result_mv_x), $signed(result_mv_y),
                            front.mv_x, front.mv_y));
          if (result_index !== 1'(front.index) || result_sad !== 16'(front.sad) || result_cost !== 20'(front.cost))
            error($sformatf("index %0d sad %0d cost %0d, expected %0d %0d %0d", result_index, result_sad, result_cost,
                            front.index, front.sad, front.cost));
          if (ready) begin
            void'(expected.pop_front());
            last_taken = cycle;
            results_checked++;
          end
        end
      end else if (expected.size() > 0 && !expected[0].visible && cycle >= expected[0].due && cycle > last_taken)
        error($sformatf("result due at %0d missing", expected[0].due));
    end else if (cycle > 1 && (result_valid !== 1'b0 || result_late !== 1'b0))
      error("result_valid or result_late in reset");

    result_ready = ready;

    // sequencer: job ports carry noise except at search_start
    search_start = 1'b0;
    batch_start  = 1'b0;
    batch_dy     = 3'($urandom);
    batch_group  = GW'($urandom);
    job_mvp_x    = {16'($urandom), 16'($urandom)};
    job_mvp_y    = {16'($urandom), 16'($urandom)};
    job_pred_x   = {16'($urandom), 16'($urandom)};
    job_pred_y   = {16'($urandom), 16'($urandom)};
    job_lambda   = 16'($urandom);
    job_channel  = 1'($urandom);
    job_x        = 7'($urandom);
    job_y        = 6'($urandom);
    job_reference = 3'($urandom);
    job_last     = 1'($urandom);

    if (rst_n && !active && search_accept && (gap_policy == 0 || $urandom_range(0, 7) == 0)) begin
      job          = new_job(mode);
      active       = 1'b1;
      read_index   = 0;
      search_start = 1'b1;
      for (int k = 0; k < 2; k++) begin
        job_mvp_x[k]  = 16'(job.mvp_x[k]);
        job_mvp_y[k]  = 16'(job.mvp_y[k]);
        job_pred_x[k] = 16'(job.pred_x[k]);
        job_pred_y[k] = 16'(job.pred_y[k]);
      end
      job_lambda    = 16'(job.lambda);
      job_channel   = 1'(job.channel);
      job_x         = 7'(job.x);
      job_y         = 6'(job.y);
      job_reference = 3'(job.reference);
      job_last      = 1'(job.last);
    end

    if (active) begin
      int dy;
      int g;
      int r;
      dy = read_index / (REGION_ROWS * G);
      g  = (read_index / REGION_ROWS) % G;
      r  = read_index % REGION_ROWS;
      if (r == 0) begin
        batch_start = 1'b1;
        batch_dy    = 3'(dy);
        batch_group = GW'(g);
      end
      if (r == REGION_ROWS - 1) begin
        feed_t entry;
        entry.cycle = cycle + 6;
        for (int e = 0; e < 2; e++)
          for (int p = 0; p < P; p++)
            entry.sad[e][16*p +: 16] = 16'(job.sad[dy][g][e][p]);
        feed.push_back(entry);
      end
      if (read_index == SEARCH_CYCLES - 1) begin
        expected.push_back(model(job, cycle + longint'(RESULT_LATENCY)));
        active = 1'b0;
        searches++;
      end
      read_index++;
    end

    sad_valid = '0;
    for (int w = 0; w < P; w++)
      noise[32*w +: 32] = $urandom;
    sad       = noise;
    if (feed.size() > 0 && feed[0].cycle == cycle) begin
      sad_valid = 2'b11;
      sad       = feed[0].sad;
      void'(feed.pop_front());
    end
  end

  task automatic run_searches(int count, int search_mode, int ready_mode, int gap_mode);
    int target;
    mode         = search_mode;
    ready_policy = ready_mode;
    gap_policy   = gap_mode;
    target       = searches + count;
    while (searches < target)
      @(posedge clk);
  endtask

  task automatic core_reset();
    @(negedge clk);
    #0.1;
    rst_n  = 1'b0;
    active = 1'b0;
    expected.delete();
    feed.delete();
    late_cycles.delete();
    last_taken = -100;
    repeat (16) @(negedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  // ---- Sequence -------------------------------------------------------------
  initial begin
    repeat (16) @(negedge clk);
    #0.1;
    rst_n = 1'b1;

    run_searches(12, 0, 0, 0);
    run_searches(6, 3, 0, 0);
    run_searches(24, 4, 0, 0);
    run_searches(10, 1, 0, 1);
    run_searches(10, 2, 0, 0);
    run_searches(12, 0, 1, 0);
    run_searches(8, 0, 2, 0);
    run_searches(8, 2, 3, 1);

    // reset in mid-traffic with a result held, then a search at once
    ready_policy = 2;
    gap_policy   = 0;
    do
      @(negedge clk);
    while (!(result_valid && !result_ready && active));
    repeat (20) @(posedge clk);
    dropped = expected.size();
    core_reset();
    run_searches(8, 0, 0, 0);
    run_searches(4, 0, 1, 0);
    ready_policy = 0;
    repeat (40) @(posedge clk);

    if (expected.size() != 0) begin
      $display("ERROR: %0d results never delivered", expected.size());
      errors++;
    end
    if (dropped == 0) begin
      $display("ERROR: the reset found no result held or in flight");
      errors++;
    end
    $display("mvr_rate_unit_tb: P=%0d, %0d searches, %0d results checked, %0d dropped by reset, %0d late, %0d waited, %0d errors",
             P, searches, results_checked, dropped, late_results, waited_results, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
