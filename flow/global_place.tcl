# ============================================================================
# global_place.tcl -- timing-driven global placement and pins
# ============================================================================
source [file dirname [info script]]/common.tcl
open_stage $results/3_2_pdn.odb
read_constraints
check_constraints global_place
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ---- Netlist preparation -----------------------------------------------------
# One tie cell per load, and a buffer at every port that switches
set tie_separation 5.0
repair_tie_fanout -separation $tie_separation [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation [lindex $tie_high 0]/[lindex $tie_high 1]
buffer_ports

# ---- Placement ---------------------------------------------------------------
# Pin channels and halos take about a fifth of the free area from the bins, so
# a bin density of 0.60 leaves each floorplan region near 46%, under its 55%
# cap with room for repair buffers.
set place_density 0.60

# A first pass without pins gives place_pins the cells' positions
global_placement -skip_io -density $place_density
place_block_pins

global_placement -timing_driven -routability_driven -density $place_density

global_connect
check_supply_pins global_place

# ---- Reports -----------------------------------------------------------------
estimate_parasitics -placement
report_tns > $reports/global_place_tns.txt
report_wns > $reports/global_place_wns.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $reports/global_place_paths.txt
puts [exec cat $reports/global_place_wns.txt $reports/global_place_tns.txt]

write_db $results/4_1_global_place.odb
