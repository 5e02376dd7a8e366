// ============================================================================
// mvr_regfile_128x64.sv -- Cleome-MVR 128x64 register file with BIST access
// ============================================================================
module mvr_regfile_128x64 (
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

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        mismatch;
  logic        bist_in_range;
  logic        bist_read_issued;

  // ---- BIST multiplexer -------------------------------------------------------
  assign bist_in_range = !bist_address[7];

  always_comb begin
    if (bist_select) begin
      macro_read_enable   = bist_read && bist_in_range;
      macro_read_address  = bist_address[6:0];
      macro_write_enable  = bist_write && bist_in_range;
      macro_write_address = bist_address[6:0];
      macro_write_data    = {64{bist_pattern}};
    end else begin
      macro_read_enable   = read_enable;
      macro_read_address  = read_address;
      macro_write_enable  = write_enable;
      macro_write_address = write_address;
      macro_write_data    = write_data;
    end
  end

  // ---- Macro ------------------------------------------------------------------
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read_enable && !shift_hold),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable && !shift_hold),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

  // ---- BIST compare -----------------------------------------------------------
  // Every bit of a word holds the same value, so one AND and one OR tree
  // replace a 64-bit comparator
  assign mismatch = bist_expect ? !(&read_data) : (|read_data);

  // A read above word 127 is dropped, so its compare must be skipped to avoid
  // checking the data of an earlier read.
  always_ff @(posedge clk) begin
    bist_read_issued <= bist_select && bist_read && bist_in_range;
  end

  always_ff @(posedge clk) begin
    if (!bist_select) begin
      bist_error <= 1'b0;
    end else if (bist_compare && bist_read_issued && mismatch) begin
      bist_error <= 1'b1;
    end
  end

endmodule
