// ============================================================================
// mvr_region_sequencer.sv -- Region order, bank halves and search reads
// ============================================================================
module mvr_region_sequencer
  import mvr_pkg::*;
#(
  parameter int GROUP_WIDTH = $clog2(HORIZONTAL_GROUPS)
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [1:0]                  region_ready,
  input  logic [1:0][1:0]             region_slot,
  input  logic [1:0][6:0]             region_x,
  input  logic [1:0][5:0]             region_y,
  input  logic [1:0]                  region_field_start,
  output logic [1:0]                  region_release,

  input  logic [1:0][15:0]            active_current_poc,
  input  logic [1:0][15:0]            active_collocated_poc,
  input  logic [1:0][2:0]             active_reference_count,
  input  logic [1:0][MAX_REFERENCES-1:0][15:0] active_reference_poc,
  input  logic [1:0][MAX_REFERENCES-1:0] active_reference_long_term,
  input  logic [1:0][15:0]            active_lambda,
  output logic [1:0]                  field_start_copy,

  output logic                        build_start,
  output logic                        build_channel,
  output logic [6:0]                  build_x,
  output logic [5:0]                  build_y,
  output logic [15:0]                 build_current_poc,
  output logic [15:0]                 build_collocated_poc,
  output logic [15:0]                 build_target_poc,
  output logic                        build_target_long_term,
  input  logic                        build_done,
  input  logic [1:0][15:0]            build_mvp_x,
  input  logic [1:0][15:0]            build_mvp_y,

  output logic                        region_begin,
  output logic                        region_begin_channel,
  output logic [6:0]                  region_begin_x,
  output logic [5:0]                  region_begin_y,
  output logic                        region_built,
  output logic                        region_built_channel,
  input  logic [1:0]                  decided_received,

  output logic                        fill_start,
  output logic                        fill_channel,
  output logic [2:0]                  fill_reference,
  output logic                        fill_half,
  output logic [1:0][15:0]            fill_x,
  output logic [1:0][15:0]            fill_y,
  input  logic                        fill_done,

  output logic                        window_read_enable,
  output logic [6:0]                  window_read_address,
  output logic                        source_read_enable,
  output logic [6:0]                  source_read_address,
  output logic                        read_valid,
  output logic [GROUP_WIDTH-1:0]      read_group,
  output logic                        read_first_row,
  output logic                        read_last_row,
  output logic                        search_start,
  output logic                        batch_start,
  output logic [2:0]                  batch_dy,
  output logic [GROUP_WIDTH-1:0]      batch_group,
  input  logic                        search_accept,
  output logic                        result_due,

  output logic [1:0][15:0]            job_mvp_x,
  output logic [1:0][15:0]            job_mvp_y,
  output logic [1:0][15:0]            job_pred_x,
  output logic [1:0][15:0]            job_pred_y,
  output logic [15:0]                 job_lambda,
  output logic                        job_channel,
  output logic [6:0]                  job_x,
  output logic [5:0]                  job_y,
  output logic [2:0]                  job_reference,
  output logic                        job_last,

  input  logic                        source_idle,
  input  logic                        window_idle,
  input  logic                        vector_idle,
  output logic                        core_idle
);

  localparam int COUNT_WIDTH = $clog2(SEARCH_CYCLES);
  localparam int ROW_WIDTH   = $clog2(REGION_ROWS);

  typedef enum logic [2:0] {
    HALF_EMPTY,
    HALF_BUILDING,
    HALF_LOADED,
    HALF_FILLING,
    HALF_FULL,
    HALF_SEARCHING
  } half_state_t;

  half_state_t [1:0] half_state;

  // --------------------------------------------------------------------------
  // Job descriptors, one per bank half
  // --------------------------------------------------------------------------
  logic [1:0][15:0]      descriptor_mvp_x  [2];
  logic [1:0][15:0]      descriptor_mvp_y  [2];
  logic [1:0][15:0]      descriptor_pred_x [2];
  logic [1:0][15:0]      descriptor_pred_y [2];
  logic [1:0][15:0]      descriptor_fill_x [2];
  logic [1:0][15:0]      descriptor_fill_y [2];
  logic [1:0][15:0]      descriptor_lambda;
  logic [1:0]            descriptor_channel;
  logic [1:0][1:0]       descriptor_slot;
  logic [1:0][6:0]       descriptor_x;
  logic [1:0][5:0]       descriptor_y;
  logic [1:0][2:0]       descriptor_reference;
  logic [1:0]            descriptor_last;

  // --------------------------------------------------------------------------
  // Region selection
  // --------------------------------------------------------------------------
  logic       region_open;
  logic [1:0] region_active;
  logic [1:0] decided_wait;
  logic [1:0] can_start;
  logic       select;
  logic       select_channel;
  logic [1:0] copy_wait;
  logic [1:0] build_slot;
  logic [2:0] build_reference;
  logic [2:0] reference_count;
  logic       build_half;
  logic       build_issue;
  logic       build_last;
  logic       describe;

  // The channel just built is always still active, so taking the other
  // channel first reduces to a fixed preference for channel 0.
  always_comb begin
    can_start      = region_ready & ~region_active & ~decided_wait;
    select         = !region_open && can_start != 2'b00;
    select_channel = !can_start[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_open      <= 1'b0;
      region_active    <= 2'b00;
      decided_wait     <= 2'b00;
      copy_wait        <= 2'd0;
      field_start_copy <= 2'b00;
    end else begin
      field_start_copy <= 2'b00;
      if (select) begin
        region_open                      <= 1'b1;
        region_active[select_channel]    <= 1'b1;
        field_start_copy[select_channel] <= region_field_start[select_channel];
        copy_wait                        <= region_field_start[select_channel] ? 2'd2 : 2'd0;
      end else if (copy_wait != 2'd0) begin
        copy_wait <= copy_wait - 2'd1;
      end
      if (build_done && build_last) begin
        region_open                 <= 1'b0;
        decided_wait[build_channel] <= 1'b1;
      end
      for (int c = 0; c < 2; c++) begin
        if (decided_received[c]) begin
          decided_wait[c] <= 1'b0;
        end
        if (region_release[c]) begin
          region_active[c] <= 1'b0;
        end
      end
    end
  end

  logic [15:0] corner_x;
  logic [15:0] corner_y;

  // Window corners without the predictor, 16x - 8 and 16y - 4, are formed
  // here so that the corner step later needs one add.
  always_ff @(posedge clk) begin
    if (select) begin
      build_channel <= select_channel;
      build_x       <= region_x[select_channel];
      build_y       <= region_y[select_channel];
      build_slot    <= region_slot[select_channel];
      corner_x      <= 16'({region_x[select_channel], 4'd0}) - 16'd8;
      corner_y      <= 16'({region_y[select_channel], 4'd0}) - 16'd4;
    end
  end

  // --------------------------------------------------------------------------
  // Predictor list builds
  // --------------------------------------------------------------------------
  logic [2:0]                       count_now;
  logic [MAX_REFERENCES-1:0][15:0]  channel_reference_poc;
  logic [MAX_REFERENCES-1:0]        channel_reference_long_term;

  // The active bank is stable from two cycles after field_start_copy, when
  // the first build of the region is issued and the count is sampled.
  always_comb begin
    count_now   = build_reference == 3'd0 ? active_reference_count[build_channel] : reference_count;
    build_issue = region_open && copy_wait == 2'd0 && half_state[build_half] == HALF_EMPTY;
    build_last  = descriptor_last[build_half];

    build_current_poc      = active_current_poc[build_channel];
    build_collocated_poc   = active_collocated_poc[build_channel];
    channel_reference_poc       = active_reference_poc[build_channel];
    channel_reference_long_term = active_reference_long_term[build_channel];
    build_target_poc            = channel_reference_poc[build_reference];
    build_target_long_term      = channel_reference_long_term[build_reference];

    region_begin_channel = build_channel;
    region_begin_x       = build_x;
    region_begin_y       = build_y;
    region_built_channel = build_channel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_start     <= 1'b0;
      region_begin    <= 1'b0;
      region_built    <= 1'b0;
      describe        <= 1'b0;
      build_half      <= 1'b0;
      build_reference <= 3'd0;
    end else begin
      build_start  <= build_issue;
      region_begin <= build_issue && build_reference == 3'd0;
      region_built <= build_done && build_last;
      describe     <= build_done;
      build_half   <= build_half ^ describe;
      if (select) begin
        build_reference <= 3'd0;
      end else if (build_done) begin
        build_reference <= build_reference + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build_issue) begin
      reference_count                  <= count_now;
      descriptor_channel[build_half]   <= build_channel;
      descriptor_slot[build_half]      <= build_slot;
      descriptor_x[build_half]         <= build_x;
      descriptor_y[build_half]         <= build_y;
      descriptor_reference[build_half] <= build_reference;
      descriptor_last[build_half]      <= 4'(build_reference) + 4'd1 >= 4'(count_now);
      descriptor_lambda[build_half]    <= active_lambda[build_channel];
    end
  end

  // --------------------------------------------------------------------------
  // Rounded predictors and window corners
  // --------------------------------------------------------------------------
  logic [16:0]      rounded_x [2];
  logic [16:0]      rounded_y [2];
  logic [1:0][15:0] rounded_pred_x;
  logic [1:0][15:0] rounded_pred_y;
  logic [1:0][15:0] build_pred_x;
  logic [1:0][15:0] build_pred_y;
  logic [1:0][15:0] build_fill_x;
  logic [1:0][15:0] build_fill_y;

  // Predictors are widened before the rounding add, which overflows 16 bits
  // at the top of the vector range.
  always_comb begin
    build_pred_x = descriptor_pred_x[build_half];
    build_pred_y = descriptor_pred_y[build_half];
    for (int k = 0; k < 2; k++) begin
      rounded_x[k]      = 17'(signed'(build_mvp_x[k])) + 17'sd2;
      rounded_y[k]      = 17'(signed'(build_mvp_y[k])) + 17'sd2;
      rounded_pred_x[k] = {rounded_x[k][16], rounded_x[k][16:2]};
      rounded_pred_y[k] = {rounded_y[k][16], rounded_y[k][16:2]};
      build_fill_x[k]   = corner_x + build_pred_x[k];
      build_fill_y[k]   = corner_y + build_pred_y[k];
    end
  end

  // The corner registers still hold the built region in the describe cycle,
  // because the next region is selected at the earliest in that cycle.
  always_ff @(posedge clk) begin
    if (build_done) begin
      descriptor_mvp_x[build_half]  <= build_mvp_x;
      descriptor_mvp_y[build_half]  <= build_mvp_y;
      descriptor_pred_x[build_half] <= rounded_pred_x;
      descriptor_pred_y[build_half] <= rounded_pred_y;
    end
    if (describe) begin
      descriptor_fill_x[build_half] <= build_fill_x;
      descriptor_fill_y[build_half] <= build_fill_y;
    end
  end

  // --------------------------------------------------------------------------
  // Window fills
  // --------------------------------------------------------------------------
  logic fill_issue;

  always_comb begin
    fill_issue     = half_state[fill_half] == HALF_LOADED;
    fill_channel   = descriptor_channel[fill_half];
    fill_reference = descriptor_reference[fill_half];
    fill_x         = descriptor_fill_x[fill_half];
    fill_y         = descriptor_fill_y[fill_half];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_start <= 1'b0;
      fill_half  <= 1'b0;
    end else begin
      fill_start <= fill_issue;
      fill_half  <= fill_half ^ fill_done;
    end
  end

  // --------------------------------------------------------------------------
  // Search reads
  // --------------------------------------------------------------------------
  logic                   read_active;
  logic                   read_half;
  logic                   search_half;
  logic [COUNT_WIDTH-1:0] read_count;
  logic [COUNT_WIDTH-1:0] read_count_next;
  logic [ROW_WIDTH-1:0]   row_next;
  logic [2:0]             dy_next;
  logic                   read_channel;
  logic [1:0]             read_slot;
  logic                   last_read;
  logic                   search_issue;

  always_comb begin
    last_read       = read_active && read_count == COUNT_WIDTH'(SEARCH_CYCLES - 1);
    search_issue    = (!read_active || last_read) && half_state[search_half] == HALF_FULL && search_accept;
    read_count_next = search_issue ? '0 : read_count + 1'b1;
    row_next        = read_count_next[ROW_WIDTH-1:0];
    dy_next         = read_count_next[COUNT_WIDTH-1 -: 3];

    read_valid         = read_active;
    window_read_enable = read_active;
    source_read_enable = read_active;
    read_group         = read_count[ROW_WIDTH +: GROUP_WIDTH];
    batch_group        = read_group;
    batch_dy           = read_count[COUNT_WIDTH-1 -: 3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active    <= 1'b0;
      read_half      <= 1'b0;
      search_half    <= 1'b0;
      read_count     <= '0;
      search_start   <= 1'b0;
      batch_start    <= 1'b0;
      result_due     <= 1'b0;
      region_release <= 2'b00;
    end else begin
      search_start   <= search_issue;
      batch_start    <= (search_issue || (read_active && !last_read)) && row_next == '0;
      result_due     <= read_active && read_count == COUNT_WIDTH'(SEARCH_CYCLES - 2);
      region_release <= 2'b00;
      if (last_read) begin
        region_release[read_channel] <= descriptor_last[read_half];
      end
      if (search_issue) begin
        read_active <= 1'b1;
        read_half   <= search_half;
        search_half <= !search_half;
      end else if (last_read) begin
        read_active <= 1'b0;
      end
      if (search_issue || read_active) begin
        read_count <= read_count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_issue) begin
      read_channel <= descriptor_channel[search_half];
      read_slot    <= descriptor_slot[search_half];
    end
    read_first_row      <= row_next == '0;
    read_last_row       <= row_next == '1;
    window_read_address <= {search_issue ? search_half : read_half, 6'(dy_next) + 6'(row_next)};
  end

  assign source_read_address = {read_channel, read_slot, read_count[ROW_WIDTH-1:0]};

  // --------------------------------------------------------------------------
  // Job fields of the half being searched
  // --------------------------------------------------------------------------
  always_comb begin
    job_mvp_x     = descriptor_mvp_x[read_half];
    job_mvp_y     = descriptor_mvp_y[read_half];
    job_pred_x    = descriptor_pred_x[read_half];
    job_pred_y    = descriptor_pred_y[read_half];
    job_lambda    = descriptor_lambda[read_half];
    job_channel   = descriptor_channel[read_half];
    job_x         = descriptor_x[read_half];
    job_y         = descriptor_y[read_half];
    job_reference = descriptor_reference[read_half];
    job_last      = descriptor_last[read_half];
  end

  // --------------------------------------------------------------------------
  // Bank half states
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_state <= {HALF_EMPTY, HALF_EMPTY};
    end else begin
      if (build_issue) begin
        half_state[build_half] <= HALF_BUILDING;
      end
      if (describe) begin
        half_state[build_half] <= HALF_LOADED;
      end
      if (fill_issue) begin
        half_state[fill_half] <= HALF_FILLING;
      end
      if (fill_done) begin
        half_state[fill_half] <= HALF_FULL;
      end
      if (last_read) begin
        half_state[read_half] <= HALF_EMPTY;
      end
      if (search_issue) begin
        half_state[search_half] <= HALF_SEARCHING;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Idle status
  // --------------------------------------------------------------------------
  logic [3:0] drain_count;

  // Count out the result pipeline after each result_due, so that idle is not
  // reported while a result is still on its way to the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= 4'd0;
      core_idle   <= 1'b0;
    end else begin
      if (result_due) begin
        drain_count <= 4'(RESULT_LATENCY + 1);
      end else if (drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end
      core_idle <= source_idle && window_idle && vector_idle && !region_open
                   && half_state == {HALF_EMPTY, HALF_EMPTY} && drain_count == 4'd0 && search_accept;
    end
  end

endmodule
