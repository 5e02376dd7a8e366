# ============================================================================
# flow.sdc -- Cleome-MVR implementation constraints, every clock at once
# ============================================================================
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_func.tcl
source $constraints_dir/clocks_test.tcl

# ---- Clock groups ------------------------------------------------------------
# test_mode is left free so that placement, the tree and repair see function
# and shift paths together. A clock mux passes either the function clocks or
# the shift clocks, never both, so the two sets are logically exclusive.
set_clock_groups -logically_exclusive \
  -group [get_clocks {core_clk apb_clk}] \
  -group [get_clocks {scan_clk shift_clk*}]

source $constraints_dir/environment.tcl

# ---- Ports -------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_func.tcl
source $constraints_dir/ports_test.tcl
# Function ports keep only their function budgets here. Their scan-mode
# budgets, on one shift clock each, cannot hold for flops that the chains
# spread over four staggered groups, and repair would only upsize for them.
source $constraints_dir/resets.tcl

# ---- Static test control -----------------------------------------------------
# test_mode is static in every mode and each sign-off mode holds it by case
# analysis, so its own paths need no repair.
set_input_delay -clock shift_clk0 0 [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# ---- Crossings ---------------------------------------------------------------
source $constraints_dir/crossings.tcl
