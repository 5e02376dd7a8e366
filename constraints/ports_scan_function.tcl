# ============================================================================
# ports_scan_function.tcl -- function ports in scan shift and capture
# ============================================================================
source $constraints_dir/scan_port_groups.tcl

# ---- Function ports in scan modes --------------------------------------------
# In scan modes every function port runs on the shift clock of its unit's
# group and takes the test pin budget. The delays are added to any function
# budgets already on the same ports.
foreach {group patterns} $scan_port_groups {
  set outside [at_mean_arrival shift_clk$group]
  set inputs  [get_ports -filter "direction == input"  $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]

  set_input_delay  {*}$outside -max 2500 -add_delay $inputs
  set_input_delay  {*}$outside -min 0    -add_delay $inputs
  set_output_delay {*}$outside -max 2500 -add_delay $outputs
  set_output_delay {*}$outside -min 0    -add_delay $outputs
}
