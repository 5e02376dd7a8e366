// ============================================================================
// mvr_ram_256x64.sv -- Cleome-MVR 256x64 one-port RAM with BIST access
// ============================================================================
module mvr_ram_256x64 (
  input  logic        clk,
  input  logic        shift_hold,

  input  logic        bist_select,
  input  logic [7:0]  bist_address,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic        bist_pattern,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic        bist_error,

  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        macro_enable;
  logic        macro_write_enable;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic        mismatch;

  // ---- BIST multiplexer -------------------------------------------------------
  always_comb begin
    if (bist_select) begin
      macro_enable       = bist_read || bist_write;
      macro_write_enable = bist_write;
      macro_address      = bist_address;
      macro_write_data   = {64{bist_pattern}};
    end else begin
      macro_enable       = enable;
      macro_write_enable = write_enable;
      macro_address      = address;
      macro_write_data   = write_data;
    end
  end

  // ---- Macro ------------------------------------------------------------------
  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (macro_enable && !shift_hold),
    .we_in  (macro_write_enable),
    .addr_in(macro_address),
    .wd_in  (macro_write_data),
    .rd_out (read_data)
  );

  // ---- BIST compare -----------------------------------------------------------
  // Every bit of a word holds the same value, so one AND and one OR tree
  // replace a 64-bit comparator
  assign mismatch = bist_expect ? !(&read_data) : (|read_data);

  always_ff @(posedge clk) begin
    if (!bist_select) begin
      bist_error <= 1'b0;
    end else if (bist_compare && mismatch) begin
      bist_error <= 1'b1;
    end
  end

endmodule
