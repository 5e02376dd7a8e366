// ============================================================================
// mvr_sad_engine.sv -- Window SAD engine of one predictor
// ============================================================================
module mvr_sad_engine
  import mvr_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic                                      read_valid,
  input  logic [$clog2(HORIZONTAL_GROUPS)-1:0]      read_group,
  input  logic                                      read_first_row,
  input  logic                                      read_last_row,

  // Window column 31 is never searched, so its byte is not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]                              window_words,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0]                              source_row,

  output logic                                      sad_valid,
  output logic [POSITIONS_PER_CYCLE*SAD_WIDTH-1:0]  sad
);

  localparam int GROUP_WIDTH   = $clog2(HORIZONTAL_GROUPS);
  localparam int COLUMNS       = 16;
  localparam int WINDOW_PIXELS = 2 * COLUMNS - 1;
  localparam int SPAN          = POSITIONS_PER_CYCLE + COLUMNS - 1;
  localparam int QUARTERS      = COLUMNS / 4;
  localparam int PARTIAL_WIDTH = 10;
  localparam int ROW_WIDTH     = 12;

  // --------------------------------------------------------------------------
  // Row control, t1 to t5
  // --------------------------------------------------------------------------
  logic [2:1][GROUP_WIDTH-1:0] group_at;
  logic [5:1]                  first_row_at;
  logic [5:1]                  last_row_at;

  // Only the last row is qualified by read_valid. A first row outside a
  // search clears an idle accumulator and does no harm.
  always_ff @(posedge clk) begin
    group_at     <= {group_at[1], read_group};
    first_row_at <= {first_row_at[4:1], read_first_row};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_row_at <= '0;
      sad_valid   <= 1'b0;
    end else begin
      last_row_at <= {last_row_at[4:1], read_valid && read_last_row};
      sad_valid   <= last_row_at[5];
    end
  end

  // --------------------------------------------------------------------------
  // t1: macro outputs
  // --------------------------------------------------------------------------
  logic [WINDOW_PIXELS-1:0][7:0] window_pixel;
  logic [COLUMNS-1:0][7:0]       source_pixel;

  always_ff @(posedge clk) begin
    window_pixel <= window_words[8*WINDOW_PIXELS-1:0];
    source_pixel <= source_row;
  end

  // --------------------------------------------------------------------------
  // t2: word select and absolute differences
  // --------------------------------------------------------------------------
  logic [SPAN-1:0][7:0] span_pixel;

  always_comb begin
    span_pixel = window_pixel[SPAN-1:0];
    for (int g = 1; g < HORIZONTAL_GROUPS; g++)
      if (group_at[2] == GROUP_WIDTH'(g))
        span_pixel = window_pixel[g*POSITIONS_PER_CYCLE +: SPAN];
  end

  // Each |s - w| is kept as an 8-bit part and a carry, so one adder serves
  // both signs. With t = s + ~w, the part is t when s > w (the carry then adds
  // the missing 1 in the row tree) and ~t = w - s otherwise.
  logic [POSITIONS_PER_CYCLE-1:0][COLUMNS-1:0][7:0] difference_next;
  logic [POSITIONS_PER_CYCLE-1:0][COLUMNS-1:0]      carry_next;

  always_comb begin
    for (int p = 0; p < POSITIONS_PER_CYCLE; p++)
      for (int c = 0; c < COLUMNS; c++) begin
        logic [7:0] sum;
        {carry_next[p][c], sum} = {1'b0, source_pixel[c]} + {1'b0, ~span_pixel[p + c]};
        difference_next[p][c] = sum ^ {8{~carry_next[p][c]}};
      end
  end

  logic [POSITIONS_PER_CYCLE-1:0][COLUMNS-1:0][7:0] difference;
  logic [POSITIONS_PER_CYCLE-1:0][COLUMNS-1:0]      difference_carry;

  always_ff @(posedge clk) begin
    difference       <= difference_next;
    difference_carry <= carry_next;
  end

  // --------------------------------------------------------------------------
  // t3: sums of four columns
  // --------------------------------------------------------------------------
  logic [POSITIONS_PER_CYCLE-1:0][QUARTERS-1:0][PARTIAL_WIDTH-1:0] partial_next;

  always_comb begin
    for (int p = 0; p < POSITIONS_PER_CYCLE; p++)
      for (int q = 0; q < QUARTERS; q++) begin
        partial_next[p][q] = '0;
        for (int c = 4*q; c < 4*q + 4; c++)
          partial_next[p][q] = partial_next[p][q] + PARTIAL_WIDTH'(difference[p][c])
                                                  + PARTIAL_WIDTH'(difference_carry[p][c]);
      end
  end

  logic [POSITIONS_PER_CYCLE-1:0][QUARTERS-1:0][PARTIAL_WIDTH-1:0] partial;

  always_ff @(posedge clk)
    partial <= partial_next;

  // --------------------------------------------------------------------------
  // t4: row sums
  // --------------------------------------------------------------------------
  logic [POSITIONS_PER_CYCLE-1:0][ROW_WIDTH-1:0] row_sum_next;

  always_comb begin
    for (int p = 0; p < POSITIONS_PER_CYCLE; p++) begin
      row_sum_next[p] = '0;
      for (int q = 0; q < QUARTERS; q++)
        row_sum_next[p] = row_sum_next[p] + ROW_WIDTH'(partial[p][q]);
    end
  end

  logic [POSITIONS_PER_CYCLE-1:0][ROW_WIDTH-1:0] row_sum;

  always_ff @(posedge clk)
    row_sum <= row_sum_next;

  // --------------------------------------------------------------------------
  // t5: accumulate over the batch
  // --------------------------------------------------------------------------
  logic [POSITIONS_PER_CYCLE-1:0][SAD_WIDTH-1:0] accumulator;

  always_ff @(posedge clk)
    for (int p = 0; p < POSITIONS_PER_CYCLE; p++)
      accumulator[p] <= (first_row_at[5] ? '0 : accumulator[p]) + SAD_WIDTH'(row_sum[p]);

  assign sad = accumulator;

endmodule
