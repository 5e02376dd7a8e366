# ============================================================================
# ports_scan_function.tcl -- function ports in scan shift and capture
# ============================================================================

# ---- Function ports in scan modes --------------------------------------------
# In scan modes every function port runs on the shift clock of its unit's
# group and takes the test pin budget. The delays are added to any function
# budgets already on the same ports.
set shift2_outside [at_mean_arrival shift_clk2]
set shift3_outside [at_mean_arrival shift_clk3]

set group2_inputs  [get_ports -filter "direction == input"  {source_* window_* fetch_* result_*}]
set group2_outputs [get_ports -filter "direction == output" {source_* window_* fetch_* result_*}]
set group3_inputs  [get_ports -filter "direction == input"  {band_* decided_* apb_p*}]
set group3_outputs [get_ports -filter "direction == output" {band_* decided_* apb_p*}]

set_input_delay  {*}$shift2_outside -max 2500 -add_delay $group2_inputs
set_input_delay  {*}$shift2_outside -min 0    -add_delay $group2_inputs
set_output_delay {*}$shift2_outside -max 2500 -add_delay $group2_outputs
set_output_delay {*}$shift2_outside -min 0    -add_delay $group2_outputs

set_input_delay  {*}$shift3_outside -max 2500 -add_delay $group3_inputs
set_input_delay  {*}$shift3_outside -min 0    -add_delay $group3_inputs
set_output_delay {*}$shift3_outside -max 2500 -add_delay $group3_outputs
set_output_delay {*}$shift3_outside -min 0    -add_delay $group3_outputs
