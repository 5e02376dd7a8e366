// ============================================================================
// mvr_prediction_reference_pkg.sv -- Expected predictor lists for unit tests
// ============================================================================
package mvr_prediction_reference_pkg;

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
    entry_t a1;
    entry_t b0;
    entry_t b1;
    entry_t b2;
    entry_t col;
  } neighbours_t;

  typedef struct {
    int current_poc;
    int collocated_poc;
    int target_poc;
    bit target_long_term;
  } search_t;

  // ---- Entries -----------------------------------------------------------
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

  function automatic logic [63:0] pack_entry(entry_t entry);
    return {14'd0, entry.long_term, entry.inter, 16'(entry.poc), 16'(entry.mv.y), 16'(entry.mv.x)};
  endfunction

  function automatic bit same_vector(vector_t first, vector_t second);
    return first.x == second.x && first.y == second.y;
  endfunction

  // ---- Distance scaling --------------------------------------------------
  function automatic int clip(int low, int high, int value);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic vector_t scale_vector(vector_t mv, int td, int tb);
    int      tx;
    int      scale;
    int      product;
    vector_t scaled;
    td    = clip(-128, 127, td);
    tb    = clip(-128, 127, tb);
    tx    = td == 0 ? 0 : (16384 + (td < 0 ? -td : td) / 2) / td;
    scale = clip(-4096, 4095, (tb * tx + 32) >>> 6);
    product  = scale * mv.x;
    scaled.x = clip(-32768, 32767, (product < 0 ? -1 : 1) * (((product < 0 ? -product : product) + 127) >> 8));
    product  = scale * mv.y;
    scaled.y = clip(-32768, 32767, (product < 0 ? -1 : 1) * (((product < 0 ? -product : product) + 127) >> 8));
    return scaled;
  endfunction

  // ---- Predictor list of region (x, y) -----------------------------------
  // Scalings counts the scaler runs that the derivation needs
  function automatic void predictor_list(input neighbours_t raw, input int x, input int y,
                                         input search_t search, output vector_t list [2],
                                         output int scalings);
    entry_t  above [3];
    bit      a1_available;
    bit      a_available;
    bit      b_available;
    bit      col_available;
    vector_t mv_a;
    vector_t mv_b;
    vector_t mv_col;
    int      tb;
    int      count;

    a1_available = x != 0 && raw.a1.inter;
    above[0]     = raw.b0;
    above[1]     = raw.b1;
    above[2]     = raw.b2;
    above[0].inter = raw.b0.inter && y != 0 && x != 119;
    above[1].inter = raw.b1.inter && y != 0;
    above[2].inter = raw.b2.inter && y != 0 && x != 0;
    tb       = search.current_poc - search.target_poc;
    scalings = 0;

    // A from A1
    a_available = a1_available && raw.a1.long_term == search.target_long_term;
    mv_a = raw.a1.mv;
    if (a_available && raw.a1.poc != search.target_poc && !search.target_long_term) begin
      mv_a = scale_vector(raw.a1.mv, search.current_poc - raw.a1.poc, tb);
      scalings++;
    end

    // B, first pass
    b_available = 0;
    for (int k = 2; k >= 0; k--) begin
      if (above[k].inter && above[k].long_term == search.target_long_term && above[k].poc == search.target_poc) begin
        b_available = 1;
        mv_b = above[k].mv;
      end
    end

    // Without A1, the first pass becomes A and a second pass gives B
    if (!a1_available) begin
      a_available = b_available;
      mv_a        = mv_b;
      b_available = 0;
      for (int k = 2; k >= 0; k--) begin
        if (above[k].inter && above[k].long_term == search.target_long_term) begin
          b_available = 1;
          mv_b = search.target_long_term ? above[k].mv
                                         : scale_vector(above[k].mv, search.current_poc - above[k].poc, tb);
        end
      end
      if (b_available && !search.target_long_term) begin
        scalings++;
      end
    end

    // Col
    col_available = raw.col.inter && raw.col.long_term == search.target_long_term
                 && !(a_available && b_available && !same_vector(mv_a, mv_b));
    mv_col = raw.col.mv;
    if (col_available && !search.target_long_term && search.collocated_poc - raw.col.poc != tb) begin
      mv_col = scale_vector(raw.col.mv, search.collocated_poc - raw.col.poc, tb);
      scalings++;
    end

    // List with pruning and zero fill
    list[0] = '{0, 0};
    list[1] = '{0, 0};
    count   = 0;
    if (a_available) begin
      list[count] = mv_a;
      count++;
    end
    if (b_available && !(a_available && same_vector(mv_a, mv_b))) begin
      list[count] = mv_b;
      count++;
    end
    if (col_available && count < 2) begin
      list[count] = mv_col;
    end
  endfunction

endpackage
