# ============================================================================
# resets.tcl -- Cleome-MVR asynchronous reset inputs
# ============================================================================

# ---- Arrival -----------------------------------------------------------------
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk  0 [get_ports apb_rst_n]

# ---- Bound -------------------------------------------------------------------
# Each reset asserts asynchronously and is released through a two-flop
# synchronizer, so it has no port budget. Its pin to the synchronizer is bounded
# to one core_clk period, ignoring clock latency, and removal is not checked
# because the release is resynchronized.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
