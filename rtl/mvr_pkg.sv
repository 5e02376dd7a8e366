// ============================================================================
// mvr_pkg.sv -- Cleome-MVR sizes and vector formats
// ============================================================================
package mvr_pkg;

  // ---- Search sizing ----------------------------------------------------------
  localparam int POSITIONS_PER_CYCLE = 8;
  localparam int HORIZONTAL_GROUPS   = 16 / POSITIONS_PER_CYCLE;
  localparam int VERTICAL_OFFSETS    = 8;
  localparam int REGION_ROWS         = 16;
  localparam int SEARCH_CYCLES       = VERTICAL_OFFSETS * HORIZONTAL_GROUPS * REGION_ROWS;
  localparam int WINDOW_ROWS         = REGION_ROWS + VERTICAL_OFFSETS - 1;
  localparam int WINDOW_BEATS        = 2 * WINDOW_ROWS;
  localparam int RESULT_LATENCY      = 11;

  // ---- Picture geometry -------------------------------------------------------
  localparam int REGIONS_PER_ROW   = 120;
  localparam int REGION_ROWS_FIELD = 34;
  localparam int MAX_REFERENCES    = 6;

  // ---- Widths -----------------------------------------------------------------
  localparam int SAD_WIDTH  = 16;
  localparam int COST_WIDTH = 20;
  localparam int BITS_WIDTH = 7;
  localparam int TAG_WIDTH  = 4;

  // ---- Vector entry of the band and decided ports -----------------------------
  localparam int ENTRY_MV_X      = 0;
  localparam int ENTRY_MV_Y      = 16;
  localparam int ENTRY_POC       = 32;
  localparam int ENTRY_INTER     = 48;
  localparam int ENTRY_LONG_TERM = 49;

endpackage
