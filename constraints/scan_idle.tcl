# ============================================================================
# scan_idle.tcl -- Cleome-MVR scan pins while scan is off
# ============================================================================

# ---- Arrival -----------------------------------------------------------------
set_input_delay  -clock core_clk 0 [get_ports test_si*]
set_output_delay -clock core_clk 0 [get_ports test_so*]

# ---- Cut paths ---------------------------------------------------------------
# With test_mode low every scan enable is low, so test_si never reaches a flop
# and test_so carries no function data. The tester reads the chains only in
# scan modes, where these pins are timed. A chain can start on an apb_clk flop
# (apb_prdata[2]_reg in R4), so the scan inputs keep a bound of one core_clk
# period in place of a false path, as every crossing must.
set_max_delay 1000 -ignore_clock_latency -from [get_ports test_si*]
set_false_path -hold -from [get_ports test_si*]
set_false_path -to [get_ports test_so*]
