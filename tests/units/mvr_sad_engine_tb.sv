// ============================================================================
// mvr_sad_engine_tb.sv -- Self-checking unit testbench of the SAD engine
// ============================================================================
module mvr_sad_engine_tb;
  import mvr_pkg::*;

  localparam int P  = POSITIONS_PER_CYCLE;
  localparam int G  = HORIZONTAL_GROUPS;
  localparam int GW = $clog2(G);

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           read_valid = 1'b0;
  logic [GW-1:0]  read_group = '0;
  logic           read_first_row = 1'b0;
  logic           read_last_row = 1'b0;
  logic [255:0]   window_words = '0;
  logic [127:0]   source_row = '0;
  logic           sad_valid;
  logic [P*16-1:0] sad;

  always #0.5 clk = ~clk;

  mvr_sad_engine dut (.*);

  // ---- Reference data and model --------------------------------------------
  byte unsigned window [WINDOW_ROWS][32];
  byte unsigned source [REGION_ROWS][16];

  typedef struct {
    longint          due;
    logic [P*16-1:0] sad;
  } expect_t;

  expect_t expected [$];
  longint  cycle = 0;
  int      errors = 0;
  int      batches_checked = 0;
  int      dropped = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic logic [P*16-1:0] model_sad(int dy, int g);
    logic [P*16-1:0] result;
    for (int p = 0; p < P; p++) begin
      int dx;
      int total;
      dx = P * g + p;
      total = 0;
      for (int r = 0; r < REGION_ROWS; r++)
        for (int j = 0; j < 16; j++) begin
          int difference;
          difference = int'(source[r][j]) - int'(window[r + dy][j + dx]);
          total += (difference < 0) ? -difference : difference;
        end
      result[16*p +: 16] = 16'(total);
    end
    return result;
  endfunction

  // ---- Macro read, data in the next cycle -----------------------------------
  logic         read_pending = 1'b0;
  logic [255:0] pending_window;
  logic [127:0] pending_source;

  task automatic drive(bit valid, int group, int window_row, int source_row_index, bit first, bit last);
    @(negedge clk);
    if (read_pending) begin
      window_words = pending_window;
      source_row   = pending_source;
    end else begin
      window_words = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      source_row   = {$urandom, $urandom, $urandom, $urandom};
    end
    read_valid     = valid;
    read_group     = GW'(group);
    read_first_row = valid ? first : 1'($urandom);
    read_last_row  = valid ? last  : 1'($urandom);
    read_pending   = valid;
    for (int j = 0; j < 32; j++)
      pending_window[8*j +: 8] = window[window_row][j];
    for (int j = 0; j < 16; j++)
      pending_source[8*j +: 8] = source[source_row_index][j];
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(1'b0, 0, 0, 0, 1'b0, 1'b0);
  endtask

  task automatic fill(int mode);
    for (int i = 0; i < WINDOW_ROWS; i++)
      for (int j = 0; j < 32; j++)
        window[i][j] = (mode == 1) ? 8'd0 : (mode == 2) ? 8'(j * 9 + i) : 8'($urandom);
    for (int i = 0; i < REGION_ROWS; i++)
      for (int j = 0; j < 16; j++)
        source[i][j] = (mode == 1) ? 8'd255 : (mode == 2) ? 8'(j * 7 + i * 3) : 8'($urandom);
  endtask

  task automatic search(int batch_gap, int read_limit = -1);
    int reads;
    reads = 0;
    for (int dy = 0; dy < VERTICAL_OFFSETS; dy++)
      for (int g = 0; g < G; g++) begin
        for (int r = 0; r < REGION_ROWS; r++) begin
          if (reads == read_limit)
            return;
          drive(1'b1, g, dy + r, r, r == 0, r == REGION_ROWS - 1);
          reads++;
          if (r == REGION_ROWS - 1)
            expected.push_back('{cycle + 6, model_sad(dy, g)});
        end
        if (batch_gap > 0)
          idle($urandom_range(0, batch_gap));
      end
  endtask

  // ---- Checker ----------------------------------------------------------------
  always @(negedge clk) begin
    if (sad_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: sad_valid with nothing expected", cycle);
        errors++;
      end else begin
        if (expected[0].due != cycle) begin
          $display("ERROR cycle %0d: sad_valid, expected at %0d", cycle, expected[0].due);
          errors++;
        end
        if (expected[0].sad !== sad) begin
          $display("ERROR cycle %0d: sad %h, expected %h", cycle, sad, expected[0].sad);
          errors++;
        end
        void'(expected.pop_front());
        batches_checked++;
      end
    end else if (expected.size() > 0 && expected[0].due <= cycle) begin
      $display("ERROR cycle %0d: sad_valid missing, due %0d", cycle, expected[0].due);
      errors++;
      void'(expected.pop_front());
    end
  end

  // ---- Sequence -------------------------------------------------------------
  initial begin
    idle(4);
    rst_n = 1'b1;
    idle(3);

    fill(1);
    search(0);
    fill(2);
    search(0);
    for (int s = 0; s < 10; s++) begin
      fill(0);
      search((s % 3 == 0) ? 3 : 0);
      idle($urandom_range(0, 4));
    end

    // reset in mid-search, batches in flight are dropped
    fill(0);
    search(0, 146);
    @(negedge clk);
    read_valid   = 1'b0;
    read_pending = 1'b0;
    rst_n        = 1'b0;
    while (expected.size() > 0 && expected[$].due > cycle) begin
      void'(expected.pop_back());
      dropped++;
    end
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    fill(0);
    search(0);
    idle(10);

    if (expected.size() != 0) begin
      $display("ERROR: %0d batches never delivered", expected.size());
      errors++;
    end
    if (dropped == 0) begin
      $display("ERROR: the reset dropped no batch in flight");
      errors++;
    end
    $display("mvr_sad_engine_tb: P=%0d, %0d batches checked, %0d dropped by reset, %0d errors", P, batches_checked, dropped, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
