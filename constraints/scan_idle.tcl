# ============================================================================
# scan_idle.tcl -- Cleome-MVR scan pins while scan is off
# ============================================================================

# ---- Arrival -----------------------------------------------------------------
set_input_delay  -clock core_clk 0 [get_ports test_si*]
set_output_delay -clock core_clk 0 [get_ports test_so*]

# ---- Cut paths ---------------------------------------------------------------
# With test_mode low every scan enable is low, so test_si never reaches a flop
# and test_so carries no function data. The tester reads the chains only in
# scan modes, where these pins are timed.
set_false_path -from [get_ports test_si*]
set_false_path -to   [get_ports test_so*]
