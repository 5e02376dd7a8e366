// ============================================================================
// mvr_apb_registers.sv -- Cleome-MVR APB registers, commit and status
// ============================================================================
module mvr_apb_registers
  import mvr_pkg::*;
(
  input  logic                                 apb_clk,
  input  logic                                 apb_rst_n,
  input  logic                                 apb_psel,
  input  logic                                 apb_penable,
  input  logic                                 apb_pwrite,
  // Address bits 1 and 0 and write data above bit 16 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                          apb_paddr,
  input  logic [31:0]                          apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                          apb_prdata,
  output logic                                 apb_pready,
  output logic                                 apb_pslverr,

  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  output logic [1:0][15:0]                     active_current_poc,
  output logic [1:0][15:0]                     active_collocated_poc,
  output logic [1:0][2:0]                      active_reference_count,
  output logic [1:0][MAX_REFERENCES-1:0][15:0] active_reference_poc,
  output logic [1:0][MAX_REFERENCES-1:0]       active_reference_long_term,
  output logic [1:0][15:0]                     active_lambda,
  input  logic [1:0]                           field_start_copy,
  input  logic                                 core_idle,
  input  logic                                 status_result_late,
  input  logic                                 status_decided_unexpected,
  output logic                                 bist_request,
  input  logic                                 bist_active,
  input  logic                                 bist_done,
  input  logic                                 bist_fail,
  input  logic                                 bist_refused
);

  localparam logic [31:0] ID_VALUE = 32'h4D56_5201;

  // ---- Register offsets -------------------------------------------------------
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_STATUS       = 10'h001;
  localparam logic [9:0] WORD_BIST_CONTROL = 10'h002;
  localparam logic [3:0] OFFSET_COMMIT     = 4'h0;
  localparam logic [3:0] OFFSET_CURRENT    = 4'h1;
  localparam logic [3:0] OFFSET_COLLOCATED = 4'h2;
  localparam logic [3:0] OFFSET_COUNT      = 4'h3;
  localparam logic [3:0] OFFSET_LAMBDA     = 4'h4;

  // ---- APB domain state -------------------------------------------------------
  logic [1:0][15:0]                     shadow_current_poc;
  logic [1:0][15:0]                     shadow_collocated_poc;
  logic [1:0][2:0]                      shadow_reference_count;
  logic [1:0][MAX_REFERENCES-1:0][15:0] shadow_reference_poc;
  logic [1:0][MAX_REFERENCES-1:0]       shadow_reference_long_term;
  logic [1:0][15:0]                     shadow_lambda;
  logic [1:0]                           commit_request;
  logic                                 clear_toggle;
  logic                                 start_request;
  logic                                 active_at_start;
  logic                                 monitoring;
  logic                                 status_done;
  logic                                 status_fail;
  logic                                 status_refused;

  // ---- Core domain state ------------------------------------------------------
  logic [1:0]                           commit_request_core;
  logic [1:0]                           commit_acknowledge;
  logic [1:0]                           copy;
  logic                                 clear_toggle_core;
  logic                                 clear_toggle_previous;
  logic                                 clear_sticky;
  logic                                 result_late_sticky;
  logic                                 decided_unexpected_sticky;

  // ---- Core levels seen in the APB domain -------------------------------------
  logic [1:0]                           commit_acknowledge_apb;
  logic                                 idle_apb;
  logic                                 active_apb;
  logic                                 done_apb;
  logic                                 fail_apb;
  logic                                 refused_apb;
  logic                                 result_late_apb;
  logic                                 decided_unexpected_apb;

  // =============================================================================
  // APB domain
  // =============================================================================

  logic                            access;
  logic                            write_access;
  logic [9:0]                      word;
  logic                            select_id;
  logic                            select_status;
  logic                            select_bist;
  logic                            channel_block;
  logic                            channel;
  logic [3:0]                      offset;
  logic [2:0]                      reference;
  logic                            select_commit;
  logic                            select_current;
  logic                            select_collocated;
  logic                            select_count;
  logic                            select_lambda;
  logic                            select_reference;
  logic                            select_shadow;
  logic [1:0]                      locked;
  logic                            start_reads;
  logic                            count_invalid;
  logic                            refuse;
  logic                            write_ok;
  logic                            start_accept;
  logic [MAX_REFERENCES-1:0][15:0] channel_reference_poc;
  logic [MAX_REFERENCES-1:0]       channel_long_term;
  logic [31:0]                     read_value;

  // ---- Address decode ---------------------------------------------------------
  // pready is low in the first access cycle, so that cycle does the work
  assign access       = apb_psel && apb_penable && !apb_pready;
  assign write_access = access && apb_pwrite;

  assign word          = apb_paddr[11:2];
  assign select_id     = (word == WORD_ID);
  assign select_status = (word == WORD_STATUS);
  assign select_bist   = (word == WORD_BIST_CONTROL);
  assign channel_block = (apb_paddr[11:7] == 5'b0_0010);
  assign channel       = apb_paddr[6];
  assign offset        = apb_paddr[5:2];
  assign reference     = offset[2:0];

  assign select_commit     = channel_block && (offset == OFFSET_COMMIT);
  assign select_current    = channel_block && (offset == OFFSET_CURRENT);
  assign select_collocated = channel_block && (offset == OFFSET_COLLOCATED);
  assign select_count      = channel_block && (offset == OFFSET_COUNT);
  assign select_lambda     = channel_block && (offset == OFFSET_LAMBDA);
  assign select_reference  = channel_block && offset[3] && (reference < 3'(MAX_REFERENCES));
  assign select_shadow     = select_current || select_collocated || select_count || select_lambda || select_reference;

  // ---- Refusals ---------------------------------------------------------------
  // COMMIT and START read 1 until the far side has also dropped its answer,
  // so a new request never meets a stale acknowledge or refusal.
  assign locked        = commit_request | commit_acknowledge_apb;
  assign start_reads   = start_request || refused_apb;
  assign count_invalid = (apb_pwdata[2:0] == 3'd0) || (apb_pwdata[2:0] == 3'd7);

  always_comb begin
    refuse = !(select_id || select_status || select_bist || select_commit || select_shadow);
    if (apb_pwrite) begin
      if ((select_commit || select_shadow) && locked[channel]) begin
        refuse = 1'b1;
      end
      if (select_count && count_invalid) begin
        refuse = 1'b1;
      end
      if (select_bist && apb_pwdata[0] && (!idle_apb || start_reads)) begin
        refuse = 1'b1;
      end
    end
  end

  assign write_ok     = write_access && !refuse;
  assign start_accept = write_ok && select_bist && apb_pwdata[0];

  // ---- Shadow banks -----------------------------------------------------------
  // No reset: the banks keep their values through both resets
  always_ff @(posedge apb_clk) begin
    if (write_ok && select_current) begin
      shadow_current_poc[channel] <= apb_pwdata[15:0];
    end
    if (write_ok && select_collocated) begin
      shadow_collocated_poc[channel] <= apb_pwdata[15:0];
    end
    if (write_ok && select_count) begin
      shadow_reference_count[channel] <= apb_pwdata[2:0];
    end
    if (write_ok && select_lambda) begin
      shadow_lambda[channel] <= apb_pwdata[15:0];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_channel
    for (genvar r = 0; r < MAX_REFERENCES; r++) begin : g_reference
      always_ff @(posedge apb_clk) begin
        if (write_ok && select_reference && (channel == 1'(c)) && (reference == 3'(r))) begin
          shadow_reference_poc[c][r]       <= apb_pwdata[15:0];
          shadow_reference_long_term[c][r] <= apb_pwdata[16];
        end
      end
    end
  end

  // ---- Commit requests --------------------------------------------------------
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      commit_request <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (write_ok && select_commit && (channel == 1'(c)) && apb_pwdata[0]) begin
          commit_request[c] <= 1'b1;
        end else if (commit_acknowledge_apb[c]) begin
          commit_request[c] <= 1'b0;
        end
      end
    end
  end

  // ---- Sticky status clear ----------------------------------------------------
  // No reset, because an APB reset alone must not clear the core's sticky
  // bits. Each STATUS write of 1 to bit 1 or 2 toggles it once.
  always_ff @(posedge apb_clk) begin
    if (write_ok && select_status && (apb_pwdata[1] || apb_pwdata[2])) begin
      clear_toggle <= !clear_toggle;
    end
  end

  // ---- BIST start and answer --------------------------------------------------
  // A BIST that was already active at the start does not answer it, so its
  // level is ignored until it falls.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      start_request   <= 1'b0;
      active_at_start <= 1'b0;
      monitoring      <= 1'b0;
      status_done     <= 1'b0;
      status_fail     <= 1'b0;
      status_refused  <= 1'b0;
    end else if (start_accept) begin
      start_request   <= 1'b1;
      active_at_start <= active_apb;
      monitoring      <= 1'b0;
      status_done     <= 1'b0;
      status_fail     <= 1'b0;
      status_refused  <= 1'b0;
    end else begin
      if (!active_apb) begin
        active_at_start <= 1'b0;
      end

      if (start_request && refused_apb) begin
        start_request  <= 1'b0;
        status_refused <= 1'b1;
      end else if (start_request && active_apb && !active_at_start) begin
        start_request <= 1'b0;
        monitoring    <= 1'b1;
      end

      if (monitoring && done_apb) begin
        status_done <= 1'b1;
      end
      if (monitoring && fail_apb) begin
        status_fail <= 1'b1;
      end
    end
  end

  assign channel_reference_poc = shadow_reference_poc[channel];
  assign channel_long_term     = shadow_reference_long_term[channel];

  // ---- Read data --------------------------------------------------------------
  always_comb begin
    read_value = 32'd0;
    if (select_id) begin
      read_value = ID_VALUE;
    end else if (select_status) begin
      read_value[6:0] = {status_refused, status_fail, status_done, active_apb,
                         decided_unexpected_apb, result_late_apb, idle_apb};
    end else if (select_bist) begin
      read_value[0] = start_reads;
    end else if (select_commit) begin
      read_value[0] = locked[channel];
    end else if (select_current) begin
      read_value[15:0] = shadow_current_poc[channel];
    end else if (select_collocated) begin
      read_value[15:0] = shadow_collocated_poc[channel];
    end else if (select_count) begin
      read_value[2:0] = shadow_reference_count[channel];
    end else if (select_lambda) begin
      read_value[15:0] = shadow_lambda[channel];
    end else if (select_reference) begin
      read_value[16:0] = {channel_long_term[reference], channel_reference_poc[reference]};
    end
  end

  // ---- Response ---------------------------------------------------------------
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= access;
      apb_pslverr <= access && refuse;
      if (access) begin
        apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      end
    end
  end

  mvr_synchronizer #(.WIDTH(9)) u_to_apb (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  ({commit_acknowledge, core_idle, bist_active, bist_done, bist_fail, bist_refused,
                result_late_sticky, decided_unexpected_sticky}),
    .data_out ({commit_acknowledge_apb, idle_apb, active_apb, done_apb, fail_apb, refused_apb,
                result_late_apb, decided_unexpected_apb})
  );

  // =============================================================================
  // Core domain
  // =============================================================================

  mvr_synchronizer #(.WIDTH(4)) u_to_core (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  ({commit_request, start_request, clear_toggle}),
    .data_out ({commit_request_core, bist_request, clear_toggle_core})
  );

  // ---- Commit copy ------------------------------------------------------------
  // The shadow bank is locked from the COMMIT write until the acknowledge
  // has dropped, so it is stable when the synchronized request enables the
  // copy, and a repeated copy while the acknowledge is high changes nothing.
  // A core reset clears the acknowledge, so a request that the APB side has
  // not yet seen acknowledged is copied again at the next field start.
  assign copy = field_start_copy & commit_request_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      commit_acknowledge <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (copy[c]) begin
          commit_acknowledge[c] <= 1'b1;
        end else if (!commit_request_core[c]) begin
          commit_acknowledge[c] <= 1'b0;
        end
      end
    end
  end

  // ---- Active banks -----------------------------------------------------------
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (copy[c]) begin
        active_current_poc[c]         <= shadow_current_poc[c];
        active_collocated_poc[c]      <= shadow_collocated_poc[c];
        active_reference_count[c]     <= shadow_reference_count[c];
        active_reference_poc[c]       <= shadow_reference_poc[c];
        active_reference_long_term[c] <= shadow_reference_long_term[c];
        active_lambda[c]              <= shadow_lambda[c];
      end
    end
  end

  // ---- Sticky status ----------------------------------------------------------
  // A pulse in the cycle of a clear wins, so no event is lost
  assign clear_sticky = clear_toggle_core ^ clear_toggle_previous;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_toggle_previous     <= 1'b0;
      result_late_sticky        <= 1'b0;
      decided_unexpected_sticky <= 1'b0;
    end else begin
      clear_toggle_previous <= clear_toggle_core;

      if (status_result_late) begin
        result_late_sticky <= 1'b1;
      end else if (clear_sticky) begin
        result_late_sticky <= 1'b0;
      end

      if (status_decided_unexpected) begin
        decided_unexpected_sticky <= 1'b1;
      end else if (clear_sticky) begin
        decided_unexpected_sticky <= 1'b0;
      end
    end
  end

endmodule
