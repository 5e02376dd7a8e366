# ============================================================================
# report_integration_timing.tcl -- interface slack and clock arrivals
# ============================================================================
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set database $::env(FIGURES_DB)
set corner   $::env(FIGURES_CORNER)
set mode     $::env(FIGURES_MODE)
set output   $::env(FIGURES_OUT)
set spef     [file rootname $database]_$corner.spef

foreach file [list $database $spef constraints/$mode.sdc] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# ---- Design ------------------------------------------------------------------
# The mode's SDC as it stands, with sign-off's port driver and 4 fF load
open_corner_stage $database $corner
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Figures are written in ps and budgets in ns, whatever the session's unit
proc ps {value} {
  return [expr {[sta::time_ui_sta $value] * 1e12}]
}

# ---- Clock arrivals ----------------------------------------------------------
# Earliest and latest arrival of each clock's rising edge at every register
# clock pin, as {clock {pin {min max}}}. Macro clock pins are left out.
proc register_arrivals {} {
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set name [get_full_name $pin]
    foreach min_max {min max} {
      set paths [$vertex path_iterator rise $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> clock]} {
          continue
        }
        set arrival [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        if {[dict exists $arrivals $clock $name $min_max]} {
          set arrival [tcl::mathfunc::$min_max $arrival [dict get $arrivals $clock $name $min_max]]
        }
        dict set arrivals $clock $name $min_max $arrival
      }
      $paths finish
    }
  }
  return $arrivals
}

set arrivals [register_arrivals]
set channel [open $output w]
puts $channel "# figures of $mode at $corner, [file tail $database] with [file tail $spef]"

foreach clock [lsort [dict keys $arrivals]] {
  set early {}
  set late {}
  dict for {pin times} [dict get $arrivals $clock] {
    if {[dict exists $times min] && [dict exists $times max]} {
      lappend early [list [dict get $times min] $pin]
      lappend late  [list [dict get $times max] $pin]
    }
  }
  if {[llength $early] == 0} {
    continue
  }
  set sinks [llength $late]
  set early [lindex [lsort -real -index 0 $early] 0]
  set late  [lindex [lsort -real -decreasing -index 0 $late] 0]
  puts $channel [format "arrival %s sinks %d earliest %.1f %s latest %.1f %s" $clock $sinks \
    [ps [lindex $early 0]] [lindex $early 1] [ps [lindex $late 0]] [lindex $late 1]]
}

# ---- Reference registers -----------------------------------------------------
# The register that the SDC's port budgets count from, as the sign-off helper
# chose it in this session
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  if {![dict exists $arrivals $clock $pin]} {
    error "reference register $pin has no arrival of $clock"
  }
  puts $channel [format "reference %s %s late %.1f early %.1f" $clock $pin \
    [ps [dict get $arrivals $clock $pin max]] [ps [dict get $arrivals $clock $pin min]]]
}

# ---- Interfaces --------------------------------------------------------------
set interfaces {
  source  source_
  window  window_
  fetch   fetch_
  band    band_
  decided decided_
  result  result_
  apb     apb_p
}

# Worst path from or to the ports. An unread input has no path, though the
# timer still gives its port a slack against the input delay, so the port
# properties are not used.
proc worst_path {ports direction min_max} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $ports -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach path $paths {
    set slack [ps [get_property $path slack]]
    set port [expr {$direction eq "input" ? [get_property $path startpoint] : [get_property $path endpoint]}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $port]]
    }
  }
  return $worst
}

# Largest port delay of each interface, from the timer's own copy of the SDC
proc port_budgets {} {
  set channel [file tempfile copy .sdc]
  close $channel
  write_sdc -no_timestamp $copy
  set channel [open $copy]
  set text [read $channel]
  close $channel
  file delete $copy
  set budgets {}
  foreach {line kind delay port} [regexp -all -inline -line \
    {^set_(input|output)_delay\s+([0-9.eE+-]+)\s.*-max\s.*\[get_ports \{([^\}]+)\}\]$} $text] {
    if {![dict exists $budgets $port] || $delay > [dict get $budgets $port]} {
      dict set budgets $port $delay
    }
  }
  return $budgets
}

if {$mode eq "func"} {
  set budgets [port_budgets]
  foreach {interface prefix} $interfaces {
    foreach direction {input output} {
      set delays {}
      foreach port [get_ports -quiet -filter "direction == $direction" $prefix*] {
        set name [get_full_name $port]
        if {[dict exists $budgets $name]} {
          lappend delays [dict get $budgets $name]
        }
      }
      if {[llength $delays] == 0} {
        error "no port delay on the $interface interface's $direction ports"
      }
      puts $channel [format "budget %s %s %.3f" $interface $direction \
        [expr {[sta::time_ui_sta [tcl::mathfunc::max {*}$delays]] * 1e9}]]
    }
  }
  foreach {interface prefix} $interfaces {
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" $prefix*]
      set setup [worst_path $ports $direction max]
      set hold  [worst_path $ports $direction min]
      if {$setup eq "" || $hold eq ""} {
        error "no timed path on the $interface interface's $direction ports"
      }
      puts $channel [format "interface %s %s ports %d setup %.1f %s hold %.1f %s" $interface $direction \
        [llength $ports] {*}$setup {*}$hold]
    }
  }
}
close $channel
puts [exec cat $output]
