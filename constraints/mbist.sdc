# ============================================================================
# mbist.sdc -- Cleome-MVR memory BIST mode constraints
# ============================================================================
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_func.tcl

# ---- Mode --------------------------------------------------------------------
# BIST runs in function mode: test_mode low selects core_clk and apb_clk at
# every clock mux and holds every scan enable low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]
# The tester stops scan_clk outside scan modes. The divider is held while
# test_mode is low, so nothing that scan_clk reaches is live here.
set_case_analysis 0 [get_ports scan_clk]
# The BIST owns every memory: the register behind bist_select (QN, inverted)
# is held set, so the wrappers pass the BIST bus and every data-port ready is low.
set_case_analysis 0 [get_pins u_memory_bist.bist_active_reg/QN]

source $constraints_dir/environment.tcl

# ---- Ports -------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_func.tcl
source $constraints_dir/resets.tcl
source $constraints_dir/scan_idle.tcl

# ---- Crossings ---------------------------------------------------------------
source $constraints_dir/crossings.tcl
