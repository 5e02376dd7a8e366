# ============================================================================
# route.tcl -- global and detailed routing, antennas and fill
# ============================================================================
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
set stage_start [clock seconds]
set step $::env(ROUTE_STEP)

# Lower layers keep more room for pin access, which shortens detailed routing
proc route_globally {args} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.15
  global_route -congestion_iterations 50 {*}$args
}

# Changed cells are legalized and their nets routed again incrementally, so
# the guides handed to detailed routing match the netlist
proc reroute_changes {tag} {
  global reports
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_$tag.rpt
}

# ============================================================================
# Hold at the fast corner, one SDC a session
# ============================================================================
# With both corners in one session a divided clock takes the slow latency up
# to its divider at the fast corner too, so hold is repaired with the fast
# corner alone. The implementation SDC comes first and covers most paths; each
# sign-off mode's SDC follows, since a port's budget in a scan mode differs
# from its function budget. Global-route parasitics read hold up to 8 ps
# better than the extraction after detailed routing (R4: 5.5 ps at global
# route, -2.2 ps at sign-off, at u_vector_store.decided_entry[91]_reg/D), so
# the margin covers that and the router's own changes.
if {$step eq "hold"} {
  set sdc $::env(ROUTE_SDC)
  set hold_margin 15
  open_corner_stage $::env(ROUTE_INPUT) fast
  set_thread_count $::env(ROUTE_THREADS)
  # Wire RC is set ahead of the SDC, which measures clock arrivals
  source $platform_dir/setRC.tcl
  if {[catch {route_globally} message]} {
    error "global route for the $sdc hold repair left overflow: $message"
  }
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  if {$sdc eq "flow"} {
    read_constraints
  } else {
    read_constraints constraints/$sdc.sdc
  }
  set_propagated_clock [all_clocks]
  report_corner_timing route_hold_${sdc}_before

  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 4} message]} {
    puts "hold repair in the $sdc SDC stopped: $message"
  }
  reroute_changes hold_$sdc
  estimate_parasitics -global_routing
  report_corner_timing route_hold_$sdc
  report_cell_usage route_hold_$sdc
  report_checks -path_delay min -group_path_count 5 -format end > $reports/route_hold_${sdc}_endpoints.txt
  global_connect
  check_supply_pins route_hold_$sdc
  write_db $::env(ROUTE_OUTPUT)
  puts "Stage time [expr {[clock seconds] - $stage_start}] s"
  exit
}

# ============================================================================
# Global route, slew and setup repair
# ============================================================================
if {$step eq "global"} {
  open_corner_stage $results/5_1_cts.odb slow
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_thread_count $::env(ROUTE_THREADS)

  if {[catch {route_globally -verbose -congestion_report_file $reports/route_congestion.rpt} message]} {
    write_db $results/5_2_route_failed.odb
    error "global route left overflow, see $reports/route_congestion.rpt: $message"
  }
  estimate_parasitics -global_routing
  report_corner_timing route_global_before

  # Global-route parasitics read slew about 7% under the extraction after
  # detailed routing (R4: 311 ps against 333 ps at
  # active_reference_poc[134]_reg/SI, limit 320 ps), so slew is repaired to
  # 10% under its limit
  repair_design -slew_margin 10
  reroute_changes design

  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100
  reroute_changes timing

  global_connect
  write_db $results/5_2_route_global.odb
  estimate_parasitics -global_routing
  report_corner_timing route_global
  report_checks -path_delay max -group_path_count 5 -format end > $reports/route_global_setup_endpoints.txt
  report_check_types -max_slew -max_capacitance -violators > $reports/route_global_electrical.txt
  puts "Stage time [expr {[clock seconds] - $stage_start}] s"
  exit
}

# ============================================================================
# Setup after the hold buffers, detailed route and fill
# ============================================================================
if {$step ne "detail"} {
  error "ROUTE_STEP must be global, hold or detail, not $step"
}
open_corner_stage $results/5_2_route_hold.odb slow
set_thread_count $::env(ROUTE_THREADS)
source $platform_dir/setRC.tcl
if {[catch {route_globally -congestion_report_file $reports/route_congestion_detail.rpt} message]} {
  write_db $results/5_2_route_failed.odb
  error "global route after the hold repair left overflow: $message"
}
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_corner_timing route_detail_before

# Hold buffers at the fast corner change the loads and input slews of the
# nets they join, so slew is repaired again at the slow corner (R5: a
# test_mode branch of 19 loads read 327 ps after the hold sessions)
repair_design -slew_margin 10
reroute_changes detail_design
estimate_parasitics -global_routing

# A hold buffer that cost setup at the slow corner is repaired here, on the
# same global route that detailed routing follows
if {[corner_slack slow max] < 0} {
  repair_timing -setup -repair_tns 100
  reroute_changes detail
  estimate_parasitics -global_routing
}
write_guides $results/route.guide
report_corner_timing route_detail
report_checks -path_delay max -group_path_count 5 -format end > $reports/route_detail_setup_endpoints.txt
report_check_types -max_slew -max_capacitance -violators > $reports/route_detail_electrical.txt

# Detailed routing is not started on a design far from timing closure
set setup_floor -50
set worst_setup [corner_slack slow max]
if {$worst_setup < $setup_floor} {
  write_db $results/5_2_route_failed.odb
  error "setup slack $worst_setup ps after global route is below $setup_floor ps"
}

# ---- Antennas ----------------------------------------------------------------
# The kit's technology LEF carries no antenna rules and the library no
# diode, so the check is expected to find nothing
check_antennas -report_file $reports/route_antennas_global.rpt

# ---- Detailed route ----------------------------------------------------------
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

check_antennas -report_file $reports/route_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain after detailed routing"
}
write_db $results/5_2_route_detailed.odb

# ---- Fill --------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose -report_file_name $reports/route_placement.rpt

global_connect
check_supply_pins route
write_db $results/5_2_route.odb
write_def $results/5_2_route.def

# ---- Reports -----------------------------------------------------------------
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/route_drc.rpt]]
}
set summary [open $reports/route_summary.txt w]
puts $summary [format "%-28s %10d" "Router DRC markers" $markers]
close $summary
report_design_area
