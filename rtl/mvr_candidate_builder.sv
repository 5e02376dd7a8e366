// ============================================================================
// mvr_candidate_builder.sv -- AMVP predictor list of one search
// ============================================================================
module mvr_candidate_builder
  import mvr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             build_start,
  input  logic             build_channel,
  input  logic [6:0]       build_x,
  input  logic [5:0]       build_y,
  input  logic [15:0]      build_current_poc,
  input  logic [15:0]      build_collocated_poc,
  input  logic [15:0]      build_target_poc,
  input  logic             build_target_long_term,
  output logic             build_done,
  output logic [1:0][15:0] build_mvp_x,
  output logic [1:0][15:0] build_mvp_y,

  output logic             neighbour_request,
  output logic             neighbour_channel,
  output logic [6:0]       neighbour_x,
  output logic [5:0]       neighbour_y,
  input  logic             neighbour_valid,
  input  logic [63:0]      neighbour_a1,
  input  logic [63:0]      neighbour_b0,
  input  logic [63:0]      neighbour_b1,
  input  logic [63:0]      neighbour_b2,
  input  logic [63:0]      neighbour_col,

  output logic             scale_start,
  output logic [15:0]      scale_mv_x,
  output logic [15:0]      scale_mv_y,
  output logic [16:0]      scale_td,
  output logic [16:0]      scale_tb,
  input  logic             scale_done,
  input  logic [15:0]      scale_result_x,
  input  logic [15:0]      scale_result_y
);

  typedef enum logic [2:0] {
    IDLE,
    NEIGHBOURS,
    SPATIAL,
    SPATIAL_WAIT,
    PRUNE,
    COLLOCATED_WAIT,
    LIST
  } build_state_t;

  build_state_t state;

  // --------------------------------------------------------------------------
  // Search parameters
  // --------------------------------------------------------------------------
  logic [15:0] current_poc;
  logic [15:0] collocated_poc;
  logic [15:0] target_poc;
  logic        target_long_term;
  logic [16:0] target_distance;

  always_ff @(posedge clk) begin
    if (state == IDLE && build_start) begin
      neighbour_channel <= build_channel;
      neighbour_x       <= build_x;
      neighbour_y       <= build_y;
      current_poc       <= build_current_poc;
      collocated_poc    <= build_collocated_poc;
      target_poc        <= build_target_poc;
      target_long_term  <= build_target_long_term;
      target_distance   <= {build_current_poc[15], build_current_poc} - {build_target_poc[15], build_target_poc};
    end
  end

  // --------------------------------------------------------------------------
  // Neighbour classification
  // --------------------------------------------------------------------------
  logic [2:0] b_position;
  logic       a1_available;
  logic       a1_compatible;
  logic       a1_same;
  logic [2:0] b_compatible;
  logic [2:0] b_same;
  logic       b_same_found;
  logic       b_compatible_found;
  logic [2:0][63:0] b_entry;
  logic [31:0]      b_same_entry;
  logic [47:0]      b_compatible_entry;

  function automatic logic entry_compatible(input logic [63:0] entry, input logic long_term);
    return entry[ENTRY_INTER] && entry[ENTRY_LONG_TERM] == long_term;
  endfunction

  function automatic logic entry_same(input logic [63:0] entry, input logic [15:0] poc, input logic long_term);
    return entry_compatible(entry, long_term) && entry[ENTRY_POC +: 16] == poc;
  endfunction

  always_comb begin
    b_entry    = {neighbour_b2, neighbour_b1, neighbour_b0};
    b_position = {neighbour_x != 7'd0 && neighbour_y != 6'd0,
                  neighbour_y != 6'd0,
                  neighbour_x != 7'(REGIONS_PER_ROW - 1) && neighbour_y != 6'd0};

    a1_available  = neighbour_x != 7'd0 && neighbour_a1[ENTRY_INTER];
    a1_compatible = neighbour_x != 7'd0 && entry_compatible(neighbour_a1, target_long_term);
    a1_same       = neighbour_x != 7'd0 && entry_same(neighbour_a1, target_poc, target_long_term);

    for (int b = 0; b < 3; b++) begin
      b_compatible[b] = b_position[b] && entry_compatible(b_entry[b], target_long_term);
      b_same[b]       = b_position[b] && entry_same(b_entry[b], target_poc, target_long_term);
    end

    b_same_found       = |b_same;
    b_compatible_found = |b_compatible;
    b_same_entry       = b_same[0] ? neighbour_b0[ENTRY_MV_X +: 32] : b_same[1] ? neighbour_b1[ENTRY_MV_X +: 32] : neighbour_b2[ENTRY_MV_X +: 32];
    b_compatible_entry = b_compatible[0] ? neighbour_b0[47:0] : b_compatible[1] ? neighbour_b1[47:0] : neighbour_b2[47:0];
  end

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------
  logic        a_valid;
  logic [31:0] a_mv;
  logic        b_valid;
  logic [31:0] b_mv;
  logic        b_kept;
  logic        is_scaled;
  logic        spatial_scaled;
  logic [15:0] spatial_poc;
  logic        collocated_valid;
  logic        collocated_taken;
  logic [31:0] collocated_mv;
  logic [16:0] collocated_distance;
  logic        spatial_differ;
  logic        collocated_scaled;

  // The scaler takes its operands in the first wait cycle
  always_comb begin
    if (state == COLLOCATED_WAIT) begin
      {scale_mv_y, scale_mv_x} = collocated_mv;
    end else begin
      {scale_mv_y, scale_mv_x} = is_scaled ? a_mv : b_mv;
    end
    scale_tb = target_distance;

    spatial_differ    = a_valid && b_valid && a_mv != b_mv;
    collocated_scaled = collocated_valid && !spatial_differ && !target_long_term && collocated_distance != target_distance;
  end

  // With A1 available (isScaled), A is A1 and B comes from the first pass
  // unscaled. Otherwise the first pass becomes A and the second pass B.
  always_ff @(posedge clk) begin
    if (state == NEIGHBOURS && neighbour_valid) begin
      is_scaled                <= a1_available;
      collocated_valid         <= entry_compatible(neighbour_col, target_long_term);
      collocated_mv            <= neighbour_col[ENTRY_MV_X +: 32];
      collocated_distance      <= {collocated_poc[15], collocated_poc} - {neighbour_col[ENTRY_POC + 15], neighbour_col[ENTRY_POC +: 16]};
      if (a1_available) begin
        a_valid        <= a1_compatible;
        a_mv           <= neighbour_a1[ENTRY_MV_X +: 32];
        b_valid        <= b_same_found;
        b_mv           <= b_same_entry;
        spatial_scaled <= a1_compatible && !a1_same && !target_long_term;
        spatial_poc    <= neighbour_a1[ENTRY_POC +: 16];
      end else begin
        a_valid        <= b_same_found;
        a_mv           <= b_same_entry;
        b_valid        <= b_compatible_found;
        b_mv           <= b_compatible_entry[31:0];
        spatial_scaled <= b_compatible_found && !target_long_term;
        spatial_poc    <= b_compatible_entry[ENTRY_POC +: 16];
      end
    end

    if (state == SPATIAL) begin
      scale_td <= {current_poc[15], current_poc} - {spatial_poc[15], spatial_poc};
    end

    if (state == SPATIAL_WAIT && scale_done && is_scaled) begin
      a_mv <= {scale_result_y, scale_result_x};
    end

    if (state == SPATIAL_WAIT && scale_done && !is_scaled) begin
      b_mv <= {scale_result_y, scale_result_x};
    end

    if (state == PRUNE) begin
      b_kept           <= b_valid && !(a_valid && a_mv == b_mv);
      collocated_taken <= collocated_valid && !spatial_differ;
      scale_td         <= collocated_distance;
    end

    if (state == COLLOCATED_WAIT && scale_done) begin
      collocated_mv <= {scale_result_y, scale_result_x};
    end
  end

  // --------------------------------------------------------------------------
  // List
  // --------------------------------------------------------------------------
  logic [1:0][31:0] predictor;

  always_comb begin
    predictor = '0;
    if (a_valid) begin
      predictor[0] = a_mv;
      predictor[1] = b_kept ? b_mv : collocated_taken ? collocated_mv : 32'd0;
    end else if (b_kept) begin
      predictor[0] = b_mv;
      predictor[1] = collocated_taken ? collocated_mv : 32'd0;
    end else if (collocated_taken) begin
      predictor[0] = collocated_mv;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LIST) begin
      build_mvp_x <= {predictor[1][15:0], predictor[0][15:0]};
      build_mvp_y <= {predictor[1][31:16], predictor[0][31:16]};
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= IDLE;
      neighbour_request <= 1'b0;
      scale_start       <= 1'b0;
      build_done        <= 1'b0;
    end else begin
      neighbour_request <= state == IDLE && build_start;
      scale_start       <= (state == SPATIAL && spatial_scaled)
                        || (state == PRUNE && collocated_scaled);
      build_done        <= state == LIST;

      case (state)
        IDLE: begin
          if (build_start) begin
            state <= NEIGHBOURS;
          end
        end

        NEIGHBOURS: begin
          if (neighbour_valid) begin
            state <= SPATIAL;
          end
        end

        SPATIAL: begin
          if (spatial_scaled) begin
            state <= SPATIAL_WAIT;
          end else begin
            state <= PRUNE;
          end
        end

        SPATIAL_WAIT: begin
          if (scale_done) begin
            state <= PRUNE;
          end
        end

        PRUNE: begin
          if (collocated_scaled) begin
            state <= COLLOCATED_WAIT;
          end else begin
            state <= LIST;
          end
        end

        COLLOCATED_WAIT: begin
          if (scale_done) begin
            state <= LIST;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
