# ============================================================================
# crossings.tcl -- Cleome-MVR apb_clk and core_clk crossings
# ============================================================================

# ---- Bounded crossings -------------------------------------------------------
# apb_clk and core_clk are asynchronous. Every path between them ends in a
# synchronizer or in a bank loaded by an enable from one, so each is bounded to
# one core_clk period, ignoring clock latency, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk]  -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
