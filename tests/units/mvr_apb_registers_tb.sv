// ============================================================================
// mvr_apb_registers_tb.sv -- Unit testbench of the APB registers and commit
// ============================================================================
`timescale 1ns/1ps
module mvr_apb_registers_tb;
  import mvr_pkg::*;

  logic apb_clk = 0, core_clk = 0;
  real apb_half = 5.013;
  initial void'($value$plusargs("apb_half=%f", apb_half));
  always #(apb_half) apb_clk = !apb_clk;
  always #0.5 core_clk = !core_clk;

  logic apb_rst_n = 0, core_rst_n = 0;
  logic apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready, apb_pslverr;

  logic [1:0][15:0] active_current_poc, active_collocated_poc, active_lambda;
  logic [1:0][2:0] active_reference_count;
  logic [1:0][MAX_REFERENCES-1:0][15:0] active_reference_poc;
  logic [1:0][MAX_REFERENCES-1:0] active_reference_long_term;
  logic [1:0] field_start_copy = 0;
  logic core_idle = 1, status_result_late = 0, status_decided_unexpected = 0;
  logic bist_request, bist_active, bist_done, bist_fail, bist_refused, bist_select, bist_hold;
  logic [7:0] bist_address;
  logic bist_read, bist_write, bist_pattern, bist_compare, bist_expect;
  logic [12:0] bist_error = 0;

  mvr_apb_registers dut (.*);
  mvr_memory_bist u_bist (.clk(core_clk), .rst_n(core_rst_n), .*);

  int errors = 0;
  task automatic check(bit c, string what);
    if (!c) begin errors++; $display("FAIL %s at %0t", what, $time); end
  endtask

  // ---- APB master with one-wait-state check -----------------------------------
  logic [31:0] read_data;
  logic        read_error;
  task automatic access(bit write, logic [11:0] address, logic [31:0] data);
    @(negedge apb_clk);
    apb_psel = 1; apb_penable = 0; apb_pwrite = write; apb_paddr = address; apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1;
    check(apb_pready === 0, $sformatf("pready low in first access cycle (%h)", address));
    @(negedge apb_clk);
    check(apb_pready === 1, $sformatf("pready high in second access cycle (%h)", address));
    read_data = apb_prdata;
    read_error = apb_pslverr;
    @(posedge apb_clk);
    #0.1;
    apb_psel = 0; apb_penable = 0;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, bit refused = 0);
    access(1, address, data);
    check(read_error === refused, $sformatf("write %h = %h pslverr %b, expected %b", address, data, read_error, refused));
  endtask

  task automatic read(logic [11:0] address, logic [31:0] expected, bit refused = 0, logic [31:0] mask = '1);
    access(0, address, 0);
    check(read_error === refused, $sformatf("read %h pslverr %b, expected %b", address, read_error, refused));
    if (!refused) check((read_data & mask) === (expected & mask), $sformatf("read %h = %h, expected %h", address, read_data, expected));
  endtask

  function automatic logic [11:0] channel_address(int c, int offset);
    return 12'h100 + 12'(c * 'h40) + 12'(offset);
  endfunction

  // ---- Shadow bank model ------------------------------------------------------
  typedef struct {
    logic [15:0] current_poc, collocated_poc, lambda;
    logic [2:0]  count;
    logic [15:0] reference_poc [MAX_REFERENCES];
    logic        long_term [MAX_REFERENCES];
  } bank_t;
  bank_t shadow [2];

  task automatic fill_bank(int c, int seed);
    shadow[c].current_poc    = 16'(seed * 7 + 3);
    shadow[c].collocated_poc = 16'(-seed);
    shadow[c].lambda         = 16'(seed * 31);
    shadow[c].count          = 3'(1 + seed % 6);
    for (int r = 0; r < MAX_REFERENCES; r++) begin
      shadow[c].reference_poc[r] = 16'(seed * 100 + r);
      shadow[c].long_term[r]     = 1'((seed + r) % 2);
    end
    write(channel_address(c, 'h04), {16'hFFFF, shadow[c].current_poc});
    write(channel_address(c, 'h08), {16'hABCD, shadow[c].collocated_poc});
    write(channel_address(c, 'h0C), {29'h1, shadow[c].count});
    write(channel_address(c, 'h10), {16'h5555, shadow[c].lambda});
    for (int r = 0; r < MAX_REFERENCES; r++)
      write(channel_address(c, 'h20 + 4 * r), {15'h7FFF, shadow[c].long_term[r], shadow[c].reference_poc[r]});
  endtask

  task automatic check_shadow(int c);
    read(channel_address(c, 'h04), {16'h0, shadow[c].current_poc});
    read(channel_address(c, 'h08), {16'h0, shadow[c].collocated_poc});
    read(channel_address(c, 'h0C), {29'h0, shadow[c].count});
    read(channel_address(c, 'h10), {16'h0, shadow[c].lambda});
    for (int r = 0; r < MAX_REFERENCES; r++)
      read(channel_address(c, 'h20 + 4 * r), {15'h0, shadow[c].long_term[r], shadow[c].reference_poc[r]});
  endtask

  function automatic bit active_matches(int c);
    bit ok = (active_current_poc[c] === shadow[c].current_poc) && (active_collocated_poc[c] === shadow[c].collocated_poc) &&
             (active_lambda[c] === shadow[c].lambda) && (active_reference_count[c] === shadow[c].count);
    for (int r = 0; r < MAX_REFERENCES; r++)
      ok = ok && (active_reference_poc[c][r] === shadow[c].reference_poc[r]) && (active_reference_long_term[c][r] === shadow[c].long_term[r]);
    return ok;
  endfunction

  // ---- Core side helpers ------------------------------------------------------
  task automatic field_start(int c);
    @(negedge core_clk);
    field_start_copy[c] = 1;
    @(negedge core_clk);
    field_start_copy[c] = 0;
  endtask

  task automatic core_reset(int cycles = 16);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic apb_reset(int cycles = 4);
    @(negedge apb_clk);
    apb_rst_n = 0;
    repeat (cycles) @(negedge apb_clk);
    apb_rst_n = 1;
  endtask

  task automatic pulse(ref logic signal);
    @(negedge core_clk);
    signal = 1;
    @(negedge core_clk);
    signal = 0;
  endtask

  // Field starts until COMMIT reads 0
  task automatic finish_commit(int c, int limit = 40);
    int n;
    n = 0;
    do begin
      field_start(c);
      read(channel_address(c, 0), 0, 0, 32'h0);
      n++;
    end while (read_data[0] !== 0 && n < limit);
    check(read_data[0] === 0, $sformatf("commit %0d completes", c));
  endtask

  // The acknowledge crosses twice, so COMMIT reads 0 a few APB cycles after
  // the copy.
  task automatic wait_commit_clear(int c);
    int n;
    n = 0;
    do begin
      read(channel_address(c, 0), 0, 0, 32'h0);
      n++;
    end while (read_data[0] !== 0 && n < 4);
    check(read_data[0] === 0, $sformatf("COMMIT %0d reads 0 within %0d reads", c, n));
  endtask

  // Status levels cross into the APB domain in two cycles
  task automatic settle();
    repeat (3) @(negedge apb_clk);
  endtask

  int copies = 0;
  always @(posedge core_clk) if (dut.copy[0]) copies++;
  int copy_histogram [4] = '{0, 0, 0, 0};

  logic [1:0][15:0] held_current;
  logic [11:0] unlisted [14] = '{12'h00C, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h138, 12'h13C, 12'h154, 12'h17C, 12'h180, 12'h1C0, 12'h200, 12'h800, 12'hFFC};
  int n;

  initial begin
    // ---- Reset and first access -------------------------------------------------
    repeat (3) @(negedge apb_clk);
    // No transfer is taken in reset
    apb_psel = 1; apb_penable = 0; apb_paddr = 0;
    @(negedge apb_clk); apb_penable = 1;
    repeat (3) begin @(negedge apb_clk); check(apb_pready === 0, "no pready in reset"); end
    apb_psel = 0; apb_penable = 0;
    fork
      begin repeat (20) @(negedge core_clk); core_rst_n = 1; end
      begin repeat (4) @(negedge apb_clk); apb_rst_n = 1; end
    join
    read(12'h000, 32'h4D56_5201);
    read(12'h003, 32'h4D56_5201);
    read(12'h004, 32'h0000_0001);

    // ---- Map and unlisted addresses ---------------------------------------------
    foreach (unlisted[i]) begin
      read(unlisted[i], 0, 1);
      write(unlisted[i], 32'hFFFF_FFFF, 1);
    end
    write(12'h000, 32'h0);
    read(12'h000, 32'h4D56_5201);
    fill_bank(0, 5);
    fill_bank(1, 9);
    check_shadow(0);
    check_shadow(1);

    // ---- REFERENCE_COUNT range --------------------------------------------------
    write(channel_address(0, 'h0C), 32'h0, 1);
    write(channel_address(0, 'h0C), 32'h7, 1);
    write(channel_address(0, 'h0C), 32'hFFFF_FFF8, 1);
    read(channel_address(0, 'h0C), {29'h0, shadow[0].count});
    for (int n = 1; n <= 6; n++) begin
      write(channel_address(1, 'h0C), 32'(n));
      read(channel_address(1, 'h0C), 32'(n));
    end
    write(channel_address(1, 'h0C), {29'h0, shadow[1].count});

    // ---- Commit handshake -------------------------------------------------------
    field_start(0);
    read(channel_address(0, 0), 0);
    write(channel_address(0, 0), 32'h0);
    read(channel_address(0, 0), 0);
    write(channel_address(0, 0), 32'h1);
    read(channel_address(0, 0), 1);
    write(channel_address(0, 0), 32'h1, 1);
    write(channel_address(0, 0), 32'h0, 1);
    write(channel_address(0, 'h04), 32'h1234, 1);
    write(channel_address(0, 'h24), 32'h1234, 1);
    write(channel_address(0, 'h0C), 32'h7, 1);
    check_shadow(0);
    write(channel_address(1, 'h04), {16'h0, shadow[1].current_poc});
    repeat (20) @(negedge core_clk);
    read(channel_address(0, 0), 1);
    field_start(1);
    repeat (10) @(negedge core_clk);
    read(channel_address(0, 0), 1);
    field_start(0);
    check(active_matches(0), "channel 0 copied at its field start");
    wait_commit_clear(0);
    write(channel_address(0, 'h04), 32'h0077);
    shadow[0].current_poc = 16'h0077;
    repeat (20) @(negedge core_clk);
    check(active_current_poc[0] == 16'(5 * 7 + 3), "active bank unchanged by a later shadow write");
    field_start(0);
    check(active_current_poc[0] == 16'(5 * 7 + 3), "no copy without commit");
    write(channel_address(1, 0), 32'h1);
    finish_commit(1);
    check(active_matches(1), "channel 1 copied");
    write(channel_address(0, 0), 32'h1);
    finish_commit(0);
    check(active_matches(0), "channel 0 copied again");

    // ---- Core reset alone at each point of the handshake ------------------------
    for (int delay = 0; delay < 40; delay++) begin
      copies = 0;
      shadow[0].current_poc = 16'(1000 + delay);
      write(channel_address(0, 'h04), {16'h0, shadow[0].current_poc});
      write(channel_address(0, 0), 32'h1);
      fork
        field_start(0);
        begin
          repeat (delay) @(negedge core_clk);
          core_reset(16);
        end
      join
      @(negedge core_clk);
      finish_commit(0);
      check(active_matches(0), $sformatf("copy survives a core reset %0d cycles after the field start", delay));
      copy_histogram[copies > 3 ? 3 : copies]++;
    end
    $display("core reset sweep: copies per commit 0:%0d 1:%0d 2:%0d 3+:%0d", copy_histogram[0], copy_histogram[1], copy_histogram[2], copy_histogram[3]);
    // Pending commit waits through a core reset
    held_current = active_current_poc;
    shadow[0].current_poc = 16'h4444;
    write(channel_address(0, 'h04), 32'h4444);
    write(channel_address(0, 0), 32'h1);
    core_reset(16);
    repeat (30) @(negedge core_clk);
    read(channel_address(0, 0), 1);
    check(active_current_poc[0] == held_current[0], "no copy before the field start");
    finish_commit(0);
    check(active_matches(0), "pending commit copied after a core reset");

    // ---- APB reset alone --------------------------------------------------------
    write(channel_address(1, 0), 32'h1);
    held_current = active_current_poc;
    write(channel_address(1, 'h04), 32'h0, 1);
    apb_reset(4);
    read(channel_address(1, 0), 0);
    check_shadow(1);
    field_start(1);
    repeat (5) @(negedge core_clk);
    check(active_current_poc[1] == held_current[1], "APB reset drops a commit not yet copied");
    check_shadow(0);

    // ---- Sticky status ----------------------------------------------------------
    pulse(status_result_late);
    settle();
    read(12'h004, 32'h0000_0003);
    pulse(status_decided_unexpected);
    settle();
    read(12'h004, 32'h0000_0007);
    write(12'h004, 32'h0000_0002);
    read(12'h004, 32'h0000_0001);
    pulse(status_decided_unexpected);
    settle();
    read(12'h004, 32'h0000_0005);
    write(12'h004, 32'hFFFF_FFF9);
    read(12'h004, 32'h0000_0005);
    write(12'h004, 32'h0000_0004);
    read(12'h004, 32'h0000_0001);
    pulse(status_result_late);
    settle();
    apb_reset(4);
    read(12'h004, 32'h0000_0003);
    core_reset(16);
    read(12'h004, 32'h0000_0001);
    core_idle = 0;
    repeat (3) @(negedge apb_clk);
    read(12'h004, 32'h0000_0000);

    // ---- BIST start -------------------------------------------------------------
    write(12'h008, 32'h1, 1);
    read(12'h008, 32'h0);
    write(12'h008, 32'h0);
    core_idle = 1;
    repeat (3) @(negedge apb_clk);
    write(12'h008, 32'h1);
    read(12'h008, 32'h1, 0, 32'h1);
    begin
      n = 0;
      do begin read(12'h008, 0); n++; end while (read_data[0] && n < 10);
    end
    check(read_data == 0, "START clears on the answer");
    read(12'h004, 32'h0000_0009);
    wait (bist_done);
    repeat (3) @(negedge apb_clk);
    read(12'h004, 32'h0000_0019);
    write(12'h008, 32'h1, 0);
    write(12'h008, 32'h1, 1);
    repeat (4) @(negedge apb_clk);
    read(12'h004, 32'h0000_0049);
    read(12'h008, 32'h0);
    core_reset(16);
    read(12'h004, 32'h0000_0041);

    // Failing memory, answer kept through a core reset
    bist_error = 13'h0008;
    write(12'h008, 32'h1);
    wait (bist_done);
    repeat (3) @(negedge apb_clk);
    read(12'h004, 32'h0000_0039);
    core_reset(16);
    bist_error = 0;
    read(12'h004, 32'h0000_0031);

    // Refused when traffic arrives after the write
    fork
      write(12'h008, 32'h1);
      begin
        do @(posedge apb_clk); while (!(apb_psel && apb_penable));
        #0.1 core_idle = 0;
      end
    join
    repeat (4) @(negedge apb_clk);
    read(12'h004, 32'h0000_0040);
    read(12'h008, 32'h0);
    check(!bist_active, "no BIST after a refusal");
    core_idle = 1;
    repeat (3) @(negedge apb_clk);

    // START pending across a core reset
    write(12'h008, 32'h1);
    core_reset(16);
    repeat (6) @(negedge apb_clk);
    read(12'h004, 32'h0000_0009);
    // APB reset alone during the BIST clears only the answer
    apb_reset(4);
    read(12'h004, 32'h0000_0009);
    wait (bist_done);
    repeat (3) @(negedge apb_clk);
    read(12'h004, 32'h0000_0009);
    core_reset(16);
    read(12'h004, 32'h0000_0001);

    // START while a BIST is active, then a core reset before the refusal
    write(12'h008, 32'h1);
    wait (bist_done);
    fork
      write(12'h008, 32'h1);
      begin
        do @(posedge apb_clk); while (!(apb_psel && apb_penable));
        #0.1 core_rst_n = 0;
        repeat (16) @(negedge core_clk);
        core_rst_n = 1;
      end
    join
    n = 0;
    do begin read(12'h008, 0, 0, 32'h0); n++; end while (read_data[0] && n < 10);
    check(read_data == 0, "START answered by the BIST that the core reset let start");
    read(12'h004, 32'h0000_0009);
    wait (bist_done);
    settle();
    read(12'h004, 32'h0000_0019);
    core_reset(16);

    // ---- Access in the first cycle after each reset -----------------------------
    apb_reset(4);
    apb_psel = 1; apb_penable = 0; apb_pwrite = 0; apb_paddr = 12'h000;
    @(negedge apb_clk); apb_penable = 1;
    check(apb_pready === 0, "first access after APB reset, first cycle");
    @(negedge apb_clk);
    check(apb_pready === 1 && apb_prdata == 32'h4D56_5201 && !apb_pslverr, "first access after APB reset");
    @(posedge apb_clk) #0.1 apb_psel = 0; apb_penable = 0;

    if (errors == 0) $display("UNIT PASS"); else $display("UNIT FAIL %0d", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("UNIT FAIL watchdog");
    $finish;
  end
endmodule
