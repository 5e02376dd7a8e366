# ============================================================================
# case_test.tcl -- Cleome-MVR static test controls in scan modes
# ============================================================================

# ---- Scan on -----------------------------------------------------------------
# test_mode high selects the shift clocks at every clock mux and holds both
# reset synchronizer outputs inactive.
set_case_analysis 1 [get_ports test_mode]

# ---- Function clocks stopped -------------------------------------------------
# core_clk and apb_clk are deselected at every clock mux and reach only the
# reset synchronizers, whose outputs test_mode overrides, so both are stopped.
set_case_analysis 0 [get_ports {core_clk apb_clk}]

# ---- Resets inactive ---------------------------------------------------------
# The reset pins reach only those synchronizers, so both are held inactive.
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}]
