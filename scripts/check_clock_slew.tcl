# ============================================================================
# check_clock_slew.tcl -- clock-path slew against the SDC limit
# ============================================================================
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set database $::env(SLEW_DB)
set corner   $::env(SLEW_CORNER)
set sdc      $::env(SLEW_SDC)
set spef     $::env(SLEW_SPEF)
set listed   [expr {[info exists ::env(SLEW_LIST)] ? $::env(SLEW_LIST) : 20}]
set label    "$corner [file rootname [file tail $sdc]]"

foreach path [list $database $sdc $spef] {
  if {![file exists $path]} {
    puts "CLOCK SLEW FAIL $label: $path is missing"
    exit 1
  }
}

# ---- Design ------------------------------------------------------------------
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty [ungated_view $lib]
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $spef

# ---- Slew at every clock pin -------------------------------------------------
set limit [clock_slew_limit]
set rows [lsort -real -decreasing -index 1 [clock_path_slews]]

proc driver_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return [list - 0.0 0]
  }
  set net [$iterm getNet]
  set loads [expr {[llength [$net getITerms]] - 1}]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [list [$net getName] 0.0 [expr {$loads + 1}]]
  }
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [[$iterm getInst] getLocation] x1 y1
  set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  return [list [[$driver getInst] getName] $distance $loads]
}

set over {}
foreach row $rows {
  if {[lindex $row 1] > $limit} {
    lappend over $row
  }
}

set sinks 0
foreach pin [clock_sink_pins] {
  if {[sta::is_clock $pin]} {
    incr sinks
  }
}

# ---- Verdict -----------------------------------------------------------------
puts [format "clock slew at %s, %s, parasitics %s" $corner $sdc $spef]
puts [format "  clock pins              %8d" [llength $rows]]
puts [format "  register and macro pins %8d" $sinks]
puts [format "  limit                   %8.1f ps" $limit]
if {[llength $rows] > 0} {
  puts [format "  worst                   %8.1f ps  %s" [lindex $rows 0 1] [get_full_name [lindex $rows 0 0]]]
}
puts [format "  over the limit          %8d" [llength $over]]
puts [format "  %-60s %8s  %-40s %8s %5s" Pin Slew Driver Dist Loads]
foreach row [lrange $rows 0 [expr {$listed - 1}]] {
  lassign $row pin slew
  lassign [driver_of $pin] driver distance loads
  puts [format "  %-60s %8.1f  %-40s %8.1f %5d" [get_full_name $pin] $slew $driver $distance $loads]
}

if {[llength $rows] == 0 || $sinks == 0} {
  puts "CLOCK SLEW FAIL $label: no clock pin was read"
  exit 1
}
if {[llength $over] > 0} {
  puts [format "CLOCK SLEW FAIL %s: %d clock pin(s) over %.1f ps, worst %.1f ps at %s" \
    $label [llength $over] $limit [lindex $over 0 1] [get_full_name [lindex $over 0 0]]]
  exit 1
}
puts [format "CLOCK SLEW PASS %s: worst %.1f ps, limit %.1f ps" $label [lindex $rows 0 1] $limit]
