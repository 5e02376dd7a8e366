# ============================================================================
# place.tcl -- repair, legalisation and placement reports
# ============================================================================
source [file dirname [info script]]/common.tcl
open_stage $results/4_2_scan_chains.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ---- Repair ------------------------------------------------------------------
repair_design
repair_timing -setup -repair_tns 100

# ---- Legalisation ------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/place_check.rpt

global_connect
check_supply_pins place
write_db $results/4_place.odb

# ---- Timing ------------------------------------------------------------------
estimate_parasitics -placement
report_tns > $reports/place_tns.txt
report_wns > $reports/place_wns.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end \
  > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# ---- Cells -------------------------------------------------------------------
set block [ord::get_db_block]
set counts {cells 0 buffers 0 slvt 0 scan 0 taps 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match BUF* $name]} {
    dict incr counts buffers
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {$name eq $scan_cell} {
    dict incr counts scan
  }
}

set report [open $reports/place_summary.txt w]
puts $report [format "%-26s %10d" "Cells" [dict get $counts cells]]
puts $report [format "%-26s %10d" "Buffers" [dict get $counts buffers]]
puts $report [format "%-26s %10d" "Scan flops" [dict get $counts scan]]
puts $report [format "%-26s %10d" "Taps and end caps" [dict get $counts taps]]
puts $report [format "%-26s %10.1f %%" "SLVT share of cells" \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $report [string trim [exec cat $reports/place_wns.txt]]
puts $report [string trim [exec cat $reports/place_tns.txt]]
close $report
report_design_area
puts [exec cat $reports/place_summary.txt]

# ---- Congestion --------------------------------------------------------------
# A trial global route, kept out of the saved database
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt

# ---- Picture -----------------------------------------------------------------
set picture_file $reports/place.png
gui::show "source [file dirname [info script]]/picture.tcl" false
