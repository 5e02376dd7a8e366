# ============================================================================
# report_mode.tcl -- placed timing of one sign-off mode at SS
# ============================================================================
source [file dirname [info script]]/common.tcl
open_stage $results/4_place.odb

set mode $::env(MODE)
read_constraints constraints/$mode.sdc
estimate_parasitics -placement

report_tns > $reports/place_${mode}_tns.txt
report_wns > $reports/place_${mode}_wns.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end \
  > $reports/place_${mode}_endpoints.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} > $reports/place_${mode}_paths.txt
puts [exec cat $reports/place_${mode}_wns.txt $reports/place_${mode}_tns.txt]
