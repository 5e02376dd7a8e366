# ============================================================================
# shift.sdc -- Cleome-MVR scan shift mode constraints
# ============================================================================
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_test.tcl

# ---- Mode --------------------------------------------------------------------
# Scan modes: test_mode high selects the shift clocks at every clock mux and
# holds both reset synchronizer outputs inactive.
set_case_analysis 1 [get_ports test_mode]
# core_clk and apb_clk are deselected at every clock mux and reach only the
# reset synchronizers, whose outputs test_mode overrides, so both are stopped.
set_case_analysis 0 [get_ports {core_clk apb_clk}]
# The reset pins reach only those synchronizers, so both are held inactive.
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}]
# Shift: each group's scan enable register holds 1 (QN, inverted, at 0) for the
# whole load, so every chain shifts and every memory enable is held off.
set_case_analysis 0 [get_pins {u_shift_clock_divider.g_enable[*].enable_register_reg/QN}]

source $constraints_dir/environment.tcl

# ---- Ports -------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_test.tcl
