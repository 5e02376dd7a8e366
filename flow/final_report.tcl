# ============================================================================
# final_report.tcl -- extracted timing of the final layout, one corner
# ============================================================================
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl

# One corner a session, so that no clock takes another corner's latency
set corner $::env(REPORT_CORNER)
open_corner_stage $results/6_final.odb $corner
read_spef -corner $corner $results/6_final_$corner.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

report_corner_timing final_$corner
report_clock_tree final_$corner
report_checks -path_delay max -group_path_count 5 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} > $reports/final_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} > $reports/final_${corner}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_${corner}_electrical.txt
