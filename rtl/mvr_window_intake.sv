// ============================================================================
// mvr_window_intake.sv -- Window requests and engine bank fill
// ============================================================================
module mvr_window_intake
  import mvr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_hold,

  output logic                 fetch_valid,
  input  logic                 fetch_ready,
  output logic                 fetch_channel,
  output logic [2:0]           fetch_reference,
  output logic                 fetch_engine,
  output logic [15:0]          fetch_x,
  output logic [15:0]          fetch_y,
  output logic [TAG_WIDTH-1:0] fetch_tag,

  input  logic                 window_valid,
  output logic                 window_ready,
  input  logic [127:0]         window_data,
  input  logic [TAG_WIDTH-1:0] window_tag,

  input  logic                 fill_start,
  input  logic                 fill_channel,
  input  logic [2:0]           fill_reference,
  input  logic                 fill_half,
  input  logic [1:0][15:0]     fill_x,
  input  logic [1:0][15:0]     fill_y,
  output logic                 fill_done,

  output logic [1:0]           window_write_enable,
  output logic [6:0]           window_write_address,
  output logic                 window_write_side,
  output logic [127:0]         window_write_data,
  output logic                 window_idle
);

  // --------------------------------------------------------------------------
  // Request tag
  // --------------------------------------------------------------------------
  logic                 reset_delayed;
  logic [TAG_WIDTH-1:0] tag;

  // The tag has no reset and steps once as rst_n releases, so beats of
  // requests issued before a core reset never match the new tag.
  always_ff @(posedge clk) begin
    reset_delayed <= !rst_n;
    if (reset_delayed && rst_n) begin
      tag <= tag + 1'b1;
    end
  end

  assign fetch_tag = tag;

  // --------------------------------------------------------------------------
  // Fetch requests
  // --------------------------------------------------------------------------
  logic fetch_load;

  // fetch_ready selects the hold path directly. Engine 1's request follows
  // engine 0's, from fill_x and fill_y, which stay put until fill_done.
  assign fetch_load = !fetch_valid || fetch_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (fetch_load) begin
      fetch_valid <= fetch_valid ? !fetch_engine : fill_start;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_engine <= fetch_valid;
      fetch_x      <= fetch_valid ? fill_x[1] : fill_x[0];
      fetch_y      <= fetch_valid ? fill_y[1] : fill_y[0];
    end
    if (fill_start) begin
      fetch_channel   <= fill_channel;
      fetch_reference <= fill_reference;
    end
  end

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------
  logic [1:0][127:0]          buffer_data;
  logic [1:0][TAG_WIDTH-1:0]  buffer_tag;
  logic                       buffer_write_pointer;
  logic                       buffer_read_pointer;
  logic [1:0]                 buffer_count;
  logic [1:0]                 buffer_count_next;
  logic                       push;
  logic                       pop;

  always_ff @(posedge clk) begin
    if (window_ready) begin
      buffer_data[buffer_write_pointer] <= window_data;
      buffer_tag[buffer_write_pointer]  <= window_tag;
    end
  end

  // Every buffered beat leaves in the next cycle, written or dropped
  always_comb begin
    push              = window_valid && window_ready;
    pop               = buffer_count != 2'd0;
    buffer_count_next = buffer_count + 2'(push) - 2'(pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer  <= 1'b0;
      buffer_count         <= 2'd0;
      window_ready         <= 1'b0;
    end else begin
      buffer_write_pointer <= buffer_write_pointer ^ push;
      buffer_read_pointer  <= buffer_read_pointer ^ pop;
      buffer_count         <= buffer_count_next;
      window_ready         <= !buffer_count_next[1] && !bist_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Beat count
  // --------------------------------------------------------------------------
  logic       filling;
  logic       beat_engine;
  logic [5:0] beat;
  logic       beat_match;
  logic       beat_last;

  always_comb begin
    beat_match = pop && filling && buffer_tag[buffer_read_pointer] == tag;
    beat_last  = beat == 6'(WINDOW_BEATS - 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling     <= 1'b0;
      beat_engine <= 1'b0;
      beat        <= 6'd0;
      fill_done   <= 1'b0;
    end else begin
      fill_done <= beat_match && beat_engine && beat_last;
      if (fill_start) begin
        filling <= 1'b1;
      end else if (beat_match && beat_engine && beat_last) begin
        filling <= 1'b0;
      end
      if (beat_match) begin
        beat_engine <= beat_engine ^ beat_last;
        beat        <= beat_last ? 6'd0 : beat + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank writes
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_write_enable <= 2'b00;
    end else begin
      window_write_enable <= {beat_match && beat_engine, beat_match && !beat_engine};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_match) begin
      window_write_address <= {fill_half, 1'b0, beat[5:1]};
      window_write_side    <= beat[0];
      window_write_data    <= buffer_data[buffer_read_pointer];
    end
  end

  assign window_idle = !filling && buffer_count == 2'd0;

endmodule
