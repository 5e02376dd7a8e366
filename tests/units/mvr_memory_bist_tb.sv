// ============================================================================
// mvr_memory_bist_tb.sv -- Unit testbench of the BIST and memory wrappers
// ============================================================================
`timescale 1ns/1ps
module mvr_memory_bist_tb;
  logic clk = 0;
  always #0.5 clk = !clk;

  logic rst_n = 0;
  logic bist_request = 0, core_idle = 1;
  logic bist_select, bist_hold, bist_active, bist_done, bist_fail, bist_refused;
  logic [7:0] bist_address;
  logic bist_read, bist_write, bist_pattern, bist_compare, bist_expect;
  logic [12:0] bist_error;
  logic shift_hold = 0;
  int errors = 0;

  mvr_memory_bist dut (.*);

  // ---- Memories ---------------------------------------------------------------
  logic        f_read_enable [10];
  logic [6:0]  f_read_address [10];
  logic [63:0] f_read_data [10];
  logic        f_write_enable [10];
  logic [6:0]  f_write_address [10];
  logic [63:0] f_write_data [10];
  logic        r_enable [3];
  logic        r_write_enable [3];
  logic [7:0]  r_address [3];
  logic [63:0] r_write_data [3];
  logic [63:0] r_read_data [3];

  for (genvar i = 0; i < 10; i++) begin : g_rf
    mvr_regfile_128x64 u_rf (
      .clk, .shift_hold, .bist_select, .bist_address, .bist_read, .bist_write, .bist_pattern,
      .bist_compare, .bist_expect, .bist_error(bist_error[i]),
      .read_enable(f_read_enable[i]), .read_address(f_read_address[i]), .read_data(f_read_data[i]),
      .write_enable(f_write_enable[i]), .write_address(f_write_address[i]), .write_data(f_write_data[i]));
  end
  for (genvar i = 0; i < 3; i++) begin : g_ram
    mvr_ram_256x64 u_ram (
      .clk, .shift_hold, .bist_select, .bist_address, .bist_read, .bist_write, .bist_pattern,
      .bist_compare, .bist_expect, .bist_error(bist_error[10 + i]),
      .enable(r_enable[i]), .write_enable(r_write_enable[i]), .address(r_address[i]),
      .write_data(r_write_data[i]), .read_data(r_read_data[i]));
  end

  event check_zero;
  logic [12:0] nonzero;
  for (genvar i = 0; i < 10; i++) begin : g_rf_zero
    always @(check_zero) begin
      nonzero[i] = 0;
      for (int a = 0; a < 128; a++) if (g_rf[i].u_rf.u_macro.memory[a] != 0) nonzero[i] = 1;
    end
  end
  for (genvar i = 0; i < 3; i++) begin : g_ram_zero
    always @(check_zero) begin
      nonzero[10 + i] = 0;
      for (int a = 0; a < 256; a++) if (g_ram[i].u_ram.u_macro.memory[a] != 0) nonzero[10 + i] = 1;
    end
  end

  task automatic check(bit c, string what);
    if (!c) begin errors++; $display("FAIL %s at %0t", what, $time); end
  endtask

  // ---- Expected March C- operations -------------------------------------------
  typedef struct packed { logic write; logic read; logic [7:0] address; logic value; } op_t;
  op_t expected [$];
  op_t observed [$];
  task automatic build_expected();
    expected.delete();
    for (int a = 0; a < 256; a++) expected.push_back('{1, 0, a, 0});
    for (int a = 0; a < 256; a++) begin expected.push_back('{0, 1, a, 0}); expected.push_back('{1, 0, a, 1}); end
    for (int a = 0; a < 256; a++) begin expected.push_back('{0, 1, a, 1}); expected.push_back('{1, 0, a, 0}); end
    for (int a = 255; a >= 0; a--) begin expected.push_back('{0, 1, a, 0}); expected.push_back('{1, 0, a, 1}); end
    for (int a = 255; a >= 0; a--) begin expected.push_back('{0, 1, a, 1}); expected.push_back('{1, 0, a, 0}); end
    for (int a = 0; a < 256; a++) expected.push_back('{0, 1, a, 0});
  endtask

  // ---- Bus monitor ------------------------------------------------------------
  logic last_read; logic last_value;
  always @(posedge clk) begin
    if (bist_read || bist_write) begin
      check(!(bist_read && bist_write), "read and write in one cycle");
      observed.push_back('{bist_write, bist_read, bist_address, bist_write ? bist_pattern : !dut.element[0]});
    end
    if (rst_n) check(bist_compare == last_read, "compare follows read");
    if (rst_n && last_read) check(bist_expect == last_value, "expect matches read");
    last_read = rst_n && bist_read;
    last_value = !dut.element[0];
  end

  int start_cycle, done_cycle, cycle = 0;
  always @(posedge clk) cycle++;

  task automatic reset_core();
    rst_n = 0; bist_request = 0;
    repeat (16) @(negedge clk);
    rst_n = 1;
    @(negedge clk);
  endtask

  task automatic run_bist(logic expect_fail, string label, int corrupt = 0);
    observed.delete();
    bist_request = 1;
    #0.1 check(bist_hold && !bist_active, {label, ": readies held as the request arrives"});
    repeat (2) begin
      @(negedge clk);
      check(bist_hold && !bist_active && !bist_refused, {label, ": readies held while the core is judged"});
    end
    @(negedge clk);
    check(bist_active && bist_select && bist_hold && !bist_refused, {label, ": started"});
    start_cycle = cycle;
    fork
      begin
        if (corrupt == 1) begin
          // Stuck-at-1 data bit of one register file from element 3
          wait (dut.element == 3'd3);
          force g_rf[4].u_rf.u_macro.rdata_out[17] = 1'b1;
        end else if (corrupt == 2) begin
          // One RAM word flips between the w1 of element 1 and the r1 of element 2
          wait (dut.element == 3'd2);
          @(negedge clk);
          g_ram[1].u_ram.u_macro.memory[200] = 64'hFFFF_FFFF_FFFF_FFFE;
        end
      end
    join_none
    while (!bist_done) begin
      @(negedge clk);
      if (cycle - start_cycle > 4000) begin check(0, {label, ": timeout"}); break; end
    end
    release g_rf[4].u_rf.u_macro.rdata_out[17];
    done_cycle = cycle;
    $display("%s: done after %0d cycles, fail %0d, errors %b", label, done_cycle - start_cycle, bist_fail, bist_error);
    check(bist_fail == expect_fail, {label, ": fail bit"});
    check(observed.size() == expected.size(), $sformatf("%s: %0d ops", label, observed.size()));
    for (int i = 0; i < expected.size() && i < observed.size(); i++)
      if (observed[i] != expected[i]) begin
        check(0, $sformatf("%s: op %0d is %p, expected %p", label, i, observed[i], expected[i]));
        break;
      end
    if (!expect_fail) begin
      // Every word left at zero
      -> check_zero;
      #0.1;
      check(nonzero == 0, $sformatf("%s: memories left at zero (%b)", label, nonzero));
    end
    bist_request = 0;
    repeat (5) @(negedge clk);
    check(bist_active && bist_done, {label, ": stays in BIST until core reset"});
  endtask

  initial begin
    for (int i = 0; i < 10; i++) begin
      f_read_enable[i] = 0; f_write_enable[i] = 0; f_read_address[i] = 0; f_write_address[i] = 0; f_write_data[i] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      r_enable[i] = 0; r_write_enable[i] = 0; r_address[i] = 0; r_write_data[i] = 0;
    end
    build_expected();
    reset_core();

    // ---- Functional path and shift hold -----------------------------------------
    f_write_enable[2] = 1; f_write_address[2] = 7'd33; f_write_data[2] = 64'h0123_4567_89AB_CDEF;
    r_enable[0] = 1; r_write_enable[0] = 1; r_address[0] = 8'd190; r_write_data[0] = 64'hDEAD_BEEF_0000_0001;
    @(negedge clk);
    f_write_enable[2] = 0; f_read_enable[2] = 1; f_read_address[2] = 7'd33; r_write_enable[0] = 0;
    @(negedge clk);
    check(f_read_data[2] == 64'h0123_4567_89AB_CDEF, "regfile functional read");
    check(r_read_data[0] == 64'hDEAD_BEEF_0000_0001, "ram functional read");
    shift_hold = 1; f_read_enable[2] = 0;
    f_write_enable[2] = 1; f_write_data[2] = 64'h1; r_write_enable[0] = 1; r_write_data[0] = 64'h2;
    @(negedge clk);
    f_write_enable[2] = 0; r_write_enable[0] = 0; shift_hold = 0; f_read_enable[2] = 1;
    @(negedge clk);
    check(f_read_data[2] == 64'h0123_4567_89AB_CDEF, "regfile write held off in shift");
    check(r_read_data[0] == 64'hDEAD_BEEF_0000_0001, "ram write held off in shift");
    f_read_enable[2] = 0; r_enable[0] = 0;

    // ---- Refusal while busy -----------------------------------------------------
    core_idle = 0;
    bist_request = 1;
    repeat (2) @(negedge clk);
    check(bist_hold && !bist_refused && !bist_active, "readies held while a busy core is judged");
    @(negedge clk);
    check(bist_refused && !bist_active && !bist_hold, "refused when busy, readies released");
    core_idle = 1;
    repeat (3) @(negedge clk);
    check(bist_refused && !bist_active, "refusal held while request high");
    bist_request = 0;
    repeat (2) @(negedge clk);
    check(!bist_refused, "refusal cleared with request");

    // ---- Core busy by the decision ----------------------------------------------
    // A beat taken as the readies fall makes the core busy two edges later
    bist_request = 1;
    @(negedge clk);
    core_idle = 0;
    repeat (2) @(negedge clk);
    check(bist_refused && !bist_active && !bist_hold, "refused when busy at the decision");
    bist_request = 0;
    core_idle = 1;
    repeat (2) @(negedge clk);
    check(!bist_refused && !bist_hold, "refusal cleared with request");

    // ---- Good memories ----------------------------------------------------------
    run_bist(0, "good");
    // Request while active is refused
    bist_request = 1;
    repeat (3) @(negedge clk);
    check(bist_refused && bist_active && bist_hold, "refused while active");
    bist_request = 0;
    repeat (2) @(negedge clk);

    // ---- Core reset ends the BIST -----------------------------------------------
    reset_core();
    check(!bist_active && !bist_done && !bist_fail && bist_error == 0, "core reset ends BIST");

    run_bist(1, "stuck bit", 1);
    check(bist_error == 13'b0_0000_0001_0000, "only register file 4 reports an error");
    reset_core();
    run_bist(1, "flipped word", 2);
    check(bist_error == 13'b0_1000_0000_0000, "only RAM 1 reports an error");

    // ---- Core reset in mid-BIST -------------------------------------------------
    reset_core();
    bist_request = 1;
    repeat (300) @(negedge clk);
    check(bist_active && !bist_done, "running");
    reset_core();
    check(!bist_active && !bist_select && !bist_read && !bist_write, "reset in mid-BIST stops it");

    if (errors == 0) $display("UNIT PASS"); else $display("UNIT FAIL %0d", errors);
    $finish;
  end
endmodule
