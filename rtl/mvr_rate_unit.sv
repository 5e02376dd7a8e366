// ============================================================================
// mvr_rate_unit.sv -- Rates, costs, running best and result port
// ============================================================================
module mvr_rate_unit
  import mvr_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  input  logic                                          search_start,
  output logic                                          search_accept,
  input  logic                                          batch_start,
  input  logic [2:0]                                    batch_dy,
  input  logic [$clog2(HORIZONTAL_GROUPS)-1:0]          batch_group,

  input  logic [1:0][15:0]                              job_mvp_x,
  input  logic [1:0][15:0]                              job_mvp_y,
  input  logic [1:0][15:0]                              job_pred_x,
  input  logic [1:0][15:0]                              job_pred_y,
  input  logic [15:0]                                   job_lambda,
  input  logic                                          job_channel,
  input  logic [6:0]                                    job_x,
  input  logic [5:0]                                    job_y,
  input  logic [2:0]                                    job_reference,
  input  logic                                          job_last,

  input  logic [1:0]                                    sad_valid,
  input  logic [1:0][POSITIONS_PER_CYCLE*SAD_WIDTH-1:0] sad,

  output logic                                          result_valid,
  input  logic                                          result_ready,
  output logic                                          result_channel,
  output logic [6:0]                                    result_x,
  output logic [5:0]                                    result_y,
  output logic [2:0]                                    result_reference,
  output logic                                          result_last,
  output logic [15:0]                                   result_mv_x,
  output logic [15:0]                                   result_mv_y,
  output logic                                          result_index,
  output logic [SAD_WIDTH-1:0]                          result_sad,
  output logic [COST_WIDTH-1:0]                         result_cost,
  output logic                                          result_late
);

  localparam int GROUP_WIDTH      = $clog2(HORIZONTAL_GROUPS);
  localparam int COUNT_WIDTH      = $clog2(REGION_ROWS);
  localparam int CANDIDATES       = 2 * POSITIONS_PER_CYCLE;
  localparam int POSITION_WIDTH   = $clog2(CANDIDATES);
  localparam int COLUMN_WIDTH     = POSITION_WIDTH - 1;
  localparam int QUARTERS         = CANDIDATES / 4;
  localparam int QUARTER_WIDTH    = $clog2(QUARTERS);
  localparam int DIFFERENCE_WIDTH = 18;
  localparam int LENGTH_WIDTH     = 5;
  localparam int LENGTH_SUM_WIDTH = 6;
  localparam int LOW_WIDTH        = 16 + 4;
  localparam int RATE_WIDTH       = 16 + BITS_WIDTH - 4;

  localparam logic [COUNT_WIDTH-1:0] LAMBDA_LOAD_COUNT = COUNT_WIDTH'(2);
  localparam logic [COUNT_WIDTH-1:0] LAST_COUNT        = COUNT_WIDTH'(REGION_ROWS - 1);

  typedef struct packed {
    logic [COST_WIDTH-1:0] cost;
    logic [SAD_WIDTH-1:0]  sad;
    logic                  index;
  } candidate_t;

  typedef struct packed {
    logic                  channel;
    logic [6:0]            x;
    logic [5:0]            y;
    logic [2:0]            reference_field;
    logic                  last;
    logic [15:0]           mv_x;
    logic [15:0]           mv_y;
    logic                  index;
    logic [SAD_WIDTH-1:0]  sad;
    logic [COST_WIDTH-1:0] cost;
  } result_t;

  // --------------------------------------------------------------------------
  // Job and batch registers
  // --------------------------------------------------------------------------
  logic [1:0][15:0] mvp_x;
  logic [1:0][15:0] mvp_y;
  logic [1:0][15:0] pred_x;
  logic [1:0][15:0] pred_y;
  logic [15:0]      lambda;
  logic             channel;
  logic [6:0]       region_x;
  logic [5:0]       region_y;
  logic [2:0]       reference_field;
  logic             last_reference;

  always_ff @(posedge clk)
    if (search_start) begin
      mvp_x           <= job_mvp_x;
      mvp_y           <= job_mvp_y;
      pred_x          <= job_pred_x;
      pred_y          <= job_pred_y;
      lambda          <= job_lambda;
      channel         <= job_channel;
      region_x        <= job_x;
      region_y        <= job_y;
      reference_field <= job_reference;
      last_reference  <= job_last;
    end

  logic [2:0]             dy;
  logic [GROUP_WIDTH-1:0] group;
  logic                   first_batch;
  logic                   last_batch;

  always_ff @(posedge clk)
    if (batch_start) begin
      dy          <= batch_dy;
      group       <= batch_group;
      first_batch <= search_start;
      last_batch  <= (batch_dy == 3'(VERTICAL_OFFSETS - 1)) && (batch_group == GROUP_WIDTH'(HORIZONTAL_GROUPS - 1));
    end

  // Rates run through stages R1 to R5, one position a cycle. Position i is in
  // R1 when count is i and enters the rate line from R5, so the line holds
  // the batch in order exactly in the cycle of sad_valid. At four positions a
  // cycle the first eight counts give values that shift out unused.
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   next_engine;
  logic [1:0][15:0]       pred_x_source;
  logic [1:0][15:0]       pred_y_source;

  // The engine's predictor is picked a cycle ahead, from the job ports at
  // search_start, to keep the multiplexer and its fanout out of R1.
  always_comb begin
    count_next    = batch_start ? '0 : count + 1'b1;
    next_engine   = count_next[POSITION_WIDTH-1];
    pred_x_source = search_start ? job_pred_x : pred_x;
    pred_y_source = search_start ? job_pred_y : pred_y;
  end

  logic [15:0] engine_pred_x;
  logic [15:0] engine_pred_y;

  always_ff @(posedge clk) begin
    count         <= count_next;
    engine_pred_x <= pred_x_source[next_engine];
    engine_pred_y <= pred_y_source[next_engine];
  end

  // --------------------------------------------------------------------------
  // R1: MVD against each predictor
  // --------------------------------------------------------------------------
  logic [COLUMN_WIDTH-1:0] column;
  logic signed [4:0]       step_x;
  logic signed [3:0]       step_y;

  // A search_start can come while position 15 of the last batch is in R1.
  // The job register loads at the end of that cycle, so R1 still sees the
  // old job.
  logic [1:0][DIFFERENCE_WIDTH-1:0] difference_x_next;
  logic [1:0][DIFFERENCE_WIDTH-1:0] difference_y_next;

  always_comb begin
    column = count[COLUMN_WIDTH-1:0];
    step_x = $signed({1'b0, group, column}) - 5'sd8;
    step_y = $signed({1'b0, dy}) - 4'sd4;
    for (int k = 0; k < 2; k++) begin
      difference_x_next[k] = {engine_pred_x, 2'b00} + (DIFFERENCE_WIDTH'(step_x) << 2)
                           - DIFFERENCE_WIDTH'($signed(mvp_x[k]));
      difference_y_next[k] = {engine_pred_y, 2'b00} + (DIFFERENCE_WIDTH'(step_y) << 2)
                           - DIFFERENCE_WIDTH'($signed(mvp_y[k]));
    end
  end

  logic [1:0][DIFFERENCE_WIDTH-1:0] difference_x;
  logic [1:0][DIFFERENCE_WIDTH-1:0] difference_y;

  always_ff @(posedge clk) begin
    difference_x <= difference_x_next;
    difference_y <= difference_y_next;
  end

  // --------------------------------------------------------------------------
  // R2: binary digits of each MVD
  // --------------------------------------------------------------------------
  function automatic logic [LENGTH_WIDTH-1:0] digits(input logic [DIFFERENCE_WIDTH-1:0] difference);
    logic [DIFFERENCE_WIDTH-1:0] magnitude;
    magnitude = difference[DIFFERENCE_WIDTH-1] ? -difference : difference;
    digits    = '0;
    for (int b = 0; b < DIFFERENCE_WIDTH; b++)
      if (magnitude[b])
        digits = LENGTH_WIDTH'(b + 1);
  endfunction

  // bits(d) is 2 L + 1, so b_k is 2 (Lx + Ly) + 2 and only Lx + Ly is kept
  logic [1:0][LENGTH_SUM_WIDTH-1:0] length_sum;

  always_ff @(posedge clk)
    for (int k = 0; k < 2; k++)
      length_sum[k] <= LENGTH_SUM_WIDTH'(digits(difference_x[k])) + LENGTH_SUM_WIDTH'(digits(difference_y[k]));

  // --------------------------------------------------------------------------
  // R3: cheaper predictor and bit count
  // --------------------------------------------------------------------------
  logic                        index_next;
  logic [LENGTH_SUM_WIDTH-1:0] length_minimum;

  always_comb begin
    index_next     = length_sum[1] < length_sum[0];
    length_minimum = index_next ? length_sum[1] : length_sum[0];
  end

  logic [BITS_WIDTH-1:0] rate_bits;
  logic                  rate_index;

  always_ff @(posedge clk) begin
    rate_bits  <= {length_minimum + 1'b1, 1'b1};
    rate_index <= index_next;
  end

  // --------------------------------------------------------------------------
  // R4 and R5: lambda product
  // --------------------------------------------------------------------------
  // The multiplier takes a new lambda just before position 0 of a batch
  // reaches R4, because the job register can change under the last positions
  // of the search before.
  logic [15:0] rate_lambda;

  always_ff @(posedge clk)
    if (count == LAMBDA_LOAD_COUNT)
      rate_lambda <= lambda;

  // The product is split at bit 4 of bits. The high part has no fraction
  // bits, so dropping the four of the low part is exact. The rows are added
  // as one sum, which synthesis maps to a carry-save tree rather than the
  // slower array multiplier.
  logic [LOW_WIDTH-1:0]  low_sum;
  logic [RATE_WIDTH-1:0] high_sum;

  always_comb begin
    low_sum  = '0;
    high_sum = '0;
    for (int j = 0; j < 4; j++)
      low_sum = low_sum + (LOW_WIDTH'(rate_lambda & {16{rate_bits[j]}}) << j);
    for (int j = 4; j < BITS_WIDTH; j++)
      high_sum = high_sum + (RATE_WIDTH'(rate_lambda & {16{rate_bits[j]}}) << (j - 4));
  end

  logic [15:0]           product_low;
  logic [RATE_WIDTH-1:0] product_high;
  logic                  product_index;

  always_ff @(posedge clk) begin
    product_low   <= low_sum[LOW_WIDTH-1:4];
    product_high  <= high_sum;
    product_index <= rate_index;
  end

  logic [CANDIDATES-1:0][RATE_WIDTH-1:0] rate_line;
  logic [CANDIDATES-1:0]                 index_line;

  always_ff @(posedge clk) begin
    rate_line  <= {product_high + RATE_WIDTH'(product_low), rate_line[CANDIDATES-1:1]};
    index_line <= {product_index, index_line[CANDIDATES-1:1]};
  end

  // Copy the batch fields while its last position is in R1, because the next
  // batch_start overwrites them before the batch reaches t9.
  logic [2:0]             tail_dy;
  logic [GROUP_WIDTH-1:0] tail_group;
  logic                   tail_first;
  logic                   tail_last;

  always_ff @(posedge clk)
    if (count == LAST_COUNT) begin
      tail_dy    <= dy;
      tail_group <= group;
      tail_first <= first_batch;
      tail_last  <= last_batch;
    end

  // --------------------------------------------------------------------------
  // t6: costs
  // --------------------------------------------------------------------------
  logic [CANDIDATES-1:0][SAD_WIDTH-1:0] batch_sad;
  candidate_t [CANDIDATES-1:0]          candidate;
  logic                                 candidate_valid;

  assign batch_sad = sad;

  always_ff @(posedge clk)
    for (int i = 0; i < CANDIDATES; i++) begin
      candidate[i].cost  <= COST_WIDTH'(batch_sad[i]) + COST_WIDTH'(rate_line[i]);
      candidate[i].sad   <= batch_sad[i];
      candidate[i].index <= index_line[i];
    end

  // --------------------------------------------------------------------------
  // t7: minimum of each quarter
  // --------------------------------------------------------------------------
  // Every pair is compared at once and the lower index wins a tie, which
  // keeps the stage to one comparator deep.
  candidate_t [QUARTERS-1:0] quarter_next;
  logic [QUARTERS-1:0][1:0]  quarter_column_next;

  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      quarter_next[q]        = '0;
      quarter_column_next[q] = '0;
      for (int i = 0; i < 4; i++) begin
        logic lowest;
        lowest = 1'b1;
        for (int j = 0; j < 4; j++)
          if (j < i)
            lowest = lowest && (candidate[4*q + i].cost < candidate[4*q + j].cost);
          else if (j > i)
            lowest = lowest && !(candidate[4*q + j].cost < candidate[4*q + i].cost);
        quarter_next[q]        = quarter_next[q] | (candidate[4*q + i] & {$bits(candidate_t){lowest}});
        quarter_column_next[q] = quarter_column_next[q] | (2'(i) & {2{lowest}});
      end
    end
  end

  logic [QUARTERS-1:0][COST_WIDTH-1:0] quarter_cost;
  logic [QUARTERS-1:0][1:0]            quarter_column;
  logic [QUARTERS-1:0][SAD_WIDTH-1:0]  quarter_sad;
  logic [QUARTERS-1:0]                 quarter_index;
  logic                                quarter_valid;

  always_ff @(posedge clk)
    for (int q = 0; q < QUARTERS; q++) begin
      quarter_cost[q]   <= quarter_next[q].cost;
      quarter_column[q] <= quarter_column_next[q];
    end

  // SAD and index wait here for t9, which keeps them out of the t8 merge
  always_ff @(posedge clk)
    if (candidate_valid)
      for (int q = 0; q < QUARTERS; q++) begin
        quarter_sad[q]   <= quarter_next[q].sad;
        quarter_index[q] <= quarter_next[q].index;
      end

  // --------------------------------------------------------------------------
  // t8: minimum of the batch
  // --------------------------------------------------------------------------
  logic [COST_WIDTH-1:0]     minimum_cost_next;
  logic [POSITION_WIDTH-1:0] minimum_position_next;

  always_comb begin
    minimum_cost_next     = '0;
    minimum_position_next = '0;
    for (int i = 0; i < QUARTERS; i++) begin
      logic lowest;
      lowest = 1'b1;
      for (int j = 0; j < QUARTERS; j++)
        if (j < i)
          lowest = lowest && (quarter_cost[i] < quarter_cost[j]);
        else if (j > i)
          lowest = lowest && !(quarter_cost[j] < quarter_cost[i]);
      minimum_cost_next     = minimum_cost_next | (quarter_cost[i] & {COST_WIDTH{lowest}});
      minimum_position_next = minimum_position_next
                            | ({QUARTER_WIDTH'(i), quarter_column[i]} & {POSITION_WIDTH{lowest}});
    end
  end

  logic [COST_WIDTH-1:0]     minimum_cost;
  logic [POSITION_WIDTH-1:0] minimum_position;
  logic                      minimum_valid;

  always_ff @(posedge clk) begin
    minimum_cost     <= minimum_cost_next;
    minimum_position <= minimum_position_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      quarter_valid   <= 1'b0;
      minimum_valid   <= 1'b0;
    end else begin
      candidate_valid <= &sad_valid;
      quarter_valid   <= candidate_valid;
      minimum_valid   <= quarter_valid;
    end
  end

  // --------------------------------------------------------------------------
  // t9: running best
  // --------------------------------------------------------------------------
  candidate_t                best;
  logic [POSITION_WIDTH-1:0] best_position;
  logic [2:0]                best_dy;
  logic [GROUP_WIDTH-1:0]    best_group;
  logic                      best_done;

  logic [QUARTER_WIDTH-1:0] minimum_quarter;

  assign minimum_quarter = minimum_position[POSITION_WIDTH-1 -: QUARTER_WIDTH];

  // Strict less-than, so the first position in search order wins a tie
  always_ff @(posedge clk)
    if (minimum_valid && (tail_first || minimum_cost < best.cost)) begin
      best.cost     <= minimum_cost;
      best.sad      <= quarter_sad[minimum_quarter];
      best.index    <= quarter_index[minimum_quarter];
      best_position <= minimum_position;
      best_dy       <= tail_dy;
      best_group    <= tail_group;
    end

  // By t9 of the last batch the job register may hold the next search, so
  // the fields that the result needs are copied at t9 of the first batch.
  logic [1:0][15:0] final_pred_x;
  logic [1:0][15:0] final_pred_y;
  logic             final_channel;
  logic [6:0]       final_x;
  logic [5:0]       final_y;
  logic [2:0]       final_reference;
  logic             final_last;

  always_ff @(posedge clk)
    if (minimum_valid && tail_first) begin
      final_pred_x    <= pred_x;
      final_pred_y    <= pred_y;
      final_channel   <= channel;
      final_x         <= region_x;
      final_y         <= region_y;
      final_reference <= reference_field;
      final_last      <= last_reference;
    end

  // A finished best stays here while a held result occupies the port
  always_ff @(posedge clk)
    if (!rst_n)
      best_done <= 1'b0;
    else
      best_done <= (minimum_valid && tail_last) || (best_done && result_valid && !result_ready);

  assign search_accept = !(result_valid || best_done);

  // --------------------------------------------------------------------------
  // t10: result register
  // --------------------------------------------------------------------------
  logic              best_engine;
  logic signed [4:0] best_step_x;
  logic signed [3:0] best_step_y;
  result_t           offer;
  result_t           held_or_offer;
  result_t           result;

  always_comb begin
    best_engine           = best_position[POSITION_WIDTH-1];
    best_step_x           = $signed({1'b0, best_group, best_position[COLUMN_WIDTH-1:0]}) - 5'sd8;
    best_step_y           = $signed({1'b0, best_dy}) - 4'sd4;
    offer.channel         = final_channel;
    offer.x               = final_x;
    offer.y               = final_y;
    offer.reference_field = final_reference;
    offer.last            = final_last;
    offer.mv_x            = final_pred_x[best_engine] + 16'(best_step_x);
    offer.mv_y            = final_pred_y[best_engine] + 16'(best_step_y);
    offer.index           = best.index;
    offer.sad             = best.sad;
    offer.cost            = best.cost;
    held_or_offer         = result_valid ? result : offer;
  end

  // result_ready selects the last multiplexer ahead of the flops directly
  always_ff @(posedge clk)
    result <= result_ready ? offer : held_or_offer;

  logic result_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_held  <= 1'b0;
      result_late  <= 1'b0;
    end else begin
      result_valid <= result_ready ? best_done : (result_valid || best_done);
      result_held  <= result_valid && !result_ready;
      result_late  <= result_valid && !result_ready && !result_held;
    end
  end

  assign result_channel   = result.channel;
  assign result_x         = result.x;
  assign result_y         = result.y;
  assign result_reference = result.reference_field;
  assign result_last      = result.last;
  assign result_mv_x      = result.mv_x;
  assign result_mv_y      = result.mv_y;
  assign result_index     = result.index;
  assign result_sad       = result.sad;
  assign result_cost      = result.cost;

endmodule
