// ============================================================================
// cleome_mvr.sv -- Cleome-MVR top level
// ============================================================================
module cleome_mvr
  import mvr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,
  input  logic                 scan_clk,
  input  logic                 test_mode,
  input  logic                 test_se,
  // Scan chains are stitched into the netlist after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          test_si,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          test_so,
  output logic                 test_phase,

  input  logic                 source_valid,
  output logic                 source_ready,
  input  logic [127:0]         source_data,
  input  logic                 source_channel,
  input  logic [6:0]           source_x,
  input  logic [5:0]           source_y,
  input  logic                 source_field_start,

  output logic                 fetch_valid,
  input  logic                 fetch_ready,
  output logic                 fetch_channel,
  output logic [2:0]           fetch_reference,
  output logic                 fetch_engine,
  output logic [15:0]          fetch_x,
  output logic [15:0]          fetch_y,
  output logic [TAG_WIDTH-1:0] fetch_tag,

  input  logic                 window_valid,
  output logic                 window_ready,
  input  logic [127:0]         window_data,
  input  logic [TAG_WIDTH-1:0] window_tag,

  input  logic                 band_valid,
  output logic [1:0]           band_ready,
  input  logic                 band_channel,
  input  logic [5:0]           band_row,
  input  logic [6:0]           band_x,
  input  logic [63:0]          band_data,

  input  logic                 decided_valid,
  output logic                 decided_ready,
  input  logic                 decided_channel,
  input  logic [63:0]          decided_data,

  output logic                 result_due,
  output logic                 result_valid,
  input  logic                 result_ready,
  output logic                 result_channel,
  output logic [6:0]           result_x,
  output logic [5:0]           result_y,
  output logic [2:0]           result_reference,
  output logic                 result_last,
  output logic [15:0]          result_mv_x,
  output logic [15:0]          result_mv_y,
  output logic                 result_index,
  output logic [SAD_WIDTH-1:0] result_sad,
  output logic [COST_WIDTH-1:0] result_cost,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr
);

  localparam int GROUP_WIDTH = $clog2(HORIZONTAL_GROUPS);

  // --------------------------------------------------------------------------
  // Clocks, resets and scan enables
  // --------------------------------------------------------------------------
  logic [3:0] shift_clk;
  logic [3:0] shift_enable;
  logic [3:0] group_clock;
  logic       apb_clock;
  logic       core_reset_n;
  logic       apb_reset_n;

  mvr_shift_clock_divider u_shift_clock_divider (
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .test_se      (test_se),
    .shift_clk    (shift_clk),
    .shift_enable (shift_enable),
    .test_phase   (test_phase)
  );

  mvr_clock_mux u_group_clock_mux0 (
    .clock_function (core_clk),
    .clock_test     (shift_clk[0]),
    .select         (test_mode),
    .clock_out      (group_clock[0])
  );

  mvr_clock_mux u_group_clock_mux1 (
    .clock_function (core_clk),
    .clock_test     (shift_clk[1]),
    .select         (test_mode),
    .clock_out      (group_clock[1])
  );

  mvr_clock_mux u_group_clock_mux2 (
    .clock_function (core_clk),
    .clock_test     (shift_clk[2]),
    .select         (test_mode),
    .clock_out      (group_clock[2])
  );

  mvr_clock_mux u_group_clock_mux3 (
    .clock_function (core_clk),
    .clock_test     (shift_clk[3]),
    .select         (test_mode),
    .clock_out      (group_clock[3])
  );

  mvr_clock_mux u_apb_clock_mux (
    .clock_function (apb_clk),
    .clock_test     (shift_clk[3]),
    .select         (test_mode),
    .clock_out      (apb_clock)
  );

  mvr_reset_synchronizer u_core_reset_synchronizer (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  mvr_reset_synchronizer u_apb_reset_synchronizer (
    .clk         (apb_clk),
    .async_rst_n (apb_rst_n),
    .test_mode   (test_mode),
    .rst_n       (apb_reset_n)
  );

  assign test_so = '0;

  // --------------------------------------------------------------------------
  // Internal signals
  // --------------------------------------------------------------------------
  logic                                              source_ready_unit;
  logic                                              window_ready_unit;
  logic [1:0]                                        band_ready_unit;
  logic                                              decided_ready_unit;
  logic                                              apb_pready_unit;

  logic [1:0]                                        region_ready;
  logic [1:0][1:0]                                   region_slot;
  logic [1:0][6:0]                                   region_x;
  logic [1:0][5:0]                                   region_y;
  logic [1:0]                                        region_field_start;
  logic [1:0]                                        region_release;
  logic                                              source_write_enable;
  logic [6:0]                                        source_write_address;
  logic [127:0]                                      source_write_data;
  logic                                              source_idle;

  logic                                              fill_start;
  logic                                              fill_channel;
  logic [2:0]                                        fill_reference;
  logic                                              fill_half;
  logic [1:0][15:0]                                  fill_x;
  logic [1:0][15:0]                                  fill_y;
  logic                                              fill_done;
  logic [1:0]                                        window_write_enable;
  logic [6:0]                                        window_write_address;
  logic                                              window_write_side;
  logic [127:0]                                      window_write_data;
  logic                                              window_idle;

  logic                                              build_start;
  logic                                              build_channel;
  logic [6:0]                                        build_x;
  logic [5:0]                                        build_y;
  logic [15:0]                                       build_current_poc;
  logic [15:0]                                       build_collocated_poc;
  logic [15:0]                                       build_target_poc;
  logic                                              build_target_long_term;
  logic                                              build_done;
  logic [1:0][15:0]                                  build_mvp_x;
  logic [1:0][15:0]                                  build_mvp_y;

  logic                                              neighbour_request;
  logic                                              neighbour_channel;
  logic [6:0]                                        neighbour_x;
  logic [5:0]                                        neighbour_y;
  logic                                              neighbour_valid;
  logic [63:0]                                       neighbour_a1;
  logic [63:0]                                       neighbour_b0;
  logic [63:0]                                       neighbour_b1;
  logic [63:0]                                       neighbour_b2;
  logic [63:0]                                       neighbour_col;

  logic                                              scale_start;
  logic [15:0]                                       scale_mv_x;
  logic [15:0]                                       scale_mv_y;
  logic [16:0]                                       scale_td;
  logic [16:0]                                       scale_tb;
  logic                                              scale_done;
  logic [15:0]                                       scale_result_x;
  logic [15:0]                                       scale_result_y;

  logic                                              region_begin;
  logic                                              region_begin_channel;
  logic [6:0]                                        region_begin_x;
  logic [5:0]                                        region_begin_y;
  logic                                              region_built;
  logic                                              region_built_channel;
  logic [1:0]                                        decided_received;
  logic                                              decided_unexpected;
  logic                                              vector_idle;

  logic [1:0]                                        band_ram_enable;
  logic [1:0]                                        band_ram_write;
  logic [1:0][7:0]                                   band_ram_address;
  logic [1:0][63:0]                                  band_ram_write_data;
  logic [1:0][63:0]                                  band_ram_read_data;
  logic                                              above_ram_enable;
  logic                                              above_ram_write;
  logic [7:0]                                        above_ram_address;
  logic [63:0]                                       above_ram_write_data;
  logic [63:0]                                       above_ram_read_data;

  logic                                              window_read_enable;
  logic [6:0]                                        window_read_address;
  logic                                              source_read_enable;
  logic [6:0]                                        source_read_address;
  logic                                              read_valid;
  logic [GROUP_WIDTH-1:0]                            read_group;
  logic                                              read_first_row;
  logic                                              read_last_row;
  logic [1:0][255:0]                                 window_words;
  logic [127:0]                                      source_row;
  logic [1:0]                                        sad_valid;
  logic [1:0][POSITIONS_PER_CYCLE*SAD_WIDTH-1:0]     sad;
  logic                                              search_start;
  logic                                              search_accept;
  logic                                              batch_start;
  logic [2:0]                                        batch_dy;
  logic [GROUP_WIDTH-1:0]                            batch_group;
  logic [1:0][15:0]                                  job_mvp_x;
  logic [1:0][15:0]                                  job_mvp_y;
  logic [1:0][15:0]                                  job_pred_x;
  logic [1:0][15:0]                                  job_pred_y;
  logic [15:0]                                       job_lambda;
  logic                                              job_channel;
  logic [6:0]                                        job_x;
  logic [5:0]                                        job_y;
  logic [2:0]                                        job_reference;
  logic                                              job_last;
  logic                                              result_late;

  logic [1:0][15:0]                                  active_current_poc;
  logic [1:0][15:0]                                  active_collocated_poc;
  logic [1:0][2:0]                                   active_reference_count;
  logic [1:0][MAX_REFERENCES-1:0][15:0]              active_reference_poc;
  logic [1:0][MAX_REFERENCES-1:0]                    active_reference_long_term;
  logic [1:0][15:0]                                  active_lambda;
  logic [1:0]                                        field_start_copy;
  logic                                              core_idle;

  logic                                              bist_request;
  logic                                              bist_select;
  logic                                              bist_hold;
  logic                                              bist_active;
  logic                                              bist_done;
  logic                                              bist_fail;
  logic                                              bist_refused;
  logic [7:0]                                        bist_address;
  logic                                              bist_read;
  logic                                              bist_write;
  logic                                              bist_pattern;
  logic                                              bist_compare;
  logic                                              bist_expect;
  logic [12:0]                                       bist_error;

  // --------------------------------------------------------------------------
  // Port readies
  // --------------------------------------------------------------------------
  // The synchronized reset is asserted before the first clock edge in reset,
  // so these gates close the ports while the ready flops still hold.
  assign source_ready  = source_ready_unit && core_reset_n;
  assign window_ready  = window_ready_unit && core_reset_n;
  assign band_ready    = band_ready_unit & {2{core_reset_n}};
  assign decided_ready = decided_ready_unit && core_reset_n;
  assign apb_pready    = apb_pready_unit && apb_reset_n;

  // --------------------------------------------------------------------------
  // Group 2: intake, sequencing and rate
  // --------------------------------------------------------------------------
  mvr_source_intake u_source_intake (
    .clk                  (group_clock[2]),
    .rst_n                (core_reset_n),
    .bist_hold            (bist_hold),
    .source_valid         (source_valid),
    .source_ready         (source_ready_unit),
    .source_data          (source_data),
    .source_channel       (source_channel),
    .source_x             (source_x),
    .source_y             (source_y),
    .source_field_start   (source_field_start),
    .region_ready         (region_ready),
    .region_slot          (region_slot),
    .region_x             (region_x),
    .region_y             (region_y),
    .region_field_start   (region_field_start),
    .region_release       (region_release),
    .source_write_enable  (source_write_enable),
    .source_write_address (source_write_address),
    .source_write_data    (source_write_data),
    .source_idle          (source_idle)
  );

  mvr_window_intake u_window_intake (
    .clk                  (group_clock[2]),
    .rst_n                (core_reset_n),
    .bist_hold            (bist_hold),
    .fetch_valid          (fetch_valid),
    .fetch_ready          (fetch_ready),
    .fetch_channel        (fetch_channel),
    .fetch_reference      (fetch_reference),
    .fetch_engine         (fetch_engine),
    .fetch_x              (fetch_x),
    .fetch_y              (fetch_y),
    .fetch_tag            (fetch_tag),
    .window_valid         (window_valid),
    .window_ready         (window_ready_unit),
    .window_data          (window_data),
    .window_tag           (window_tag),
    .fill_start           (fill_start),
    .fill_channel         (fill_channel),
    .fill_reference       (fill_reference),
    .fill_half            (fill_half),
    .fill_x               (fill_x),
    .fill_y               (fill_y),
    .fill_done            (fill_done),
    .window_write_enable  (window_write_enable),
    .window_write_address (window_write_address),
    .window_write_side    (window_write_side),
    .window_write_data    (window_write_data),
    .window_idle          (window_idle)
  );

  mvr_region_sequencer u_region_sequencer (
    .clk                        (group_clock[2]),
    .rst_n                      (core_reset_n),
    .region_ready               (region_ready),
    .region_slot                (region_slot),
    .region_x                   (region_x),
    .region_y                   (region_y),
    .region_field_start         (region_field_start),
    .region_release             (region_release),
    .active_current_poc         (active_current_poc),
    .active_collocated_poc      (active_collocated_poc),
    .active_reference_count     (active_reference_count),
    .active_reference_poc       (active_reference_poc),
    .active_reference_long_term (active_reference_long_term),
    .active_lambda              (active_lambda),
    .field_start_copy           (field_start_copy),
    .build_start                (build_start),
    .build_channel              (build_channel),
    .build_x                    (build_x),
    .build_y                    (build_y),
    .build_current_poc          (build_current_poc),
    .build_collocated_poc       (build_collocated_poc),
    .build_target_poc           (build_target_poc),
    .build_target_long_term     (build_target_long_term),
    .build_done                 (build_done),
    .build_mvp_x                (build_mvp_x),
    .build_mvp_y                (build_mvp_y),
    .region_begin               (region_begin),
    .region_begin_channel       (region_begin_channel),
    .region_begin_x             (region_begin_x),
    .region_begin_y             (region_begin_y),
    .region_built               (region_built),
    .region_built_channel       (region_built_channel),
    .decided_received           (decided_received),
    .fill_start                 (fill_start),
    .fill_channel               (fill_channel),
    .fill_reference             (fill_reference),
    .fill_half                  (fill_half),
    .fill_x                     (fill_x),
    .fill_y                     (fill_y),
    .fill_done                  (fill_done),
    .window_read_enable         (window_read_enable),
    .window_read_address        (window_read_address),
    .source_read_enable         (source_read_enable),
    .source_read_address        (source_read_address),
    .read_valid                 (read_valid),
    .read_group                 (read_group),
    .read_first_row             (read_first_row),
    .read_last_row              (read_last_row),
    .search_start               (search_start),
    .batch_start                (batch_start),
    .batch_dy                   (batch_dy),
    .batch_group                (batch_group),
    .search_accept              (search_accept),
    .result_due                 (result_due),
    .job_mvp_x                  (job_mvp_x),
    .job_mvp_y                  (job_mvp_y),
    .job_pred_x                 (job_pred_x),
    .job_pred_y                 (job_pred_y),
    .job_lambda                 (job_lambda),
    .job_channel                (job_channel),
    .job_x                      (job_x),
    .job_y                      (job_y),
    .job_reference              (job_reference),
    .job_last                   (job_last),
    .source_idle                (source_idle),
    .window_idle                (window_idle),
    .vector_idle                (vector_idle),
    .core_idle                  (core_idle)
  );

  mvr_rate_unit u_rate_unit (
    .clk              (group_clock[2]),
    .rst_n            (core_reset_n),
    .search_start     (search_start),
    .search_accept    (search_accept),
    .batch_start      (batch_start),
    .batch_dy         (batch_dy),
    .batch_group      (batch_group),
    .job_mvp_x        (job_mvp_x),
    .job_mvp_y        (job_mvp_y),
    .job_pred_x       (job_pred_x),
    .job_pred_y       (job_pred_y),
    .job_lambda       (job_lambda),
    .job_channel      (job_channel),
    .job_x            (job_x),
    .job_y            (job_y),
    .job_reference    (job_reference),
    .job_last         (job_last),
    .sad_valid        (sad_valid),
    .sad              (sad),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_channel   (result_channel),
    .result_x         (result_x),
    .result_y         (result_y),
    .result_reference (result_reference),
    .result_last      (result_last),
    .result_mv_x      (result_mv_x),
    .result_mv_y      (result_mv_y),
    .result_index     (result_index),
    .result_sad       (result_sad),
    .result_cost      (result_cost),
    .result_late      (result_late)
  );

  // --------------------------------------------------------------------------
  // Source banks, group 2
  // --------------------------------------------------------------------------
  mvr_regfile_128x64 u_source_bank_left (
    .clk           (group_clock[2]),
    .shift_hold    (shift_enable[2]),
    .bist_select   (bist_select),
    .bist_address  (bist_address),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_pattern  (bist_pattern),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_error    (bist_error[8]),
    .read_enable   (source_read_enable),
    .read_address  (source_read_address),
    .read_data     (source_row[63:0]),
    .write_enable  (source_write_enable),
    .write_address (source_write_address),
    .write_data    (source_write_data[63:0])
  );

  mvr_regfile_128x64 u_source_bank_right (
    .clk           (group_clock[2]),
    .shift_hold    (shift_enable[2]),
    .bist_select   (bist_select),
    .bist_address  (bist_address),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_pattern  (bist_pattern),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_error    (bist_error[9]),
    .read_enable   (source_read_enable),
    .read_address  (source_read_address),
    .read_data     (source_row[127:64]),
    .write_enable  (source_write_enable),
    .write_address (source_write_address),
    .write_data    (source_write_data[127:64])
  );

  // --------------------------------------------------------------------------
  // Engines and window banks, groups 0 and 1
  // --------------------------------------------------------------------------
  // Side 0 writes banks 0 and 1, side 1 banks 2 and 3. The lower bank of a
  // side takes bits 63:0 of the beat.
  logic [1:0][3:0] window_bank_write;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      window_bank_write[e] = {4{window_write_enable[e]}} & (window_write_side ? 4'b1100 : 4'b0011);
    end
  end

  mvr_sad_engine u_sad_engine_e0 (
    .clk            (group_clock[0]),
    .rst_n          (core_reset_n),
    .read_valid     (read_valid),
    .read_group     (read_group),
    .read_first_row (read_first_row),
    .read_last_row  (read_last_row),
    .window_words   (window_words[0]),
    .source_row     (source_row),
    .sad_valid      (sad_valid[0]),
    .sad            (sad[0])
  );

  mvr_regfile_128x64 u_window_bank_e0_b0 (
    .clk           (group_clock[0]),
    .shift_hold    (shift_enable[0]),
    .bist_select   (bist_select),
    .bist_address  (bist_address),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_pattern  (bist_pattern),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_error    (bist_error[0]),
    .read_enable   (window_read_enable),
    .read_address  (window_read_address),
    .read_data     (window_words[0][63:0]),
    .write_enable  (window_bank_write[0][0]),
    .write_address (window_write_address),
    .write_data    (window_write_data[63:0])
  );

  mvr_regfile_128x64 u_window_bank_e0_b1 (
    .clk           (group_clock[0]),
    .shift_hold    (shift_enable[0]),
    .bist_select   (bist_select),
    .bist_address  (bist_address),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_pattern  (bist_pattern),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_error    (bist_error[1]),
    .read_enable   (window_read_enable),
    .read_address  (window_read_address),
    .read_data     (window_words[0][127:64]),
    .write_enable  (window_bank_write[0][1]),
    .write_address (window_write_address),
    .write_data    (window_write_data[127:64])
  );

  mvr_regfile_128x64 u_window_bank_e0_b2 (
    .clk           (group_clock[0]),
    .shift_hold    (shift_enable[0]),
    .bist_select   (bist_select),
    .bist_address  (bist_address),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_pattern  (bist_pattern),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_error    (bist_error[2]),
    .read_enable   (window_read_enable),
    .read_address  (window_read_address),
    .read_data     (window_words[0][191:128]),
    .write_enable  (window_bank_write[0][2]),
    .write_address (window_write_address),
    .write_data    (window_write_data[63:0])
  );

  mvr_regfile_128x64 u_window_bank_e0_b3 (
    .clk           (group_clock[0]),
    .shift_hold    (shift_enable[0]),
    .bist_select   (bist_select),
    .bist_address  (bist_address),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_pattern  (bist_pattern),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_error    (bist_error[3]),
    .read_enable   (window_read_enable),
    .read_address  (window_read_address),
    .read_data     (window_words[0][255:192]),
    .write_enable  (window_bank_write[0][3]),
    .write_address (window_write_address),
    .write_data    (window_write_data[127:64])
  );

  mvr_sad_engine u_sad_engine_e1 (
    .clk            (group_clock[1]),
    .rst_n          (core_reset_n),
    .read_valid     (read_valid),
    .read_group     (read_group),
    .read_first_row (read_first_row),
    .read_last_row  (read_last_row),
    .window_words   (window_words[1]),
    .source_row     (source_row),
    .sad_valid      (sad_valid[1]),
    .sad            (sad[1])
  );

  mvr_regfile_128x64 u_window_bank_e1_b0 (
    .clk           (group_clock[1]),
    .shift_hold    (shift_enable[1]),
    .bist_select   (bist_select),
    .bist_address  (bist_address),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_pattern  (bist_pattern),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_error    (bist_error[4]),
    .read_enable   (window_read_enable),
    .read_address  (window_read_address),
    .read_data     (window_words[1][63:0]),
    .write_enable  (window_bank_write[1][0]),
    .write_address (window_write_address),
    .write_data    (window_write_data[63:0])
  );

  mvr_regfile_128x64 u_window_bank_e1_b1 (
    .clk           (group_clock[1]),
    .shift_hold    (shift_enable[1]),
    .bist_select   (bist_select),
    .bist_address  (bist_address),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_pattern  (bist_pattern),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_error    (bist_error[5]),
    .read_enable   (window_read_enable),
    .read_address  (window_read_address),
    .read_data     (window_words[1][127:64]),
    .write_enable  (window_bank_write[1][1]),
    .write_address (window_write_address),
    .write_data    (window_write_data[127:64])
  );

  mvr_regfile_128x64 u_window_bank_e1_b2 (
    .clk           (group_clock[1]),
    .shift_hold    (shift_enable[1]),
    .bist_select   (bist_select),
    .bist_address  (bist_address),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_pattern  (bist_pattern),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_error    (bist_error[6]),
    .read_enable   (window_read_enable),
    .read_address  (window_read_address),
    .read_data     (window_words[1][191:128]),
    .write_enable  (window_bank_write[1][2]),
    .write_address (window_write_address),
    .write_data    (window_write_data[63:0])
  );

  mvr_regfile_128x64 u_window_bank_e1_b3 (
    .clk           (group_clock[1]),
    .shift_hold    (shift_enable[1]),
    .bist_select   (bist_select),
    .bist_address  (bist_address),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_pattern  (bist_pattern),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_error    (bist_error[7]),
    .read_enable   (window_read_enable),
    .read_address  (window_read_address),
    .read_data     (window_words[1][255:192]),
    .write_enable  (window_bank_write[1][3]),
    .write_address (window_write_address),
    .write_data    (window_write_data[127:64])
  );

  // --------------------------------------------------------------------------
  // Group 3: vectors, predictors, registers and BIST
  // --------------------------------------------------------------------------
  mvr_vector_store u_vector_store (
    .clk                  (group_clock[3]),
    .rst_n                (core_reset_n),
    .bist_hold            (bist_hold),
    .band_valid           (band_valid),
    .band_ready           (band_ready_unit),
    .band_channel         (band_channel),
    .band_row             (band_row),
    .band_x               (band_x),
    .band_data            (band_data),
    .decided_valid        (decided_valid),
    .decided_ready        (decided_ready_unit),
    .decided_channel      (decided_channel),
    .decided_data         (decided_data),
    .region_begin         (region_begin),
    .region_begin_channel (region_begin_channel),
    .region_begin_x       (region_begin_x),
    .region_begin_y       (region_begin_y),
    .region_built         (region_built),
    .region_built_channel (region_built_channel),
    .neighbour_request    (neighbour_request),
    .neighbour_channel    (neighbour_channel),
    .neighbour_x          (neighbour_x),
    .neighbour_y          (neighbour_y),
    .neighbour_valid      (neighbour_valid),
    .neighbour_a1         (neighbour_a1),
    .neighbour_b0         (neighbour_b0),
    .neighbour_b1         (neighbour_b1),
    .neighbour_b2         (neighbour_b2),
    .neighbour_col        (neighbour_col),
    .decided_received     (decided_received),
    .decided_unexpected   (decided_unexpected),
    .vector_idle          (vector_idle),
    .band_ram_enable      (band_ram_enable),
    .band_ram_write       (band_ram_write),
    .band_ram_address     (band_ram_address),
    .band_ram_write_data  (band_ram_write_data),
    .band_ram_read_data   (band_ram_read_data),
    .above_ram_enable     (above_ram_enable),
    .above_ram_write      (above_ram_write),
    .above_ram_address    (above_ram_address),
    .above_ram_write_data (above_ram_write_data),
    .above_ram_read_data  (above_ram_read_data)
  );

  mvr_ram_256x64 u_band_ram_c0 (
    .clk          (group_clock[3]),
    .shift_hold   (shift_enable[3]),
    .bist_select  (bist_select),
    .bist_address (bist_address),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[10]),
    .enable       (band_ram_enable[0]),
    .write_enable (band_ram_write[0]),
    .address      (band_ram_address[0]),
    .write_data   (band_ram_write_data[0]),
    .read_data    (band_ram_read_data[0])
  );

  mvr_ram_256x64 u_band_ram_c1 (
    .clk          (group_clock[3]),
    .shift_hold   (shift_enable[3]),
    .bist_select  (bist_select),
    .bist_address (bist_address),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[11]),
    .enable       (band_ram_enable[1]),
    .write_enable (band_ram_write[1]),
    .address      (band_ram_address[1]),
    .write_data   (band_ram_write_data[1]),
    .read_data    (band_ram_read_data[1])
  );

  mvr_ram_256x64 u_above_ram (
    .clk          (group_clock[3]),
    .shift_hold   (shift_enable[3]),
    .bist_select  (bist_select),
    .bist_address (bist_address),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[12]),
    .enable       (above_ram_enable),
    .write_enable (above_ram_write),
    .address      (above_ram_address),
    .write_data   (above_ram_write_data),
    .read_data    (above_ram_read_data)
  );

  mvr_candidate_builder u_candidate_builder (
    .clk                    (group_clock[3]),
    .rst_n                  (core_reset_n),
    .build_start            (build_start),
    .build_channel          (build_channel),
    .build_x                (build_x),
    .build_y                (build_y),
    .build_current_poc      (build_current_poc),
    .build_collocated_poc   (build_collocated_poc),
    .build_target_poc       (build_target_poc),
    .build_target_long_term (build_target_long_term),
    .build_done             (build_done),
    .build_mvp_x            (build_mvp_x),
    .build_mvp_y            (build_mvp_y),
    .neighbour_request      (neighbour_request),
    .neighbour_channel      (neighbour_channel),
    .neighbour_x            (neighbour_x),
    .neighbour_y            (neighbour_y),
    .neighbour_valid        (neighbour_valid),
    .neighbour_a1           (neighbour_a1),
    .neighbour_b0           (neighbour_b0),
    .neighbour_b1           (neighbour_b1),
    .neighbour_b2           (neighbour_b2),
    .neighbour_col          (neighbour_col),
    .scale_start            (scale_start),
    .scale_mv_x             (scale_mv_x),
    .scale_mv_y             (scale_mv_y),
    .scale_td               (scale_td),
    .scale_tb               (scale_tb),
    .scale_done             (scale_done),
    .scale_result_x         (scale_result_x),
    .scale_result_y         (scale_result_y)
  );

  mvr_distance_scaler u_distance_scaler (
    .clk            (group_clock[3]),
    .rst_n          (core_reset_n),
    .scale_start    (scale_start),
    .scale_mv_x     (scale_mv_x),
    .scale_mv_y     (scale_mv_y),
    .scale_td       (scale_td),
    .scale_tb       (scale_tb),
    .scale_done     (scale_done),
    .scale_result_x (scale_result_x),
    .scale_result_y (scale_result_y)
  );

  mvr_apb_registers u_apb_registers (
    .apb_clk                    (apb_clock),
    .apb_rst_n                  (apb_reset_n),
    .apb_psel                   (apb_psel),
    .apb_penable                (apb_penable),
    .apb_pwrite                 (apb_pwrite),
    .apb_paddr                  (apb_paddr),
    .apb_pwdata                 (apb_pwdata),
    .apb_prdata                 (apb_prdata),
    .apb_pready                 (apb_pready_unit),
    .apb_pslverr                (apb_pslverr),
    .core_clk                   (group_clock[3]),
    .core_rst_n                 (core_reset_n),
    .active_current_poc         (active_current_poc),
    .active_collocated_poc      (active_collocated_poc),
    .active_reference_count     (active_reference_count),
    .active_reference_poc       (active_reference_poc),
    .active_reference_long_term (active_reference_long_term),
    .active_lambda              (active_lambda),
    .field_start_copy           (field_start_copy),
    .core_idle                  (core_idle),
    .status_result_late         (result_late),
    .status_decided_unexpected  (decided_unexpected),
    .bist_request               (bist_request),
    .bist_active                (bist_active),
    .bist_done                  (bist_done),
    .bist_fail                  (bist_fail),
    .bist_refused               (bist_refused)
  );

  mvr_memory_bist u_memory_bist (
    .clk          (group_clock[3]),
    .rst_n        (core_reset_n),
    .bist_request (bist_request),
    .core_idle    (core_idle),
    .bist_select  (bist_select),
    .bist_hold    (bist_hold),
    .bist_active  (bist_active),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_refused (bist_refused),
    .bist_address (bist_address),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error)
  );

endmodule
