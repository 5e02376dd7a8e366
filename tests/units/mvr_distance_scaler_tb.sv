// ============================================================================
// mvr_distance_scaler_tb.sv -- Unit test of the distance scaler
// ============================================================================
module mvr_distance_scaler_tb;
  import mvr_prediction_reference_pkg::*;

  logic        clk;
  logic        rst_n = 0;
  logic        scale_start = 0;
  logic [15:0] scale_mv_x = 0;
  logic [15:0] scale_mv_y = 0;
  logic [16:0] scale_td = 0;
  logic [16:0] scale_tb = 0;
  logic        scale_done;
  logic [15:0] scale_result_x;
  logic [15:0] scale_result_y;

  mvr_distance_scaler dut (.*);

  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  int errors  = 0;
  int checks  = 0;
  int latency = -1;

  // --------------------------------------------------------------------------
  // One vector, inputs scrambled after the start cycle
  // --------------------------------------------------------------------------
  task automatic scale_one(int mv_x, int mv_y, int td, int tb, output vector_t result);
    vector_t mv;
    vector_t expected;
    int      cycles;
    mv.x     = mv_x;
    mv.y     = mv_y;
    expected = scale_vector(mv, td, tb);

    @(negedge clk);
    scale_start = 1;
    scale_mv_x  = 16'(mv_x);
    scale_mv_y  = 16'(mv_y);
    scale_td    = 17'(td);
    scale_tb    = 17'(tb);
    @(negedge clk);
    scale_start = 0;
    scale_mv_x  = 16'($urandom);
    scale_mv_y  = 16'($urandom);
    scale_td    = 17'($urandom);
    scale_tb    = 17'($urandom);
    cycles      = 1;
    while (!scale_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20) begin
        $display("ERROR scale_done missing");
        $display("FAIL mvr_distance_scaler_tb");
        $finish;
      end
    end

    if (latency < 0) begin
      latency = cycles;
    end
    if (cycles != latency) begin
      errors++;
      $display("ERROR latency %0d cycles, first run took %0d", cycles, latency);
    end
    result.x = int'($signed(scale_result_x));
    result.y = int'($signed(scale_result_y));
    checks++;
    if (!same_vector(result, expected)) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR (%0d,%0d) td %0d tb %0d gave (%0d,%0d), expected (%0d,%0d)",
                 mv_x, mv_y, td, tb, result.x, result.y, expected.x, expected.y);
      end
    end
  endtask

  task automatic expect_vector(string name, vector_t result, int x, int y);
    if (result.x != x || result.y != y) begin
      errors++;
      $display("ERROR %s gave (%0d,%0d), expected (%0d,%0d)", name, result.x, result.y, x, y);
    end
  endtask

  function automatic int random_difference();
    case ($urandom_range(0, 3))
      0:       return $urandom_range(0, 131071) - 65536;
      1:       return $urandom_range(0, 300) - 150;
      default: return $urandom_range(0, 20) - 10;
    endcase
  endfunction

  function automatic int random_component();
    case ($urandom_range(0, 4))
      0:       return $urandom_range(0, 65535) - 32768;
      1:       return $urandom_range(0, 64) - 32;
      2:       return $urandom_range(0, 1) != 0 ? 32767 : -32768;
      default: return $urandom_range(0, 2000) - 1000;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    vector_t result;

    repeat (3) @(negedge clk);
    rst_n = 1;

    // Worked by hand
    scale_one(6, -2, 1, 2, result);
    expect_vector("review case D1", result, 12, -4);
    scale_one(100, -100, 4, 2, result);
    expect_vector("td 4 tb 2", result, 50, -50);
    scale_one(7, -9, -3, 5, result);
    expect_vector("td -3 tb 5", result, -12, 15);
    scale_one(32767, -32768, 1, 127, result);
    expect_vector("scale 4095 with result clipping", result, 32767, -32768);
    scale_one(3, -5, 1, 127, result);
    expect_vector("scale 4095", result, 48, -80);
    scale_one(3, -5, 1, -128, result);
    expect_vector("scale -4096", result, -48, 80);
    scale_one(100, -100, 0, 5, result);
    expect_vector("td 0", result, 0, 0);

    // Every clipped td and tb, and the clip edges
    for (int td = -130; td <= 130; td++) begin
      for (int tb = -130; tb <= 130; tb++) begin
        scale_one(random_component(), random_component(), td, tb, result);
      end
    end
    scale_one(-32768, -32768, 65535, -65536, result);
    scale_one(-32768, -32768, -65536, 65535, result);
    scale_one(32767, 32767, -1, -128, result);

    // Random
    repeat (100000) begin
      scale_one(random_component(), random_component(), random_difference(), random_difference(), result);
    end

    $display("%0d vectors, %0d errors, scale_done %0d cycles after scale_start", checks, errors, latency);
    if (errors == 0) begin
      $display("PASS mvr_distance_scaler_tb");
    end else begin
      $display("FAIL mvr_distance_scaler_tb");
    end
    $finish;
  end

endmodule
