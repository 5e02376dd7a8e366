# ============================================================================
# report_clock_slew.tcl -- clock pin slew at one corner
# ============================================================================
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set database $::env(SLEW_DB)
set corner   [expr {[info exists ::env(SLEW_CORNER)] ? $::env(SLEW_CORNER) : "TT"}]
set sdc      [expr {[info exists ::env(SLEW_SDC)] ? $::env(SLEW_SDC) : "constraints/func.sdc"}]
set limit    [expr {[info exists ::env(MAX_CLOCK_SLEW_PS)] ? $::env(MAX_CLOCK_SLEW_PS) : 50.0}]
set listed   [expr {[info exists ::env(SLEW_LIST)] ? $::env(SLEW_LIST) : 20}]

# ---- Design ------------------------------------------------------------------
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(SLEW_SPEF)]} {
  read_spef $::env(SLEW_SPEF)
  set parasitics "extracted ($::env(SLEW_SPEF))"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ---- Slew at every clock pin -------------------------------------------------
# Register and macro clock pins are judged, and the inputs of the other cells
# on a clock path are listed beside them
set sink_names {}
foreach pin [clock_sink_pins] {
  dict set sink_names [get_full_name $pin] 1
}

set rows {}
set tree_rows {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set row [list [get_full_name $pin] $slew [sta::sta_to_db_pin $pin]]
  if {[dict exists $sink_names [get_full_name $pin]]} {
    lappend rows $row
  } else {
    lappend tree_rows $row
  }
}
set rows [lsort -real -decreasing -index 1 $rows]
set tree_rows [lsort -real -decreasing -index 1 $tree_rows]

# Driver of a pin's net and its distance to the pin, for the listing
proc driver_of {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [list [$net getName] 0.0 [llength [$net getITerms]]]
  }
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [[$iterm getInst] getLocation] x1 y1
  set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  return [list [[$driver getInst] getName] $distance [expr {[llength [$net getITerms]] - 1}]]
}

set over 0
foreach row $rows {
  if {[lindex $row 1] > $limit} {
    incr over
  }
}

set tree_over 0
foreach row $tree_rows {
  if {[lindex $row 1] > $limit} {
    incr tree_over
  }
}

puts [format "clock slew at %s, parasitics %s, %s" $corner $parasitics $sdc]
puts [format "  register and macro clock pins %8d" [llength $rows]]
puts [format "  worst                         %8.1f ps  %s" [lindex $rows 0 1] [lindex $rows 0 0]]
puts [format "  over %5.1f ps                 %8d" $limit $over]
puts [format "  other clock cell inputs       %8d" [llength $tree_rows]]
puts [format "  worst                         %8.1f ps  %s" [lindex $tree_rows 0 1] [lindex $tree_rows 0 0]]
puts [format "  over %5.1f ps                 %8d" $limit $tree_over]
puts [format "  %-60s %8s  %-40s %8s %5s" Pin "Slew" Driver "Dist" Loads]
foreach row [lrange [lsort -real -decreasing -index 1 [concat $rows $tree_rows]] 0 [expr {$listed - 1}]] {
  lassign $row name slew iterm
  lassign [driver_of $iterm] driver distance loads
  puts [format "  %-60s %8.1f  %-40s %8.1f %5d" $name $slew $driver $distance $loads]
}
if {$over > 0} {
  puts "FAIL $over clock pin(s) over $limit ps"
  exit 1
}
puts "PASS"
