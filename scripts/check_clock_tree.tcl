# ============================================================================
# check_clock_tree.tcl -- core_clk insertion delay and skew limits
# ============================================================================
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set corner      $::env(CHECK_CORNER)
set database    $::env(CLOCK_DB)
set insertion_limit [expr {[info exists ::env(MAX_INSERTION_PS)] ? $::env(MAX_INSERTION_PS) : 350.0}]
set skew_limit      [expr {[info exists ::env(MAX_SKEW_PS)] ? $::env(MAX_SKEW_PS) : 80.0}]

# ---- Design ------------------------------------------------------------------
# Function mode, so that core_clk alone reaches the group multiplexers
open_corner_stage $database $corner
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

set spef [file rootname $database]_$corner.spef
if {[file exists $spef]} {
  read_spef -corner $corner $spef
  set parasitics "extracted ($spef)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ---- Arrivals ----------------------------------------------------------------
set arrivals {}
dict for {pin corners} [clock_sink_arrivals core_clk] {
  dict set arrivals $pin [dict get $corners $corner]
}

# Every register and macro clock pin on core_clk must be reached
set missing {}
foreach pin [clock_sink_pins] {
  set name [get_full_name $pin]
  if {[dict exists $arrivals $name]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    if {[get_full_name $clock] eq "core_clk"} {
      lappend missing $name
    }
  }
}

set ranked [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $ranked 0 1] early_pin early
lassign [lrange $ranked end-1 end] late_pin late
set skew [expr {$late - $early}]

# ---- Verdict -----------------------------------------------------------------
puts [format "core_clk at %s, parasitics %s" $corner $parasitics]
puts [format "  sinks          %8d" [dict size $arrivals]]
puts [format "  earliest       %8.1f ps  %s" $early $early_pin]
puts [format "  latest         %8.1f ps  %s" $late $late_pin]
puts [format "  insertion      %8.1f ps  limit %.1f" $late $insertion_limit]
puts [format "  skew           %8.1f ps  limit %.1f" $skew $skew_limit]

set faults {}
if {[dict size $arrivals] == 0} {
  lappend faults "no core_clk sink found"
}
if {[llength $missing] > 0} {
  lappend faults "[llength $missing] core_clk sink(s) without an arrival, first [lindex $missing 0]"
}
if {$late > $insertion_limit} {
  lappend faults [format "insertion %.1f ps over %.1f ps" $late $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend faults [format "skew %.1f ps over %.1f ps" $skew $skew_limit]
}
if {[llength $faults] > 0} {
  puts "FAIL [join $faults {; }]"
  exit 1
}
puts "PASS"
