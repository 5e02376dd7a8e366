// ============================================================================
// mvr_source_intake.sv -- Source port and region slots
// ============================================================================
module mvr_source_intake (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            bist_hold,

  input  logic            source_valid,
  output logic            source_ready,
  input  logic [127:0]    source_data,
  input  logic            source_channel,
  input  logic [6:0]      source_x,
  input  logic [5:0]      source_y,
  input  logic            source_field_start,

  output logic [1:0]      region_ready,
  output logic [1:0][1:0] region_slot,
  output logic [1:0][6:0] region_x,
  output logic [1:0][5:0] region_y,
  output logic [1:0]      region_field_start,
  input  logic [1:0]      region_release,

  output logic            source_write_enable,
  output logic [6:0]      source_write_address,
  output logic [127:0]    source_write_data,
  output logic            source_idle
);

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------
  logic [1:0][127:0] buffer_data;
  logic [1:0]        buffer_channel;
  logic [1:0][6:0]   buffer_x;
  logic [1:0][5:0]   buffer_y;
  logic [1:0]        buffer_field_start;
  logic              buffer_write_pointer;
  logic              buffer_read_pointer;
  logic [1:0]        buffer_count;
  logic [1:0]        buffer_count_next;
  logic              push;
  logic              pop;

  // The free entry is loaded whenever ready is high, so the port feeds the
  // entry flops with no valid term in their enables.
  always_ff @(posedge clk) begin
    if (source_ready) begin
      buffer_data[buffer_write_pointer]        <= source_data;
      buffer_channel[buffer_write_pointer]     <= source_channel;
      buffer_x[buffer_write_pointer]           <= source_x;
      buffer_y[buffer_write_pointer]           <= source_y;
      buffer_field_start[buffer_write_pointer] <= source_field_start;
    end
  end

  always_comb begin
    push              = source_valid && source_ready;
    buffer_count_next = buffer_count + 2'(push) - 2'(pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer  <= 1'b0;
      buffer_count         <= 2'd0;
      source_ready         <= 1'b0;
    end else begin
      buffer_write_pointer <= buffer_write_pointer ^ push;
      buffer_read_pointer  <= buffer_read_pointer ^ pop;
      buffer_count         <= buffer_count_next;
      source_ready         <= !buffer_count_next[1] && !bist_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Row writes
  // --------------------------------------------------------------------------
  logic [3:0]      write_row;
  logic            write_channel;
  logic [1:0]      write_slot;
  logic            head_channel;
  logic            first_row;
  logic            row_channel;
  logic [1:0]      row_slot;
  logic [1:0][2:0] slots_used;
  logic [2:0]      head_used;
  logic [1:0][2:0] slots_complete;
  logic [1:0][1:0] oldest_slot;

  always_comb begin
    head_channel = buffer_channel[buffer_read_pointer];
    head_used    = slots_used[head_channel];
    first_row    = write_row == 4'd0;
    pop          = buffer_count != 2'd0 && (!first_row || !head_used[2]);
    row_channel  = first_row ? head_channel : write_channel;
    row_slot     = first_row ? oldest_slot[head_channel] + head_used[1:0] : write_slot;

    source_write_enable  = pop;
    source_write_address = {row_channel, row_slot, write_row};
    source_write_data    = buffer_data[buffer_read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= 4'd0;
    end else begin
      write_row <= write_row + 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && first_row) begin
      write_channel <= row_channel;
      write_slot    <= row_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Slot rings
  // --------------------------------------------------------------------------
  logic [6:0] header_x           [2][4];
  logic [5:0] header_y           [2][4];
  logic       header_field_start [2][4];
  logic [1:0] slot_open;
  logic [1:0] slot_close;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      slot_open[c]  = pop && first_row && row_channel == c[0];
      slot_close[c] = pop && write_row == 4'd15 && row_channel == c[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used     <= '0;
      slots_complete <= '0;
      oldest_slot    <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        slots_used[c]     <= slots_used[c] + 3'(slot_open[c]) - 3'(region_release[c]);
        slots_complete[c] <= slots_complete[c] + 3'(slot_close[c]) - 3'(region_release[c]);
        oldest_slot[c]    <= oldest_slot[c] + 2'(region_release[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (slot_open[c]) begin
        header_x[c][row_slot]           <= buffer_x[buffer_read_pointer];
        header_y[c][row_slot]           <= buffer_y[buffer_read_pointer];
        header_field_start[c][row_slot] <= buffer_field_start[buffer_read_pointer];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Oldest region of each channel
  // --------------------------------------------------------------------------
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      region_ready[c]       = slots_complete[c] != 3'd0;
      region_slot[c]        = oldest_slot[c];
      region_x[c]           = header_x[c][oldest_slot[c]];
      region_y[c]           = header_y[c][oldest_slot[c]];
      region_field_start[c] = header_field_start[c][oldest_slot[c]];
    end
    source_idle = buffer_count == 2'd0 && slots_used == '0;
  end

endmodule
