# ============================================================================
# capture.sdc -- Cleome-MVR scan capture mode constraints
# ============================================================================
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_test.tcl

# test_se stays free here, so the scan enable registers and every path between
# groups are timed by the shift clocks.
source $constraints_dir/case_test.tcl
source $constraints_dir/environment.tcl

# ---- Ports -------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_test.tcl
source $constraints_dir/ports_scan_function.tcl
