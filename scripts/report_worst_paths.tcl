# ============================================================================
# report_worst_paths.tcl -- worst paths of one mode at one corner
# ============================================================================
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set database $::env(PATHS_DB)
set corner   $::env(PATHS_CORNER)
set mode     $::env(PATHS_MODE)
set output   $::env(PATHS_OUT)
set count    [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 10}]
set spef     [file rootname $database]_$corner.spef
set min_max  [expr {$corner eq "slow" ? "max" : "min"}]

foreach file [list $database $spef constraints/$mode.sdc] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# ---- Design ------------------------------------------------------------------
open_corner_stage $database $corner
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ---- Paths -------------------------------------------------------------------
proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# What bounds a path, from its ends and clocks
proc limit_of {path} {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set start_clock [clock_name [get_property $path startpoint_clock]]
  set end_clock   [clock_name [get_property $path endpoint_clock]]
  if {[$start is_top_level_port]} {
    return "input budget [get_full_name $start]"
  }
  if {[$end is_top_level_port]} {
    return "output budget [get_full_name $end]"
  }
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    return "crossing $start_clock to $end_clock"
  }
  set start_cell [get_cells -of_objects $start]
  set end_cell   [get_cells -of_objects $end]
  if {[[[sta::sta_to_db_inst $start_cell] getMaster] isBlock]} {
    return "macro clock-to-output [get_full_name $start_cell]"
  }
  if {[[[sta::sta_to_db_inst $end_cell] getMaster] isBlock]} {
    return "macro input [get_full_name $end_cell]"
  }
  return "register to register in [unit_of [get_full_name $end]]"
}

# The three slowest stages: each cell's arc with the wire into it
proc slowest_stages {path} {
  set stages {}
  set previous ""
  set stage_start ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      set cell [get_cells -of_objects $pin]
      set master [get_name [get_lib_cells -of_objects $cell]]
      lappend stages [list [expr {$arrival - $stage_start}] "$master [get_full_name $cell]"]
      set stage_start $arrival
    } elseif {$previous eq ""} {
      set stage_start $arrival
    }
    set previous $pin
  }
  set stages [lrange [lsort -real -decreasing -index 0 $stages] 0 2]
  return [join [lmap stage $stages {format "%.1f %s" [lindex $stage 0] [lindex $stage 1]}] ", "]
}

set paths [find_timing_paths -path_delay $min_max -corner $corner -group_path_count $count \
             -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "no $min_max path found in $mode at $corner"
}

# Each clock's group gives its own worst paths; the worst of all are kept
set ranked {}
foreach path $paths {
  lappend ranked [list [get_property $path slack] $path]
}
set paths [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]

set check [expr {$min_max eq "max" ? "setup" : "hold"}]
set channel [open $output w]
puts $channel [format "%s paths of %s at %s, extracted parasitics (%s)" $check $mode $corner $spef]
set rank 0
foreach path $paths {
  incr rank
  if {[catch {limit_of $path} limit]} {
    puts $::errorInfo
    error $limit
  }
  puts $channel ""
  puts $channel [format "%2d  slack %7.1f ps  %s" $rank [get_property $path slack] [limit_of $path]]
  puts $channel [format "    from %s" [get_full_name [get_property $path startpoint]]]
  puts $channel [format "    to   %s" [get_full_name [get_property $path endpoint]]]
  puts $channel [format "    slowest stages (ps): %s" [slowest_stages $path]]
}
close $channel

report_checks -path_delay $min_max -corner $corner -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file rootname $output]_worst.txt
puts [exec cat $output]
