// ============================================================================
// mvr_distance_scaler.sv -- POC-distance scaling of one vector
// ============================================================================
module mvr_distance_scaler (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scale_start,
  input  logic [15:0] scale_mv_x,
  input  logic [15:0] scale_mv_y,
  input  logic [16:0] scale_td,
  input  logic [16:0] scale_tb,

  output logic        scale_done,
  output logic [15:0] scale_result_x,
  output logic [15:0] scale_result_y
);

  localparam int FACTOR_ROWS  = 9;
  localparam int FACTOR_WIDTH = 22;
  localparam int VECTOR_ROWS  = 13;
  localparam int VECTOR_WIDTH = 28;

  // tx magnitude for |td| = 1 to 128, 15 bits each at index |td| - 1. The
  // table is a flat vector because Icarus takes no array parameters.
  function automatic logic [128*15-1:0] tx_table();
    for (int distance = 1; distance <= 128; distance++) begin
      tx_table[15*(distance - 1) +: 15] = 15'((16384 + distance / 2) / distance);
    end
  endfunction

  localparam logic [128*15-1:0] TX_MAGNITUDE = tx_table();

  function automatic logic [7:0] clip_distance(input logic [16:0] distance);
    if (distance[16] && !(&distance[15:7])) begin
      return 8'h80;
    end
    if (!distance[16] && (|distance[15:7])) begin
      return 8'h7f;
    end
    return distance[7:0];
  endfunction

  // --------------------------------------------------------------------------
  // Operands, held from scale_start
  // --------------------------------------------------------------------------
  logic [7:0]  td_clipped;
  logic [7:0]  tb_clipped;
  logic [6:0]  tx_index;
  logic        td_zero;
  logic        scale_negative;
  logic [7:0]  tb_magnitude;
  logic [15:0] mv_magnitude_x;
  logic [15:0] mv_magnitude_y;
  logic        mv_negative_x;
  logic        mv_negative_y;

  always_comb begin
    td_clipped = clip_distance(scale_td);
    tb_clipped = clip_distance(scale_tb);
  end

  // For negative td, |td| - 1 is the inverted value
  always_ff @(posedge clk) begin
    if (scale_start) begin
      tx_index       <= td_clipped[7] ? ~td_clipped[6:0] : td_clipped[6:0] - 7'd1;
      td_zero        <= td_clipped == 8'd0;
      scale_negative <= td_clipped[7] ^ tb_clipped[7];
      tb_magnitude   <= tb_clipped[7] ? -tb_clipped : tb_clipped;
      mv_magnitude_x <= scale_mv_x[15] ? -scale_mv_x : scale_mv_x;
      mv_magnitude_y <= scale_mv_y[15] ? -scale_mv_y : scale_mv_y;
      mv_negative_x  <= scale_mv_x[15];
      mv_negative_y  <= scale_mv_y[15];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: tx lookup
  // --------------------------------------------------------------------------
  logic [14:0] tx_magnitude;

  always_ff @(posedge clk) begin
    tx_magnitude <= td_zero ? 15'd0 : TX_MAGNITUDE[15*tx_index +: 15];
  end

  // --------------------------------------------------------------------------
  // Stage 2: tb x tx partial products, carry-save
  // --------------------------------------------------------------------------
  logic [FACTOR_WIDTH-1:0] factor_rows [3*FACTOR_ROWS-4];
  logic [FACTOR_WIDTH-1:0] factor_sum;
  logic [FACTOR_WIDTH-1:0] factor_carry;

  // Rounding adds 32 to a positive product and 31 to the magnitude of a
  // negative one, which matches the arithmetic shift of the signed product.
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      factor_rows[row] = tb_magnitude[row] ? FACTOR_WIDTH'(tx_magnitude) << row : '0;
    end
    factor_rows[8] = scale_negative ? FACTOR_WIDTH'(31) : FACTOR_WIDTH'(32);

    for (int step = 0; step < FACTOR_ROWS - 2; step++) begin
      factor_rows[FACTOR_ROWS + 2*step]     = factor_rows[3*step] ^ factor_rows[3*step + 1] ^ factor_rows[3*step + 2];
      factor_rows[FACTOR_ROWS + 2*step + 1] = ((factor_rows[3*step] & factor_rows[3*step + 1])
                                             | (factor_rows[3*step] & factor_rows[3*step + 2])
                                             | (factor_rows[3*step + 1] & factor_rows[3*step + 2])) << 1;
    end
  end

  always_ff @(posedge clk) begin
    factor_sum   <= factor_rows[3*FACTOR_ROWS - 6];
    factor_carry <= factor_rows[3*FACTOR_ROWS - 5];
  end

  // --------------------------------------------------------------------------
  // Stage 3: scale factor, clipped to -4096..4095
  // --------------------------------------------------------------------------
  logic [15:0] scale_unclipped;
  logic [12:0] scale_magnitude;

  always_comb begin
    scale_unclipped = 16'((factor_sum + factor_carry) >> 6);
  end

  always_ff @(posedge clk) begin
    if (!scale_negative && scale_unclipped > 16'd4095) begin
      scale_magnitude <= 13'd4095;
    end else if (scale_negative && scale_unclipped > 16'd4096) begin
      scale_magnitude <= 13'd4096;
    end else begin
      scale_magnitude <= scale_unclipped[12:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stages 4 to 6, x then y a cycle later
  // --------------------------------------------------------------------------
  logic [6:0] stage_valid;
  logic       second_component;

  // The second multiplier pass reuses stages 4 to 6 for y, since a build
  // needs the scaler at most twice in a search.
  always_comb begin
    second_component = stage_valid[4];
  end

  // --------------------------------------------------------------------------
  // Stage 4: scale x mv partial products, carry-save
  // --------------------------------------------------------------------------
  logic [15:0]             mv_magnitude;
  logic [VECTOR_WIDTH-1:0] vector_rows [3*VECTOR_ROWS-4];
  logic [VECTOR_WIDTH-1:0] vector_sum;
  logic [VECTOR_WIDTH-1:0] vector_carry;

  // The rounding constant 127 fills the empty low bits of row 7, which saves
  // a carry-save level.
  always_comb begin
    mv_magnitude = second_component ? mv_magnitude_y : mv_magnitude_x;
    for (int row = 0; row < 13; row++) begin
      vector_rows[row] = scale_magnitude[row] ? VECTOR_WIDTH'(mv_magnitude) << row : '0;
    end
    vector_rows[7][6:0] = 7'd127;

    for (int step = 0; step < VECTOR_ROWS - 2; step++) begin
      vector_rows[VECTOR_ROWS + 2*step]     = vector_rows[3*step] ^ vector_rows[3*step + 1] ^ vector_rows[3*step + 2];
      vector_rows[VECTOR_ROWS + 2*step + 1] = ((vector_rows[3*step] & vector_rows[3*step + 1])
                                              | (vector_rows[3*step] & vector_rows[3*step + 2])
                                              | (vector_rows[3*step + 1] & vector_rows[3*step + 2])) << 1;
    end
  end

  always_ff @(posedge clk) begin
    vector_sum   <= vector_rows[3*VECTOR_ROWS - 6];
    vector_carry <= vector_rows[3*VECTOR_ROWS - 5];
  end

  // --------------------------------------------------------------------------
  // Stage 5: rounded magnitude, clipped to the 16-bit range
  // --------------------------------------------------------------------------
  logic [19:0] rounded;
  logic        component_negative;
  logic        result_negative;
  logic [15:0] result_magnitude;

  always_comb begin
    rounded            = 20'((vector_sum + vector_carry) >> 8);
    component_negative = scale_negative ^ (stage_valid[5] ? mv_negative_y : mv_negative_x);
  end

  always_ff @(posedge clk) begin
    result_negative <= component_negative;
    if (!component_negative && rounded > 20'd32767) begin
      result_magnitude <= 16'd32767;
    end else if (component_negative && rounded > 20'd32768) begin
      result_magnitude <= 16'd32768;
    end else begin
      result_magnitude <= rounded[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: signed result
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      scale_result_x <= result_negative ? -result_magnitude : result_magnitude;
    end
    if (stage_valid[6]) begin
      scale_result_y <= result_negative ? -result_magnitude : result_magnitude;
    end
  end

  // --------------------------------------------------------------------------
  // Stage valid chain
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      scale_done  <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:0], scale_start};
      scale_done  <= stage_valid[6];
    end
  end

endmodule
