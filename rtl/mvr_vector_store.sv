// ============================================================================
// mvr_vector_store.sv -- Collocated band, above row and neighbour reads
// ============================================================================
module mvr_vector_store
  import mvr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_hold,

  input  logic             band_valid,
  output logic [1:0]       band_ready,
  input  logic             band_channel,
  input  logic [5:0]       band_row,
  input  logic [6:0]       band_x,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      band_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             decided_valid,
  output logic             decided_ready,
  input  logic             decided_channel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      decided_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             region_begin,
  input  logic             region_begin_channel,
  input  logic [6:0]       region_begin_x,
  input  logic [5:0]       region_begin_y,
  input  logic             region_built,
  input  logic             region_built_channel,

  input  logic             neighbour_request,
  input  logic             neighbour_channel,
  input  logic [6:0]       neighbour_x,
  input  logic [5:0]       neighbour_y,
  output logic             neighbour_valid,
  output logic [63:0]      neighbour_a1,
  output logic [63:0]      neighbour_b0,
  output logic [63:0]      neighbour_b1,
  output logic [63:0]      neighbour_b2,
  output logic [63:0]      neighbour_col,

  output logic [1:0]       decided_received,
  output logic             decided_unexpected,
  output logic             vector_idle,

  output logic [1:0]       band_ram_enable,
  output logic [1:0]       band_ram_write,
  output logic [1:0][7:0]  band_ram_address,
  output logic [1:0][63:0] band_ram_write_data,
  input  logic [1:0][63:0] band_ram_read_data,

  output logic             above_ram_enable,
  output logic             above_ram_write,
  output logic [7:0]       above_ram_address,
  output logic [63:0]      above_ram_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      above_ram_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Bits 63:50 of an entry are ignored, so they are neither buffered nor stored
  localparam int ENTRY_BITS = ENTRY_LONG_TERM + 1;
  localparam int LAST_ROW   = REGION_ROWS_FIELD - 1;
  localparam int LAST_X     = REGIONS_PER_ROW - 1;

  // --------------------------------------------------------------------------
  // Region state per channel
  // --------------------------------------------------------------------------
  logic [1:0][5:0] current_row;
  logic [1:0]      region_pending;
  logic [1:0]      region_complete;
  logic [1:0][6:0] pending_x;
  logic            decided_write;
  logic            decided_discard;
  logic            decided_head_channel;

  always_ff @(posedge clk) begin
    if (region_begin) begin
      pending_x[region_begin_channel] <= region_begin_x;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_row     <= '0;
      region_pending  <= '0;
      region_complete <= '0;
    end else begin
      if (decided_write) begin
        region_pending[decided_head_channel] <= 1'b0;
      end
      if (region_built) begin
        region_complete[region_built_channel] <= 1'b1;
      end
      if (region_begin) begin
        current_row[region_begin_channel]     <= region_begin_y;
        region_pending[region_begin_channel]  <= 1'b1;
        region_complete[region_begin_channel] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Neighbour reads
  // --------------------------------------------------------------------------
  logic            request_waiting;
  logic            request_channel;
  logic [6:0]      request_x;
  logic [5:0]      request_y;
  logic            read_second;
  logic            read_last;
  logic [1:0][5:0] last_row;
  logic [1:0][6:0] last_x;
  logic [5:0]      next_row;
  logic            entry_arrived;
  logic            read_first;
  logic [1:0]      band_read;

  // The Col entry has arrived once its row is written up to x, or once the
  // next row has started. Rows wrap from the last row to row 0 of a new field.
  always_comb begin
    next_row      = request_y == 6'(LAST_ROW) ? 6'd0 : request_y + 6'd1;
    entry_arrived = (last_row[request_channel] == request_y && last_x[request_channel] >= request_x)
                 || last_row[request_channel] == next_row;
    band_read     = {read_first && request_channel, read_first && !request_channel};
  end

  always_ff @(posedge clk) begin
    if (neighbour_request) begin
      request_channel <= neighbour_channel;
      request_x       <= neighbour_x;
      request_y       <= neighbour_y;
    end
  end

  // The arrival check is registered, which keeps its compare off the RAM
  // control paths into the macros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_waiting <= 1'b0;
      read_first      <= 1'b0;
      read_second     <= 1'b0;
      read_last       <= 1'b0;
      neighbour_valid <= 1'b0;
    end else begin
      request_waiting <= neighbour_request || (request_waiting && !entry_arrived);
      read_first      <= request_waiting && entry_arrived;
      read_second     <= read_first;
      read_last       <= read_second;
      neighbour_valid <= read_last;
    end
  end

  // Capture the cycle after each read
  logic [ENTRY_BITS-1:0] b0_entry;
  logic [ENTRY_BITS-1:0] b1_entry;
  logic [ENTRY_BITS-1:0] col_entry;
  logic [ENTRY_BITS-1:0] col_read_data;

  always_comb begin
    col_read_data = ENTRY_BITS'(band_ram_read_data[request_channel]);
  end

  always_ff @(posedge clk) begin
    if (read_second) begin
      b0_entry  <= above_ram_read_data[ENTRY_BITS-1:0];
      col_entry <= col_read_data;
    end
    if (read_last) begin
      b1_entry <= above_ram_read_data[ENTRY_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Band input buffers and writes
  // --------------------------------------------------------------------------
  // A row is written when it is the current row or the other half's row.
  // A row two ahead would overwrite the current row, so it waits.
  for (genvar c = 0; c < 2; c++) begin : band_buffer
    logic [1:0][ENTRY_BITS-1:0] entry;
    logic [1:0][5:0]            entry_row;
    logic [1:0][6:0]            entry_x;
    logic                       write_slot;
    logic                       read_slot;
    logic [1:0]                 count;
    logic [1:0]                 count_next;
    logic                       push;
    logic                       pop;
    logic [5:0]                 head_row;
    logic [6:0]                 head_x;

    always_comb begin
      push       = band_valid && band_ready[c] && band_channel == 1'(c);
      head_row   = entry_row[read_slot];
      head_x     = entry_x[read_slot];
      pop        = count != 2'd0
                && (head_row == current_row[c] || head_row[0] != current_row[c][0])
                && !band_read[c];
      count_next = count + 2'(push) - 2'(pop);

      band_ram_enable[c]     = band_read[c] || pop;
      band_ram_write[c]      = pop;
      band_ram_address[c]    = band_read[c] ? {request_y[0], request_x} : {head_row[0], head_x};
      band_ram_write_data[c] = 64'(entry[read_slot]);
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entry[write_slot]     <= band_data[ENTRY_BITS-1:0];
        entry_row[write_slot] <= band_row;
        entry_x[write_slot]   <= band_x;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot    <= 1'b0;
        read_slot     <= 1'b0;
        count         <= '0;
        band_ready[c] <= 1'b0;
        last_row[c]   <= 6'(LAST_ROW);
        last_x[c]     <= 7'(LAST_X);
      end else begin
        count         <= count_next;
        band_ready[c] <= !bist_hold && count_next != 2'd2;
        if (push) begin
          write_slot <= !write_slot;
        end
        if (pop) begin
          read_slot   <= !read_slot;
          last_row[c] <= head_row;
          last_x[c]   <= head_x;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decided input buffer
  // --------------------------------------------------------------------------
  logic [1:0][ENTRY_BITS-1:0] decided_entry;
  logic [1:0]                 decided_entry_channel;
  logic                       decided_write_slot;
  logic                       decided_read_slot;
  logic [1:0]                 decided_count;
  logic [1:0]                 decided_count_next;
  logic                       decided_push;
  logic                       decided_pop;
  logic [ENTRY_BITS-1:0]      decided_head;

  always_comb begin
    decided_push         = decided_valid && decided_ready;
    decided_pop          = decided_write || decided_discard;
    decided_count_next   = decided_count + 2'(decided_push) - 2'(decided_pop);
    decided_head         = decided_entry[decided_read_slot];
    decided_head_channel = decided_entry_channel[decided_read_slot];
  end

  always_ff @(posedge clk) begin
    if (decided_push) begin
      decided_entry[decided_write_slot]         <= decided_data[ENTRY_BITS-1:0];
      decided_entry_channel[decided_write_slot] <= decided_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_write_slot <= 1'b0;
      decided_read_slot  <= 1'b0;
      decided_count      <= '0;
      decided_ready      <= 1'b0;
    end else begin
      decided_count <= decided_count_next;
      decided_ready <= !bist_hold && decided_count_next != 2'd2;
      if (decided_push) begin
        decided_write_slot <= !decided_write_slot;
      end
      if (decided_pop) begin
        decided_read_slot <= !decided_read_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Above row, left and above-left entries
  // --------------------------------------------------------------------------
  logic                       decided_read;
  logic                       decided_read_done;
  logic                       above_left_load;
  logic [1:0][ENTRY_BITS-1:0] left_entry;
  logic [1:0][ENTRY_BITS-1:0] above_left_entry;

  // A decided write first reads the entry that it overwrites, which is the
  // above-left neighbour of the channel's next region.
  always_comb begin
    decided_discard = decided_count != 2'd0 && !region_pending[decided_head_channel];
    decided_read    = decided_count != 2'd0 && region_pending[decided_head_channel] && region_complete[decided_head_channel]
                   && !decided_read_done && !read_first && !read_second;
    decided_write   = decided_read_done && !read_first && !read_second;

    above_ram_enable     = read_first || read_second || decided_read || decided_write;
    above_ram_write      = decided_write;
    above_ram_write_data = 64'(decided_head);
    if (read_first) begin
      above_ram_address = {request_channel, request_x + 7'd1};
    end else if (read_second) begin
      above_ram_address = {request_channel, request_x};
    end else begin
      above_ram_address = {decided_head_channel, pending_x[decided_head_channel]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_read_done  <= 1'b0;
      above_left_load    <= 1'b0;
      decided_received   <= '0;
      decided_unexpected <= 1'b0;
    end else begin
      decided_read_done  <= decided_read || (decided_read_done && !decided_write);
      above_left_load    <= decided_read;
      decided_received   <= {decided_write && decided_head_channel, decided_write && !decided_head_channel};
      decided_unexpected <= decided_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (above_left_load) begin
      above_left_entry[decided_head_channel] <= above_ram_read_data[ENTRY_BITS-1:0];
    end
    if (decided_write) begin
      left_entry[decided_head_channel] <= decided_head;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  always_comb begin
    neighbour_a1  = 64'(left_entry[request_channel]);
    neighbour_b0  = 64'(b0_entry);
    neighbour_b1  = 64'(b1_entry);
    neighbour_b2  = 64'(above_left_entry[request_channel]);
    neighbour_col = 64'(col_entry);
    vector_idle   = band_buffer[0].count == 2'd0 && band_buffer[1].count == 2'd0 && decided_count == 2'd0;
  end

endmodule
