# ============================================================================
# clocks_func.tcl -- Cleome-MVR function and BIST clocks
# ============================================================================

# ---- Core clock --------------------------------------------------------------
create_clock -name core_clk -period 1000  -waveform {0 500}  [get_ports core_clk]

# ---- Register clock ----------------------------------------------------------
create_clock -name apb_clk  -period 10000 -waveform {0 5000} [get_ports apb_clk]

# ---- Uncertainty -------------------------------------------------------------
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk apb_clk}]
