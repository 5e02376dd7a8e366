// ============================================================================
// fourstate_tb.sv -- known control outputs after reset, netlist
// ============================================================================
`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CORE_PERIOD   = 1.0;
  localparam real APB_PERIOD    = 10.0;
  localparam int  CORE_RESET    = 16 + 4;
  localparam int  APB_RESET     = 4 + 2;
  localparam int  CHECK_CYCLES  = 200;
  localparam real SAMPLE_DELAY  = 0.1;
  localparam      ID_VALUE      = 32'h4D56_5201;
  localparam int  CONTROL_COUNT = 11;

  // ---- Stimulus -------------------------------------------------------------
  logic          core_clk           = 1'b0;
  logic          core_rst_n;
  logic          apb_clk            = 1'b0;
  logic          apb_rst_n          = 1'b0;
  logic          scan_clk           = 1'b0;
  logic          test_mode          = 1'b0;
  logic          test_se            = 1'b0;
  logic [15:0]   test_si            = '0;
  logic          source_valid       = 1'b0;
  logic [127:0]  source_data        = '0;
  logic          source_channel     = 1'b0;
  logic [6:0]    source_x           = '0;
  logic [5:0]    source_y           = '0;
  logic          source_field_start = 1'b0;
  logic          fetch_ready        = 1'b1;
  logic          window_valid       = 1'b0;
  logic [127:0]  window_data        = '0;
  logic [3:0]    window_tag         = '0;
  logic          band_valid         = 1'b0;
  logic          band_channel       = 1'b0;
  logic [5:0]    band_row           = '0;
  logic [6:0]    band_x             = '0;
  logic [63:0]   band_data          = '0;
  logic          decided_valid      = 1'b0;
  logic          decided_channel    = 1'b0;
  logic [63:0]   decided_data       = '0;
  logic          result_ready       = 1'b1;
  logic          apb_psel           = 1'b0;
  logic          apb_penable        = 1'b0;
  logic          apb_pwrite         = 1'b0;
  logic [11:0]   apb_paddr          = '0;
  logic [31:0]   apb_pwdata         = '0;

  // ---- Responses ------------------------------------------------------------
  wire  [15:0]   test_so;
  wire           test_phase;
  wire           source_ready;
  wire           fetch_valid;
  wire           fetch_channel;
  wire  [2:0]    fetch_reference;
  wire           fetch_engine;
  wire  [15:0]   fetch_x;
  wire  [15:0]   fetch_y;
  wire  [3:0]    fetch_tag;
  wire           window_ready;
  wire  [1:0]    band_ready;
  wire           decided_ready;
  wire           result_due;
  wire           result_valid;
  wire           result_channel;
  wire  [6:0]    result_x;
  wire  [5:0]    result_y;
  wire  [2:0]    result_reference;
  wire           result_last;
  wire  [15:0]   result_mv_x;
  wire  [15:0]   result_mv_y;
  wire           result_index;
  wire  [15:0]   result_sad;
  wire  [19:0]   result_cost;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;

  // ---- Device ---------------------------------------------------------------
  cleome_mvr dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .test_se            (test_se),
    .test_si            (test_si),
    .test_so            (test_so),
    .test_phase         (test_phase),
    .source_valid       (source_valid),
    .source_ready       (source_ready),
    .source_data        (source_data),
    .source_channel     (source_channel),
    .source_x           (source_x),
    .source_y           (source_y),
    .source_field_start (source_field_start),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_channel      (fetch_channel),
    .fetch_reference    (fetch_reference),
    .fetch_engine       (fetch_engine),
    .fetch_x            (fetch_x),
    .fetch_y            (fetch_y),
    .fetch_tag          (fetch_tag),
    .window_valid       (window_valid),
    .window_ready       (window_ready),
    .window_data        (window_data),
    .window_tag         (window_tag),
    .band_valid         (band_valid),
    .band_ready         (band_ready),
    .band_channel       (band_channel),
    .band_row           (band_row),
    .band_x             (band_x),
    .band_data          (band_data),
    .decided_valid      (decided_valid),
    .decided_ready      (decided_ready),
    .decided_channel    (decided_channel),
    .decided_data       (decided_data),
    .result_due         (result_due),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_channel     (result_channel),
    .result_x           (result_x),
    .result_y           (result_y),
    .result_reference   (result_reference),
    .result_last        (result_last),
    .result_mv_x        (result_mv_x),
    .result_mv_y        (result_mv_y),
    .result_index       (result_index),
    .result_sad         (result_sad),
    .result_cost        (result_cost),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr)
  );

  // ---- Clocks ---------------------------------------------------------------
  // Both start at time 0, so every apb_clk edge is also a core_clk edge and
  // one sample after each core_clk edge sees both domains settled.
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;

  // ---- Control outputs ------------------------------------------------------
  wire [CONTROL_COUNT-1:0] control = {
    source_ready, window_ready, band_ready, decided_ready, fetch_valid,
    result_valid, result_due, apb_pready, apb_pslverr, test_phase
  };

  function automatic string control_name(int bit_index);
    case (bit_index)
      10:      return "source_ready";
      9:       return "window_ready";
      8:       return "band_ready[1]";
      7:       return "band_ready[0]";
      6:       return "decided_ready";
      5:       return "fetch_valid";
      4:       return "result_valid";
      3:       return "result_due";
      2:       return "apb_pready";
      1:       return "apb_pslverr";
      default: return "test_phase";
    endcase
  endfunction

  // ---- Checks ---------------------------------------------------------------
  bit    checking = 1'b0;
  int    failures = 0;
  string first_offender = "";
  real   first_unknown [CONTROL_COUNT];

  initial begin
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      first_unknown[index] = -1.0;
    end
  end

  task automatic fail(input string message);
    failures++;
    if (first_offender == "") begin
      first_offender = message;
    end
  endtask

  always @(core_clk) begin
    if (checking) begin
      #(SAMPLE_DELAY);
      for (int index = CONTROL_COUNT - 1; index >= 0; index--) begin
        if ($isunknown(control[index]) && first_unknown[index] < 0.0) begin
          first_unknown[index] = $realtime;
          fail($sformatf("%s = %b at %0.1f ns", control_name(index), control[index],
                         $realtime));
        end
      end
    end
  end

  // ---- APB read -------------------------------------------------------------
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          output logic error);
    @(posedge apb_clk);
    #(SAMPLE_DELAY);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;

    @(posedge apb_clk);
    #(SAMPLE_DELAY);
    apb_penable = 1'b1;

    // Sampled mid-cycle, the value that the next rising edge takes
    do begin
      @(negedge apb_clk);
    end while (apb_pready !== 1'b1);
    data  = apb_prdata;
    error = apb_pslverr;

    @(posedge apb_clk);
    #(SAMPLE_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ---- Sequence -------------------------------------------------------------
  logic [31:0] id_data;
  logic        id_error;
  bit          core_reset_skipped;

  initial begin
    // Set here rather than at the declaration, because a 0 that is then
    // overwritten at time 0 can reach the synchronizer as a reset pulse.
    core_reset_skipped = $test$plusargs("no_core_reset");
    core_rst_n         = core_reset_skipped;

    // Release away from the edges of either clock
    fork
      begin
        #(CORE_RESET * CORE_PERIOD + CORE_PERIOD / 4.0);
        core_rst_n = 1'b1;
        checking   = 1'b1;
      end
      begin
        #(APB_RESET * APB_PERIOD + APB_PERIOD / 4.0);
        apb_rst_n = 1'b1;
      end
    join

    fork
      begin
        #(CHECK_CYCLES * CORE_PERIOD);
      end
      begin
        repeat (4) @(posedge apb_clk);
        apb_read(12'h000, id_data, id_error);
        if ($isunknown(id_data)) begin
          fail($sformatf("apb_prdata = %h reading ID", id_data));
        end else if (id_data !== ID_VALUE) begin
          fail($sformatf("apb_prdata = %h reading ID, expected %h", id_data, ID_VALUE));
        end
        if (id_error !== 1'b0) begin
          fail($sformatf("apb_pslverr = %b reading ID", id_error));
        end
        $display("ID read %h, pslverr %b", id_data, id_error);
      end
    join
    checking = 1'b0;

    // ---- Summary ------------------------------------------------------------
    for (int index = CONTROL_COUNT - 1; index >= 0; index--) begin
      if (first_unknown[index] < 0.0) begin
        $display("%-14s known, %b at the end", control_name(index), control[index]);
      end else begin
        $display("%-14s unknown from %0.1f ns", control_name(index), first_unknown[index]);
      end
    end
    if (core_reset_skipped) begin
      $display("core_rst_n was never asserted");
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d: %s", failures, first_offender);
    end
    $finish;
  end

  // ---- Watchdog -------------------------------------------------------------
  initial begin
    #2000;
    $display("FOURSTATE FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
