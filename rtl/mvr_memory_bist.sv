// ============================================================================
// mvr_memory_bist.sv -- Cleome-MVR March C- memory BIST controller
// ============================================================================
module mvr_memory_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_request,
  input  logic        core_idle,
  output logic        bist_select,
  output logic        bist_hold,
  output logic        bist_active,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        bist_refused,

  output logic [7:0]  bist_address,
  output logic        bist_read,
  output logic        bist_write,
  output logic        bist_pattern,
  output logic        bist_compare,
  output logic        bist_expect,
  input  logic [12:0] bist_error
);

  // March elements in order, then a drain state that lets the last compare
  // reach bist_fail a few cycles ahead of bist_done.
  localparam logic [2:0] ELEMENT_UP_W0    = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1 = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0 = 3'd2;
  localparam logic [2:0] ELEMENT_DN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_UP_R0    = 3'd5;
  localparam logic [2:0] ELEMENT_DRAIN    = 3'd6;
  localparam logic [7:0] DRAIN_CYCLES     = 8'd7;

  logic       request_previous;
  logic       request_rise;
  logic [1:0] decide_delay;
  logic       decide;
  logic       start;
  logic       running;
  logic [2:0] element;
  logic       write_phase;
  logic       read_write_element;
  logic       descending;
  logic       element_last;
  logic       address_hold;
  logic       step;

  // ---- Start and refusal ------------------------------------------------------
  // The readies are held low from the edge after the request arrives, and the
  // core is judged two edges later. core_idle lags an accepted beat by two
  // edges, so a beat still held then is seen and the start is refused.
  assign request_rise = bist_request && !request_previous;
  assign decide       = decide_delay[1];
  assign start        = decide && bist_request && core_idle && !bist_active;
  assign bist_hold    = request_rise || decide_delay != 2'b00 || bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_previous <= 1'b0;
      decide_delay     <= 2'b00;
      bist_refused     <= 1'b0;
      bist_active      <= 1'b0;
    end else begin
      request_previous <= bist_request;
      decide_delay     <= {decide_delay[0], request_rise};

      if (!bist_request) begin
        bist_refused <= 1'b0;
      end else if (decide && !start) begin
        bist_refused <= 1'b1;
      end

      if (start) begin
        bist_active <= 1'b1;
      end
    end
  end

  assign bist_select = bist_active;

  // ---- March sequence ---------------------------------------------------------
  assign read_write_element = (element >= ELEMENT_UP_R0_W1) && (element <= ELEMENT_DN_R1_W0);
  assign descending         = (element == ELEMENT_DN_R0_W1) || (element == ELEMENT_DN_R1_W0);
  assign element_last       = descending ? (bist_address == 8'd0) : (bist_address == 8'd255);
  assign step               = !read_write_element || write_phase;

  // The next element starts where this one ended when the direction turns
  assign address_hold = element_last && ((element == ELEMENT_UP_R1_W0) || (element == ELEMENT_DN_R1_W0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      element      <= ELEMENT_UP_W0;
      write_phase  <= 1'b0;
      bist_address <= 8'd0;
      bist_done    <= 1'b0;
    end else if (start) begin
      running      <= 1'b1;
      element      <= ELEMENT_UP_W0;
      write_phase  <= 1'b0;
      bist_address <= 8'd0;
    end else if (running && (element == ELEMENT_DRAIN)) begin
      bist_address <= bist_address + 8'd1;
      if (bist_address == DRAIN_CYCLES) begin
        running   <= 1'b0;
        bist_done <= 1'b1;
      end
    end else if (running) begin
      if (read_write_element) begin
        write_phase <= !write_phase;
      end

      if (step) begin
        if (element_last) begin
          element <= element + 3'd1;
        end

        if (address_hold) begin
          bist_address <= bist_address;
        end else if (descending) begin
          bist_address <= bist_address - 8'd1;
        end else begin
          bist_address <= bist_address + 8'd1;
        end
      end
    end
  end

  // ---- Memory bus -------------------------------------------------------------
  always_comb begin
    bist_read    = running && !write_phase && (read_write_element || (element == ELEMENT_UP_R0));
    bist_write   = running && ((element == ELEMENT_UP_W0) || write_phase);
    bist_pattern = element[0];
  end

  // ---- Compare and result -----------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_compare <= 1'b0;
      bist_expect  <= 1'b0;
      bist_fail    <= 1'b0;
    end else begin
      bist_compare <= bist_read;
      bist_expect  <= !element[0];
      bist_fail    <= |bist_error;
    end
  end

endmodule
