# ============================================================================
# shift.sdc -- Cleome-MVR scan shift mode constraints
# ============================================================================
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_test.tcl
source $constraints_dir/case_test.tcl

# ---- Chains shifting ---------------------------------------------------------
# Each group's scan enable register holds 1 (QN at 0) for the whole load, so
# every chain shifts and every memory enable is held off.
set_case_analysis 0 [get_pins {u_shift_clock_divider.g_enable[*].enable_register_reg/QN}]

source $constraints_dir/environment.tcl

# ---- Ports -------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_test.tcl
source $constraints_dir/ports_scan_function.tcl
