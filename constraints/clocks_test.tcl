# ============================================================================
# clocks_test.tcl -- Cleome-MVR scan clock and shift clocks
# ============================================================================

# ---- Scan clock --------------------------------------------------------------
create_clock -name scan_clk -period 1250 -waveform {0 625} [get_ports scan_clk]

# ---- Shift clocks ------------------------------------------------------------
# The divider ring circulates two adjacent ones, so each shift clock is high
# for two scan_clk periods, and shift_clk g rises one scan_clk period after
# shift_clk g-1. The clocks are defined on the buffer after each ring flop,
# because the tree builder cannot start from a register output.
foreach group {0 1 2 3} {
  set rise [expr {2 * $group + 1}]
  create_generated_clock -name shift_clk$group \
    -source [get_ports scan_clk] -master_clock scan_clk \
    -edges [list $rise [expr {$rise + 4}] [expr {$rise + 8}]] \
    [get_pins "u_shift_clock_divider.g_clock\[$group\].u_buffer.u_cell/Y"]
}

# ---- Uncertainty -------------------------------------------------------------
set_clock_uncertainty -setup 30 [get_clocks {scan_clk shift_clk*}]
set_clock_uncertainty -hold  8  [get_clocks {scan_clk shift_clk*}]
