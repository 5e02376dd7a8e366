// ============================================================================
// mvr_model_pkg.sv -- Cleome-MVR untimed reference model
// ============================================================================
package mvr_model_pkg;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct {
    int x;
    int y;
  } vector_t;

  typedef struct {
    vector_t mv;
    int      poc;
    bit      inter;
    bit      long_term;
  } entry_t;

  typedef struct {
    int current_poc;
    int collocated_poc;
    int reference_count;
    int lambda;
    int reference_poc       [6];
    bit reference_long_term [6];
  } bank_t;

  typedef struct {
    entry_t a1;
    entry_t b0;
    entry_t b1;
    entry_t b2;
    entry_t col;
  } neighbours_t;

  typedef struct {
    vector_t mv;
    int      index;
    int      sad;
    int      cost;
    int      engine;
    int      dx;
    int      dy;
  } best_t;

  typedef byte unsigned source_block_t [16][16];
  typedef byte unsigned window_block_t [23][32];

  // ==========================================================================
  // Vector entry format
  // ==========================================================================
  function automatic logic [63:0] pack_entry(entry_t entry);
    logic [63:0] word;
    word        = '0;
    word[15:0]  = 16'(entry.mv.x);
    word[31:16] = 16'(entry.mv.y);
    word[47:32] = 16'(entry.poc);
    word[48]    = entry.inter;
    word[49]    = entry.long_term;
    return word;
  endfunction

  function automatic entry_t make_entry(int mv_x, int mv_y, int poc, bit inter, bit long_term);
    entry_t entry;
    entry.mv.x      = mv_x;
    entry.mv.y      = mv_y;
    entry.poc       = poc;
    entry.inter     = inter;
    entry.long_term = long_term;
    return entry;
  endfunction

  function automatic entry_t intra_entry();
    return make_entry(0, 0, 0, 1'b0, 1'b0);
  endfunction

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================
  function automatic int clip(int low, int high, int value);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic bit vectors_equal(vector_t left, vector_t right);
    return (left.x == right.x) && (left.y == right.y);
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================
  // The derivation and the search are static methods of a class, since the
  // simulator inlines package functions at every call site. Loop bounds are
  // variables rather than parameters, since constant loops are unrolled too
  // and the search would grow into megabytes of C++.
  class mvr_model;

    static int block_size       = 16;
    static int vertical_offsets = 8;
    static int group_width      = 8;

    // ---- Distance scaling ---------------------------------------------------
    static function int distance_scale(int td_raw, int tb_raw);
      int td;
      int tb;
      int tx;
      td = clip(-128, 127, td_raw);
      tb = clip(-128, 127, tb_raw);
      if (td == 0)
        tx = 0;
      else
        tx = (16384 + magnitude(td) / 2) / td;
      return clip(-4096, 4095, (tb * tx + 32) >>> 6);
    endfunction

    static function int scale_component(int scale, int mv);
      int product;
      int rounded;
      product = scale * mv;
      rounded = (magnitude(product) + 127) >>> 8;
      if (product < 0)
        rounded = -rounded;
      return clip(-32768, 32767, rounded);
    endfunction

    static function vector_t scale_vector(vector_t mv, int td_raw, int tb_raw);
      vector_t scaled;
      int      scale;
      scale    = distance_scale(td_raw, tb_raw);
      scaled.x = scale_component(scale, mv.x);
      scaled.y = scale_component(scale, mv.y);
      return scaled;
    endfunction

    // ---- Neighbour availability by position ---------------------------------
    static function neighbours_t mask_neighbours(neighbours_t raw, int x, int y);
      neighbours_t masked;
      masked = raw;
      if (x == 0)
        masked.a1.inter = 1'b0;
      if (y == 0 || x == 119)
        masked.b0.inter = 1'b0;
      if (y == 0)
        masked.b1.inter = 1'b0;
      if (x == 0 || y == 0)
        masked.b2.inter = 1'b0;
      return masked;
    endfunction

    // ---- Predictor list -----------------------------------------------------
    static function bit same_picture(entry_t entry, int target, bit target_long_term);
      return entry.inter && (entry.poc == target) && (entry.long_term == target_long_term);
    endfunction

    static function bit compatible(entry_t entry, bit target_long_term);
      return entry.inter && (entry.long_term == target_long_term);
    endfunction

    // Neighbours must already be masked by position.
    static function void predictor_list(input  neighbours_t neighbours,
                                           input  bank_t       bank,
                                           input  int          reference,
                                           output vector_t     list [2]);
      int      current;
      int      target;
      bit      target_long_term;
      int      tb;
      entry_t  above [3];
      bit      a_available;
      bit      b_available;
      bit      is_scaled;
      vector_t mv_a;
      vector_t mv_b;
      vector_t candidates [3];
      int      count;
      entry_t  col;

      current          = bank.current_poc;
      target           = bank.reference_poc[reference];
      target_long_term = bank.reference_long_term[reference];
      tb               = current - target;
      above[0]         = neighbours.b0;
      above[1]         = neighbours.b1;
      above[2]         = neighbours.b2;
      mv_a             = '{0, 0};
      mv_b             = '{0, 0};

      // Left candidate
      is_scaled   = neighbours.a1.inter;
      a_available = 1'b0;
      if (same_picture(neighbours.a1, target, target_long_term)) begin
        a_available = 1'b1;
        mv_a        = neighbours.a1.mv;
      end else if (compatible(neighbours.a1, target_long_term)) begin
        a_available = 1'b1;
        if (target_long_term)
          mv_a = neighbours.a1.mv;
        else
          mv_a = scale_vector(neighbours.a1.mv, current - neighbours.a1.poc, tb);
      end

      // Above candidate, first pass
      b_available = 1'b0;
      for (int k = 0; k < 3; k++) begin
        if (!b_available && same_picture(above[k], target, target_long_term)) begin
          b_available = 1'b1;
          mv_b        = above[k].mv;
        end
      end

      if (!is_scaled && b_available) begin
        a_available = 1'b1;
        mv_a        = mv_b;
      end

      // Above candidate, second pass
      if (!is_scaled) begin
        b_available = 1'b0;
        for (int k = 0; k < 3; k++) begin
          if (!b_available && compatible(above[k], target_long_term)) begin
            b_available = 1'b1;
            if (target_long_term)
              mv_b = above[k].mv;
            else
              mv_b = scale_vector(above[k].mv, current - above[k].poc, tb);
          end
        end
      end

      // Assembly
      count = 0;
      if (a_available) begin
        candidates[count] = mv_a;
        count++;
      end
      if (b_available && !(a_available && vectors_equal(mv_a, mv_b))) begin
        candidates[count] = mv_b;
        count++;
      end

      // Temporal candidate
      col = neighbours.col;
      if (count < 2 && compatible(col, target_long_term)) begin
        if (target_long_term || (bank.collocated_poc - col.poc == tb))
          candidates[count] = col.mv;
        else
          candidates[count] = scale_vector(col.mv, bank.collocated_poc - col.poc, tb);
        count++;
      end

      // Zero fill
      while (count < 2) begin
        candidates[count] = '{0, 0};
        count++;
      end

      list[0] = candidates[0];
      list[1] = candidates[1];
    endfunction

    // ---- Window placement ---------------------------------------------------
    static function vector_t round_predictor(vector_t predictor);
      vector_t rounded;
      rounded.x = (predictor.x + 2) >>> 2;
      rounded.y = (predictor.y + 2) >>> 2;
      return rounded;
    endfunction

    static function vector_t window_origin(int region_x, int region_y, vector_t predictor);
      vector_t origin;
      vector_t rounded;
      rounded  = round_predictor(predictor);
      origin.x = 16 * region_x + rounded.x - 8;
      origin.y = 16 * region_y + rounded.y - 4;
      return origin;
    endfunction

    // ---- Rate and search ----------------------------------------------------
    static function int mvd_bits(int difference);
      int remaining;
      int length;
      if (difference == 0)
        return 1;
      remaining = magnitude(difference);
      length    = 0;
      while (remaining != 0) begin
        length++;
        remaining = remaining >> 1;
      end
      return 2 * length + 1;
    endfunction

    static function int block_sad(source_block_t source, window_block_t window, int dx, int dy);
      int sum;
      sum = 0;
      for (int row = 0; row < block_size; row++)
        for (int column = 0; column < block_size; column++)
          sum += magnitude(int'(source[row][column]) - int'(window[row + dy][column + dx]));
      return sum;
    endfunction

    // Loop order is the tie order: dy, dx div 8, engine, dx mod 8.
    static function best_t search(source_block_t source,
                                     window_block_t window_engine0,
                                     window_block_t window_engine1,
                                     vector_t       predictor0,
                                     vector_t       predictor1,
                                     int            lambda);
      best_t   best;
      bit      found;
      vector_t rounded [2];
      vector_t candidate;
      int      sad;
      int      bits0;
      int      bits1;
      int      bits;
      int      cost;
      int      dx;

      rounded[0] = round_predictor(predictor0);
      rounded[1] = round_predictor(predictor1);
      found      = 1'b0;
      best       = '{'{0, 0}, 0, 0, 0, 0, 0, 0};

      for (int dy = 0; dy < vertical_offsets; dy++) begin
        for (int group = 0; group < block_size / group_width; group++) begin
          for (int engine = 0; engine < 2; engine++) begin
            for (int lane = 0; lane < group_width; lane++) begin
              dx          = group_width * group + lane;
              candidate.x = rounded[engine].x + dx - 8;
              candidate.y = rounded[engine].y + dy - 4;
              if (engine == 0)
                sad = block_sad(source, window_engine0, dx, dy);
              else
                sad = block_sad(source, window_engine1, dx, dy);
              bits0 = mvd_bits(4 * candidate.x - predictor0.x) + mvd_bits(4 * candidate.y - predictor0.y);
              bits1 = mvd_bits(4 * candidate.x - predictor1.x) + mvd_bits(4 * candidate.y - predictor1.y);
              bits  = 1 + ((bits0 <= bits1) ? bits0 : bits1);
              cost  = sad + ((lambda * bits) >>> 4);
              if (!found || cost < best.cost) begin
                found       = 1'b1;
                best.mv     = candidate;
                best.index  = (bits0 <= bits1) ? 0 : 1;
                best.sad    = sad;
                best.cost   = cost;
                best.engine = engine;
                best.dx     = dx;
                best.dy     = dy;
              end
            end
          end
        end
      end
      return best;
    endfunction

  endclass

endpackage
