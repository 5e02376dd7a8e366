// ============================================================================
// mvr_vector_store_tb.sv -- Unit test of the vector store and predictor path
// ============================================================================
module mvr_vector_store_tb;
  import mvr_prediction_reference_pkg::*;

  localparam int FIELDS = 2;

  logic             clk;
  logic             rst_n = 0;
  logic             bist_hold = 0;
  logic             band_valid = 0;
  logic [1:0]       band_ready;
  logic             band_channel = 0;
  logic [5:0]       band_row = 0;
  logic [6:0]       band_x = 0;
  logic [63:0]      band_data = 0;
  logic             decided_valid = 0;
  logic             decided_ready;
  logic             decided_channel = 0;
  logic [63:0]      decided_data = 0;
  logic             region_begin = 0;
  logic             region_begin_channel = 0;
  logic [6:0]       region_begin_x = 0;
  logic [5:0]       region_begin_y = 0;
  logic             region_built = 0;
  logic             region_built_channel = 0;
  logic             neighbour_request;
  logic             neighbour_channel;
  logic [6:0]       neighbour_x;
  logic [5:0]       neighbour_y;
  logic             neighbour_valid;
  logic [63:0]      neighbour_a1;
  logic [63:0]      neighbour_b0;
  logic [63:0]      neighbour_b1;
  logic [63:0]      neighbour_b2;
  logic [63:0]      neighbour_col;
  logic [1:0]       decided_received;
  logic             decided_unexpected;
  logic             vector_idle;
  logic [1:0]       band_ram_enable;
  logic [1:0]       band_ram_write;
  logic [1:0][7:0]  band_ram_address;
  logic [1:0][63:0] band_ram_write_data;
  logic [1:0][63:0] band_ram_read_data;
  logic             above_ram_enable;
  logic             above_ram_write;
  logic [7:0]       above_ram_address;
  logic [63:0]      above_ram_write_data;
  logic [63:0]      above_ram_read_data;
  logic             build_start = 0;
  logic             build_channel = 0;
  logic [6:0]       build_x = 0;
  logic [5:0]       build_y = 0;
  logic [15:0]      build_current_poc = 0;
  logic [15:0]      build_collocated_poc = 0;
  logic [15:0]      build_target_poc = 0;
  logic             build_target_long_term = 0;
  logic             build_done;
  logic [1:0][15:0] build_mvp_x;
  logic [1:0][15:0] build_mvp_y;
  logic             scale_start;
  logic [15:0]      scale_mv_x;
  logic [15:0]      scale_mv_y;
  logic [16:0]      scale_td;
  logic [16:0]      scale_tb;
  logic             scale_done;
  logic [15:0]      scale_result_x;
  logic [15:0]      scale_result_y;
  logic [2:0]       bist_error;

  // --------------------------------------------------------------------------
  // Units and RAMs
  // --------------------------------------------------------------------------
  mvr_vector_store      store (.*);
  mvr_candidate_builder builder (.*);
  mvr_distance_scaler   scaler (.*);

  for (genvar c = 0; c < 2; c++) begin : band_rams
    mvr_ram_256x64 u_band_ram (
      .clk          (clk),
      .shift_hold   (1'b0),
      .bist_hold  (bist_hold),
      .bist_address (8'd0),
      .bist_read    (1'b0),
      .bist_write   (1'b0),
      .bist_pattern (1'b0),
      .bist_compare (1'b0),
      .bist_expect  (1'b0),
      .bist_error   (bist_error[c]),
      .enable       (band_ram_enable[c]),
      .write_enable (band_ram_write[c]),
      .address      (band_ram_address[c]),
      .write_data   (band_ram_write_data[c]),
      .read_data    (band_ram_read_data[c])
    );
  end

  mvr_ram_256x64 u_above_ram (
    .clk          (clk),
    .shift_hold   (1'b0),
    .bist_hold  (bist_hold),
    .bist_address (8'd0),
    .bist_read    (1'b0),
    .bist_write   (1'b0),
    .bist_pattern (1'b0),
    .bist_compare (1'b0),
    .bist_expect  (1'b0),
    .bist_error   (bist_error[2]),
    .enable       (above_ram_enable),
    .write_enable (above_ram_write),
    .address      (above_ram_address),
    .write_data   (above_ram_write_data),
    .read_data    (above_ram_read_data)
  );

  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Testbench state
  // --------------------------------------------------------------------------
  typedef struct {
    int          row;
    int          x;
    logic [63:0] data;
  } band_beat_t;

  typedef struct {
    int          channel;
    int          x;
    bit          expected;
    logic [63:0] data;
  } decided_beat_t;

  entry_t        band_value    [2][FIELDS][34][120];
  entry_t        decided_value [2][34][120];
  search_t       field_search  [2][FIELDS][3];
  int            field_references [2][FIELDS];
  band_beat_t    band_buffered [2][$];
  decided_beat_t decided_offered [$];
  decided_beat_t decided_buffered [$];
  int            current_row [2];
  bit            region_complete [2];
  int            band_writes [2];
  int            above_writes;
  int            discarded;

  int ready_low_cycles [2];
  int band_writes_behind_reads;
  int decided_writes_behind_reads;
  int decided_early;
  int waited_builds;

  function automatic logic [63:0] with_noise(logic [63:0] word);
    return word | {14'($urandom), 50'd0};
  endfunction

  function automatic entry_t random_entry(int centre);
    if ($urandom_range(0, 19) < 3) begin
      return intra_entry();
    end
    return make_entry($urandom_range(0, 80) - 40, $urandom_range(0, 40) - 20,
                      centre - $urandom_range(0, 6), 1'b1, $urandom_range(0, 9) == 0);
  endfunction

  function automatic bit row_writable(int row, int current);
    return row == current || (row % 2) != (current % 2);
  endfunction

  // --------------------------------------------------------------------------
  // Band sender, which offers a channel only while its ready is high
  // --------------------------------------------------------------------------
  bit band_running = 0;
  int band_gap_percent = 0;
  int band_field [2];
  int band_next_row [2];
  int band_next_x [2];
  bit band_finished [2];

  initial begin
    forever begin
      int c;
      @(negedge clk);
      band_valid   = 0;
      band_channel = 1'($urandom);
      band_row     = 6'($urandom);
      band_x       = 7'($urandom);
      band_data    = {$urandom, $urandom};
      c            = $urandom_range(0, 1);
      if (band_finished[c] || !band_ready[c]) begin
        c = 1 - c;
      end
      if (band_running && $urandom_range(0, 99) >= band_gap_percent && !band_finished[c] && band_ready[c]) begin
        band_valid   = 1;
        band_channel = 1'(c);
        band_row     = 6'(band_next_row[c]);
        band_x       = 7'(band_next_x[c]);
        band_data    = with_noise(pack_entry(band_value[c][band_field[c]][band_next_row[c]][band_next_x[c]]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decided sender, which holds a beat until it is taken
  // --------------------------------------------------------------------------
  bit decided_running = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (!(decided_valid && !decided_ready)) begin
        decided_valid   = 0;
        decided_channel = 1'($urandom);
        decided_data    = {$urandom, $urandom};
        if (decided_running && decided_offered.size() != 0 && $urandom_range(0, 3) != 0) begin
          decided_valid   = 1;
          decided_channel = 1'(decided_offered[0].channel);
          decided_data    = decided_offered[0].data;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port and RAM monitors
  // --------------------------------------------------------------------------
  logic       reset_seen = 0;
  logic [1:0] above_write_channel = 0;

  // Registered readies fall at the first edge in reset. The top level gates
  // them with the synchronizer output ahead of that edge.
  always @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_seen && (band_ready != 2'b00 || decided_ready)) begin
        fail("ready high in reset");
      end
      band_buffered[0].delete();
      band_buffered[1].delete();
      decided_buffered.delete();
    end else begin
      for (int c = 0; c < 2; c++) begin
        // Band transfers
        if (band_valid && band_ready[c] && band_channel == 1'(c)) begin
          band_buffered[c].push_back('{band_row, band_x, band_data});
          if (band_running) begin
            band_next_x[c]++;
            if (band_next_x[c] == 120) begin
              band_next_x[c] = 0;
              band_next_row[c]++;
            end
            if (band_next_row[c] == 34) begin
              band_next_row[c] = 0;
              band_field[c]++;
            end
            if (band_field[c] == FIELDS) begin
              band_finished[c] = 1;
            end
          end
        end
        if (!band_ready[c] && !bist_hold) begin
          ready_low_cycles[c]++;
        end

        // Band writes: arrival order, address, data and the row rule
        if (band_ram_enable[c] && band_ram_write[c]) begin
          band_beat_t beat;
          band_writes[c]++;
          if (band_buffered[c].size() == 0) begin
            fail($sformatf("band RAM %0d written with no beat buffered", c));
          end else begin
            beat = band_buffered[c].pop_front();
            if (band_ram_address[c] != {1'(beat.row), 7'(beat.x)}) begin
              fail($sformatf("band RAM %0d address %0h for row %0d x %0d", c, band_ram_address[c], beat.row, beat.x));
            end
            if (band_ram_write_data[c] != {14'd0, beat.data[49:0]}) begin
              fail($sformatf("band RAM %0d write data", c));
            end
            if (!row_writable(beat.row, current_row[c])) begin
              fail($sformatf("band row %0d written while the current row is %0d", beat.row, current_row[c]));
            end
          end
        end else if (band_ram_enable[c] && band_buffered[c].size() != 0
                     && row_writable(band_buffered[c][0].row, current_row[c])) begin
          band_writes_behind_reads++;
        end
      end

      // Decided transfers
      if (decided_valid && decided_ready) begin
        if (decided_offered.size() == 0 || decided_offered[0].data != decided_data) begin
          fail("decided beat taken that was not offered");
        end else begin
          decided_buffered.push_back(decided_offered.pop_front());
        end
      end

      // Above-row writes and discards, in arrival order
      if (above_ram_enable && above_ram_write) begin
        decided_beat_t beat;
        above_writes++;
        if (decided_buffered.size() == 0) begin
          fail("above RAM written with no decided beat");
        end else begin
          beat = decided_buffered.pop_front();
          if (!beat.expected) begin
            fail("decided beat without a region was written");
          end
          if (!region_complete[beat.channel]) begin
            fail("decided beat written before region_built");
          end
          if (above_ram_address != {1'(beat.channel), 7'(beat.x)}) begin
            fail($sformatf("above RAM address %0h for channel %0d x %0d", above_ram_address, beat.channel, beat.x));
          end
          if (above_ram_write_data != {14'd0, beat.data[49:0]}) begin
            fail("above RAM write data");
          end
        end
      end else if (above_ram_enable && decided_buffered.size() != 0 && decided_buffered[0].expected
                   && region_complete[decided_buffered[0].channel]
                   && above_ram_address[7] != 1'(decided_buffered[0].channel)) begin
        decided_writes_behind_reads++;
      end
      if (decided_unexpected) begin
        discarded++;
        if (decided_buffered.size() == 0 || decided_buffered[0].expected) begin
          fail("decided_unexpected without a beat to discard");
        end else begin
          void'(decided_buffered.pop_front());
        end
      end

      // decided_received follows its write by one cycle
      if (decided_received != above_write_channel) begin
        fail("decided_received does not follow the above RAM write");
      end

      if (region_begin) begin
        current_row[region_begin_channel]     = region_begin_y;
        region_complete[region_begin_channel] = 0;
      end
      if (region_built) begin
        region_complete[region_built_channel] = 1;
      end
    end
    above_write_channel <= '0;
    if (rst_n && above_ram_enable && above_ram_write) begin
      above_write_channel[above_ram_address[7]] <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Neighbour entries and lists
  // --------------------------------------------------------------------------
  neighbours_t expected_neighbours;
  bit          request_expected = 0;
  int          neighbour_checks = 0;
  int          builds = 0;
  int          longest_build = 0;

  always @(posedge clk) begin
    if (rst_n && neighbour_valid) begin
      if (!request_expected) begin
        fail("neighbour_valid without a build");
      end else begin
        neighbour_checks++;
        if (build_x != 0 && neighbour_a1 != pack_entry(expected_neighbours.a1)) begin
          fail("A1 entry");
        end
        if (build_y != 0 && build_x != 119 && neighbour_b0 != pack_entry(expected_neighbours.b0)) begin
          fail("B0 entry");
        end
        if (build_y != 0 && neighbour_b1 != pack_entry(expected_neighbours.b1)) begin
          fail("B1 entry");
        end
        if (build_x != 0 && build_y != 0 && neighbour_b2 != pack_entry(expected_neighbours.b2)) begin
          fail("B2 entry");
        end
        if (neighbour_col != pack_entry(expected_neighbours.col)) begin
          fail($sformatf("Col entry of region (%0d,%0d)", build_x, build_y));
        end
      end
    end
  end

  task automatic build_list(int c, int field, int x, int y, int reference);
    vector_t expected [2];
    int      scalings;
    int      cycles;
    expected_neighbours.a1  = x > 0 ? decided_value[c][y][x - 1] : intra_entry();
    expected_neighbours.b0  = y > 0 && x < 119 ? decided_value[c][y - 1][x + 1] : intra_entry();
    expected_neighbours.b1  = y > 0 ? decided_value[c][y - 1][x] : intra_entry();
    expected_neighbours.b2  = x > 0 && y > 0 ? decided_value[c][y - 1][x - 1] : intra_entry();
    expected_neighbours.col = band_value[c][field][y][x];
    request_expected        = 1;
    predictor_list(expected_neighbours, x, y, field_search[c][field][reference], expected, scalings);

    @(negedge clk);
    build_start            = 1;
    build_channel          = 1'(c);
    build_x                = 7'(x);
    build_y                = 6'(y);
    build_current_poc      = 16'(field_search[c][field][reference].current_poc);
    build_collocated_poc   = 16'(field_search[c][field][reference].collocated_poc);
    build_target_poc       = 16'(field_search[c][field][reference].target_poc);
    build_target_long_term = field_search[c][field][reference].target_long_term;
    @(negedge clk);
    build_start = 0;
    cycles      = 1;
    while (!build_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        fail($sformatf("build_done missing for channel %0d region (%0d,%0d)", c, x, y));
        $display("FAIL mvr_vector_store_tb");
        $finish;
      end
    end
    request_expected = 0;
    builds++;
    if (cycles > longest_build) begin
      longest_build = cycles;
    end
    if (cycles > 10 + 9 * scalings) begin
      waited_builds++;
    end
    if (int'($signed(build_mvp_x[0])) != expected[0].x || int'($signed(build_mvp_y[0])) != expected[0].y
        || int'($signed(build_mvp_x[1])) != expected[1].x || int'($signed(build_mvp_y[1])) != expected[1].y) begin
      fail($sformatf("list of channel %0d region (%0d,%0d) reference %0d", c, x, y, reference));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequencer steps
  // --------------------------------------------------------------------------
  task automatic begin_region(int c, int x, int y);
    @(negedge clk);
    region_begin         = 1;
    region_begin_channel = 1'(c);
    region_begin_x       = 7'(x);
    region_begin_y       = 6'(y);
    @(negedge clk);
    region_begin = 0;
  endtask

  task automatic end_region(int c);
    @(negedge clk);
    region_built         = 1;
    region_built_channel = 1'(c);
    @(negedge clk);
    region_built = 0;
  endtask

  task automatic offer_decided(int c, int x, bit expected, entry_t entry);
    decided_offered.push_back('{c, x, expected, with_noise(pack_entry(entry))});
  endtask

  // Offers one band beat for up to hold_cycles edges, whatever band_ready shows
  task automatic offer_band(int c, int row, int x, int hold_cycles, output bit taken);
    taken = 0;
    for (int n = 0; n < hold_cycles && !taken; n++) begin
      @(negedge clk);
      #1;
      band_valid   = 1;
      band_channel = 1'(c);
      band_row     = 6'(row);
      band_x       = 7'(x);
      band_data    = pack_entry(band_value[c][0][row][x]);
      @(posedge clk);
      taken = band_ready[c];
    end
    @(negedge clk);
  endtask

  task automatic reset_block(int cycles);
    @(negedge clk);
    rst_n           = 0;
    band_running    = 0;
    decided_running = 0;
    decided_offered.delete();
    repeat (cycles) @(negedge clk);
    rst_n          = 1;
    current_row[0] = 0;
    current_row[1] = 0;
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    bit     taken;
    entry_t entry;

    for (int c = 0; c < 2; c++) begin
      for (int field = 0; field < FIELDS; field++) begin
        int current;
        int collocated;
        current    = 40 + 8 * field + 3 * c;
        collocated = current - 2 - $urandom_range(0, 2);
        field_references[c][field] = $urandom_range(1, 3);
        for (int reference = 0; reference < 3; reference++) begin
          field_search[c][field][reference].current_poc      = current;
          field_search[c][field][reference].collocated_poc   = collocated;
          field_search[c][field][reference].target_poc       = current - 1 - $urandom_range(0, 4);
          field_search[c][field][reference].target_long_term = $urandom_range(0, 7) == 0;
        end
        for (int y = 0; y < 34; y++) begin
          for (int x = 0; x < 120; x++) begin
            band_value[c][field][y][x] = random_entry(collocated);
          end
        end
      end
    end

    // Readies low in reset and high in the first cycle after it
    repeat (16) @(negedge clk);
    rst_n = 1;
    @(negedge clk);
    if (band_ready != 2'b11 || !decided_ready) begin
      fail("ready low in the first cycle after reset");
    end
    if (!vector_idle) begin
      fail("vector_idle low after reset");
    end

    // Early fill: row 2 waits while the current row is 0
    for (int row = 0; row < 3; row++) begin
      for (int x = 0; x < 120 && !(row == 2 && x > 2); x++) begin
        offer_band(0, row, x, row == 2 && x == 2 ? 10 : 3, taken);
        if (taken != !(row == 2 && x == 2)) begin
          fail($sformatf("band beat of row %0d x %0d %s", row, x, taken ? "taken" : "refused"));
        end
      end
    end
    if (band_ready[0] || vector_idle || band_writes[0] != 240) begin
      fail("row 2 not held while the current row is 0");
    end
    begin_region(0, 0, 1);
    offer_band(0, 2, 2, 10, taken);
    repeat (4) @(negedge clk);
    if (!taken || band_writes[0] != 243 || !vector_idle) begin
      fail("row 2 not written once the current row became 1");
    end

    // BIST select lowers every ready
    @(negedge clk);
    bist_hold = 1;
    @(negedge clk);
    if (band_ready != 2'b00 || decided_ready) begin
      fail("ready high while bist_hold is 1");
    end
    repeat (4) @(negedge clk);
    bist_hold = 0;
    @(negedge clk);
    if (band_ready != 2'b11 || !decided_ready) begin
      fail("ready low after bist_hold fell");
    end

    // A decided vector without a region is discarded
    reset_block(16);
    decided_running = 1;
    offer_decided(1, 0, 0, make_entry(5, 5, 3, 1, 0));
    repeat (10) @(negedge clk);
    if (discarded != 1 || above_writes != 0) begin
      fail("decided vector without a region not discarded");
    end

    // A decided vector waits for region_built
    begin_region(1, 7, 0);
    entry = make_entry(-9, 4, 30, 1, 0);
    offer_decided(1, 7, 1, entry);
    repeat (20) @(negedge clk);
    if (above_writes != 0 || vector_idle) begin
      fail("decided vector not held before region_built");
    end
    end_region(1);
    repeat (6) @(negedge clk);
    if (above_writes != 1 || !vector_idle) begin
      fail("decided vector not written after region_built");
    end
    offer_decided(1, 7, 0, make_entry(5, 5, 3, 1, 0));
    repeat (10) @(negedge clk);
    if (discarded != 2) begin
      fail("second decided vector of a region not discarded");
    end
    $display("directed cases: %0d errors", errors);

    // Reset in mid-traffic, then two fields of both channels
    band_running = 1;
    repeat (7) @(negedge clk);
    reset_block(16);
    for (int c = 0; c < 2; c++) begin
      band_field[c]    = 0;
      band_next_row[c] = 0;
      band_next_x[c]   = 0;
      band_finished[c] = 0;
    end
    band_running    = 1;
    decided_running = 1;
    begin
      int next_x [2];
      int next_y [2];
      int next_field [2];
      bit can_start [2];
      bit finished [2];
      int last;
      int regions;
      last    = 1;
      regions = 0;
      for (int c = 0; c < 2; c++) begin
        next_x[c]     = 0;
        next_y[c]     = 0;
        next_field[c] = 0;
        can_start[c]  = 1;
        finished[c]   = 0;
      end
      fork
        forever begin
          @(posedge clk);
          for (int c = 0; c < 2; c++) begin
            if (decided_received[c]) begin
              can_start[c] = 1;
            end
          end
        end
      join_none

      while (!(finished[0] && finished[1])) begin
        int     c;
        entry_t decided;
        bit     early;
        c = 1 - last;
        if (!can_start[c] || finished[c]) begin
          c = last;
        end
        if (!can_start[c] || finished[c]) begin
          @(negedge clk);
        end else begin
          last         = c;
          can_start[c] = 0;

          // Band speed changes every 500 regions, slow enough at times to
          // leave the builder waiting
          if (regions % 500 == 0) begin
            band_gap_percent = $urandom_range(0, 2) == 0 ? 99 : $urandom_range(0, 60);
          end
          regions++;

          begin_region(c, next_x[c], next_y[c]);
          decided = random_entry(field_search[c][next_field[c]][0].current_poc);
          early   = $urandom_range(0, 3) == 0;
          if (early) begin
            decided_early++;
            offer_decided(c, next_x[c], 1, decided);
          end
          for (int reference = 0; reference < field_references[c][next_field[c]]; reference++) begin
            build_list(c, next_field[c], next_x[c], next_y[c], reference);
          end
          end_region(c);
          decided_value[c][next_y[c]][next_x[c]] = decided;
          if (!early) begin
            offer_decided(c, next_x[c], 1, decided);
          end

          next_x[c]++;
          if (next_x[c] == 120) begin
            next_x[c] = 0;
            next_y[c]++;
          end
          if (next_y[c] == 34) begin
            next_y[c] = 0;
            next_field[c]++;
          end
          finished[c] = next_field[c] == FIELDS;
        end
      end
      while (decided_offered.size() != 0 || decided_valid) begin
        @(negedge clk);
      end
      repeat (10) @(negedge clk);
      if (!vector_idle) begin
        fail("vector_idle low at the end");
      end
      $display("%0d regions, %0d builds, %0d neighbour responses checked, longest build %0d cycles",
               regions, builds, neighbour_checks, longest_build);
    end

    $display("band_ready low %0d and %0d cycles, %0d builds waited for Col", ready_low_cycles[0],
             ready_low_cycles[1], waited_builds);
    $display("band writes behind a read %0d, decided writes behind a read %0d", band_writes_behind_reads,
             decided_writes_behind_reads);
    $display("decided vectors sent before region_built %0d, discarded %0d", decided_early, discarded);
    if (errors == 0) begin
      $display("PASS mvr_vector_store_tb");
    end else begin
      $display("FAIL mvr_vector_store_tb");
    end
    $finish;
  end

endmodule
