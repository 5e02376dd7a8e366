# ============================================================================
# mbist.sdc -- Cleome-MVR memory BIST mode constraints
# ============================================================================
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_func.tcl
source $constraints_dir/case_func.tcl

# ---- BIST owns the memories --------------------------------------------------
# The register behind bist_select is held set (QN at 0), so every wrapper
# passes the BIST bus and every data-port ready is low. Synthesis names the
# register after the top-level net, so the pattern allows either prefix.
set_case_analysis 0 [get_pins {*bist_active_reg/QN}]

source $constraints_dir/environment.tcl

# ---- Ports -------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_func.tcl
source $constraints_dir/resets.tcl
source $constraints_dir/scan_idle.tcl

# ---- Crossings ---------------------------------------------------------------
source $constraints_dir/crossings.tcl
