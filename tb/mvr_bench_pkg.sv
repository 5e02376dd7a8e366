// ============================================================================
// mvr_bench_pkg.sv -- Cleome-MVR testbench reference fields and sources
// ============================================================================
package mvr_bench_pkg;
  import mvr_model_pkg::*;

  localparam int SOURCE_MATCH  = 0;
  localparam int SOURCE_FLAT   = 1;
  localparam int SOURCE_RANDOM = 2;

  localparam int DECIDE_AFTER_RESULT = 0;
  localparam int DECIDE_EARLY        = 1;

  typedef struct {
    int      channel;
    int      x;
    int      y;
    bit      field_start;
    entry_t  decided;
    int      decide_mode;
    int      source_mode;
    int      match_reference;
    vector_t match_offset;
    int      noise;
    int      flat_value;
  } region_plan_t;

  typedef struct {
    int seed;
    int channel;
    int reference;
    int top;
    int left;
    int height;
    int width;
    int value;
  } plant_t;

  function automatic int unsigned mix32(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7feb_352d;
    value ^= value >> 15;
    value *= 32'h846c_a68b;
    value ^= value >> 16;
    return value;
  endfunction

  // ==========================================================================
  // Random stimulus
  // ==========================================================================
  // A generator of its own keeps each seed's stimulus the same on every
  // simulator and netlist.
  class bench_random;

    static int unsigned state = 32'h1234_5678;

    static function void seed(int value);
      state = mix32(32'(value) * 32'h9e37_79b9 + 32'h1357_9bdf);
      if (state == 0)
        state = 1;
    endfunction

    static function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    static function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    static function bit chance(int percent);
      return (next() % 100) < 32'(percent);
    endfunction

    // Vectors mostly refer to the bank's own references, so that the list
    // derivation sees same-picture, scaled and mixed long-term candidates.
    static function entry_t entry(bank_t bank, int inter_percent, int large_percent);
      entry_t result;
      int     pick;
      int     count;
      count            = clip(1, 6, bank.reference_count);
      result.inter     = chance(inter_percent);
      result.mv.x      = chance(large_percent) ? range(-32768, 32767) : range(-400, 400);
      result.mv.y      = chance(large_percent) ? range(-32768, 32767) : range(-240, 240);
      pick             = range(0, 9);
      if (pick < 6) begin
        result.poc       = bank.reference_poc[pick % count];
        result.long_term = bank.reference_long_term[pick % count];
      end else if (pick < 9) begin
        result.poc       = bank.current_poc - range(-10, 40);
        result.long_term = 1'b0;
      end else begin
        result.poc       = bank.current_poc - range(10, 60);
        result.long_term = 1'b1;
      end
      result.poc = int'($signed(16'(result.poc)));
      return result;
    endfunction

    static function region_plan_t plan(bank_t bank, int channel, int x, int y, bit field_start);
      region_plan_t result;
      result.channel         = channel;
      result.x               = x;
      result.y               = y;
      result.field_start     = field_start;
      result.decided         = entry(bank, 85, 5);
      result.decide_mode     = DECIDE_AFTER_RESULT;
      result.source_mode     = SOURCE_MATCH;
      result.match_reference = 0;
      result.match_offset.x  = range(-12, 12);
      result.match_offset.y  = range(-6, 6);
      result.noise           = 3;
      result.flat_value      = 0;
      return result;
    endfunction

  endclass

  // ==========================================================================
  // Reference fields
  // ==========================================================================
  // Pixels of every reference field come from a hash of their coordinates,
  // except where a flat block has been planted. The supplier and the model
  // read the same function, so the supplier's padding needs no special case.
  // Static methods keep Verilator from inlining the loops at each call site.
  class reference_fields;

    static plant_t plants [$];
    static int     block_size     = 16;
    static int     window_rows    = 23;
    static int     window_columns = 32;

    static function byte unsigned pixel(int seed, int channel, int reference, int row, int column);
      int unsigned key;
      for (int i = plants.size() - 1; i >= 0; i--) begin
        if (plants[i].seed == seed && plants[i].channel == channel && plants[i].reference == reference &&
            row >= plants[i].top && row < plants[i].top + plants[i].height &&
            column >= plants[i].left && column < plants[i].left + plants[i].width)
          return byte'(plants[i].value);
      end
      key = mix32(32'(seed) * 16 + 32'(channel) * 8 + 32'(reference));
      key = mix32(key ^ {16'(row), 16'(column)});
      return key[7:0];
    endfunction

    static function void plant(int seed, int channel, int reference, int top, int left,
                               int height, int width, int value);
      plants.push_back('{seed, channel, reference, top, left, height, width, value});
    endfunction

    static function void fill_window(int seed, int channel, int reference, vector_t origin,
                                     output window_block_t window);
      for (int row = 0; row < window_rows; row++)
        for (int column = 0; column < window_columns; column++)
          window[row][column] = pixel(seed, channel, reference, origin.y + row, origin.x + column);
    endfunction

    static function logic [127:0] window_beat(int seed, int channel, int reference, vector_t origin, int beat);
      logic [127:0] data;
      int           first_column;
      first_column = 16 * (beat % 2);
      for (int column = 0; column < block_size; column++)
        data[8 * column +: 8] = pixel(seed, channel, reference, origin.y + beat / 2, origin.x + first_column + column);
      return data;
    endfunction

    // A matched source copies the reference field at an offset and adds noise.
    static function void make_source(int seed, int channel, int region_x, int region_y, int mode,
                                     int match_reference, vector_t match_offset, int noise,
                                     int flat_value, int unsigned noise_seed,
                                     output source_block_t source);
      int          value;
      int unsigned draw;
      for (int row = 0; row < block_size; row++) begin
        for (int column = 0; column < block_size; column++) begin
          draw = mix32(noise_seed ^ mix32(32'(row * block_size + column)));
          case (mode)
            SOURCE_FLAT:
              value = flat_value;
            SOURCE_RANDOM:
              value = int'(draw[7:0]);
            default: begin
              value = pixel(seed, channel, match_reference, 16 * region_y + row + match_offset.y,
                            16 * region_x + column + match_offset.x);
              if (noise > 0)
                value = clip(0, 255, value + int'(draw % (2 * noise + 1)) - noise);
            end
          endcase
          source[row][column] = byte'(value);
        end
      end
    endfunction

    static function logic [127:0] source_row(source_block_t source, int row);
      logic [127:0] data;
      for (int column = 0; column < block_size; column++)
        data[8 * column +: 8] = source[row][column];
      return data;
    endfunction

  endclass

endpackage
