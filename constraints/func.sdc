# ============================================================================
# func.sdc -- Cleome-MVR function mode constraints
# ============================================================================
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_func.tcl
source $constraints_dir/case_func.tcl
source $constraints_dir/environment.tcl

# ---- Ports -------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_func.tcl
source $constraints_dir/resets.tcl
source $constraints_dir/scan_idle.tcl

# ---- Crossings ---------------------------------------------------------------
source $constraints_dir/crossings.tcl
