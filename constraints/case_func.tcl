# ============================================================================
# case_func.tcl -- Cleome-MVR static test controls in function modes
# ============================================================================

# ---- Scan off ----------------------------------------------------------------
# test_mode low selects core_clk and apb_clk at every clock mux and holds every
# scan enable low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]

# ---- Test clock stopped ------------------------------------------------------
# The tester stops scan_clk outside scan modes, and the divider ring stands
# still at its held value 0110, so the shift clocks are constant and the scan
# enable registers they clock are idle.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_pins {u_shift_clock_divider.g_clock[0].u_buffer.u_cell/Y}]
set_case_analysis 1 [get_pins {u_shift_clock_divider.g_clock[1].u_buffer.u_cell/Y}]
set_case_analysis 1 [get_pins {u_shift_clock_divider.g_clock[2].u_buffer.u_cell/Y}]
set_case_analysis 0 [get_pins {u_shift_clock_divider.g_clock[3].u_buffer.u_cell/Y}]
