# ============================================================================
# ports_func.tcl -- Cleome-MVR port budgets in function and BIST modes
# ============================================================================

set core_outside [at_mean_arrival core_clk]

# ---- West: source, window and fetch ------------------------------------------
set west_inputs  [get_ports -filter "direction == input"  {source_* window_* fetch_*}]
set west_outputs [get_ports -filter "direction == output" {source_* window_* fetch_*}]

set_input_delay  {*}$core_outside -max 550 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 500 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# ---- North: band and decided -------------------------------------------------
set band_inputs     [get_ports -filter "direction == input"  band_*]
set band_outputs    [get_ports -filter "direction == output" band_*]
set decided_inputs  [get_ports -filter "direction == input"  decided_*]
set decided_outputs [get_ports -filter "direction == output" decided_*]

set_input_delay  {*}$core_outside -max 500 $band_inputs
set_input_delay  {*}$core_outside -min 0   $band_inputs
set_output_delay {*}$core_outside -max 500 $band_outputs
set_output_delay {*}$core_outside -min 0   $band_outputs

set_input_delay  {*}$core_outside -max 450 $decided_inputs
set_input_delay  {*}$core_outside -min 0   $decided_inputs
set_output_delay {*}$core_outside -max 450 $decided_outputs
set_output_delay {*}$core_outside -min 0   $decided_outputs

# ---- East: result ------------------------------------------------------------
set east_inputs  [get_ports -filter "direction == input"  result_*]
set east_outputs [get_ports -filter "direction == output" result_*]

set_input_delay  {*}$core_outside -max 400 $east_inputs
set_input_delay  {*}$core_outside -min 0   $east_inputs
set_output_delay {*}$core_outside -max 400 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# ---- South: APB --------------------------------------------------------------
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs  [get_ports -filter "direction == input"  apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]

set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs
