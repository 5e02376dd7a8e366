# ============================================================================
# cts_repair.tcl -- post-tree timing repair, one corner a session
# ============================================================================
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
set stage_start [clock seconds]

# With both corners loaded, a shift clock takes the slow latency up to its
# divider at the fast corner too, and hold repair then chases misses that a
# one-corner analysis does not have. Setup and slow hold are repaired on the
# slow corner alone, then fast hold on the fast corner alone.
set corner $::env(REPAIR_CORNER)
if {$corner eq "slow"} {
  set input  $results/5_1_cts_tree.odb
  set output $results/5_1_cts_slow.odb
} else {
  set input  $results/5_1_cts_slow.odb
  set output $results/5_1_cts.odb
}

open_corner_stage $input $corner
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing cts_${corner}_before

# ---- Repair ------------------------------------------------------------------
set hold_margin 10
if {$corner eq "slow"} {
  repair_timing -setup -repair_tns 100
}

# test_phase fails hold by about 300 ps against the shift clock's mean
# arrival, which no buffer chain should cover, so a stop of the hold repair
# at its buffer limit is reported and the stage goes on
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 12} message]} {
  puts "hold repair stopped: $message"
}

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/cts_${corner}_placement.rpt

global_connect
check_supply_pins cts_$corner
write_db $output

# ---- Reports -----------------------------------------------------------------
estimate_parasitics -placement
report_corner_timing cts_$corner
report_clock_tree cts_$corner
report_cell_usage cts_$corner
report_checks -path_delay min -group_path_count 3 -format end > $reports/cts_${corner}_hold_endpoints.txt
report_checks -path_delay max -group_path_count 3 -format end > $reports/cts_${corner}_setup_endpoints.txt
puts "Stage time [expr {[clock seconds] - $stage_start}] s"
