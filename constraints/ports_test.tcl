# ============================================================================
# ports_test.tcl -- Cleome-MVR port budgets in scan shift and capture
# ============================================================================

# ---- South: scan chains ------------------------------------------------------
# Chain k shifts on shift_clk k div 4
foreach {group chains} {
  0 {0 1 2 3}
  1 {4 5 6 7}
  2 {8 9 10 11}
  3 {12 13 14 15}
} {
  set outside  [at_mean_arrival shift_clk$group]
  set scan_in  [get_ports [lmap chain $chains {format {test_si[%d]} $chain}]]
  set scan_out [get_ports [lmap chain $chains {format {test_so[%d]} $chain}]]

  set_input_delay  {*}$outside -max 2500 $scan_in
  set_input_delay  {*}$outside -min 0    $scan_in
  set_output_delay {*}$outside -max 2500 $scan_out
  set_output_delay {*}$outside -min 0    $scan_out
}

# ---- South: scan enable and phase --------------------------------------------
set shift0_outside [at_mean_arrival shift_clk0]

set_input_delay  {*}$shift0_outside -max 2500 [get_ports test_se]
set_input_delay  {*}$shift0_outside -min 0    [get_ports test_se]
set_output_delay {*}$shift0_outside -max 2500 [get_ports test_phase]
set_output_delay {*}$shift0_outside -min 0    [get_ports test_phase]

# The phase register runs on scan_clk but toggles only at the scan_clk edge
# that raises shift_clk0, so test_phase has a whole shift_clk0 period. Setup is
# moved back to that edge, and hold with it.
set phase_register [get_cells u_shift_clock_divider.phase_reg]
set_multicycle_path -setup -start 4 -from $phase_register -to [get_ports test_phase]
set_multicycle_path -hold  -start 3 -from $phase_register -to [get_ports test_phase]
