# ============================================================================
# func.sdc -- Cleome-MVR function mode constraints
# ============================================================================
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_func.tcl

# ---- Mode --------------------------------------------------------------------
# Function mode: test_mode low selects core_clk and apb_clk at every clock mux,
# bypasses nothing and holds every scan enable low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]
# The tester stops scan_clk outside scan modes. The divider is held while
# test_mode is low, so nothing that scan_clk reaches is live here.
set_case_analysis 0 [get_ports scan_clk]

source $constraints_dir/environment.tcl

# ---- Ports -------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_func.tcl
source $constraints_dir/resets.tcl
source $constraints_dir/scan_idle.tcl

# ---- Crossings ---------------------------------------------------------------
source $constraints_dir/crossings.tcl
