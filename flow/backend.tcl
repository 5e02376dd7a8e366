# ============================================================================
# backend.tcl -- corner libraries and clock measurement, back end
# ============================================================================

# The SRAM views are typical-only, so the same view serves both corners
set corner_names   {slow fast}
set corner_library {slow SS fast FF}

proc read_corner_libraries {{corners {}}} {
  global tech_lef cell_lefs macro_lefs macro_libs corner_names corner_library

  if {$corners eq ""} {
    set corners $corner_names
  }

  # Timing groups on output pins of a few kit cells
  suppress_message STA 1212

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs [dict get $corner_library $corner]] $macro_libs] {
      read_liberty -corner $corner [ungated_view $lib]
    }
  }
}

# The kit's clock gates pass a rising edge only under their when condition,
# so with SE held at 1 (shift) the timer leaves every register behind a gate
# untimed. Sign-off reads the gates without the condition, and so does the
# flow, from a run-time copy of each sequential view.
proc ungated_view {lib} {
  global results
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set copy [file join $results liberty [file tail $lib]]
  if {![file exists $copy]} {
    file mkdir [file dirname $copy]
    set source [open $lib]
    set text [read $source]
    close $source
    set conditions [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]
    if {$conditions == 0} {
      error "$lib: no clock gate condition found to remove"
    }
    # Sessions that run side by side each write their own copy first
    set temporary $copy.[pid]
    set target [open $temporary w]
    puts -nonewline $target $text
    close $target
    file rename -force $temporary $copy
  }
  return $copy
}

proc open_corner_stage {database {corners {}}} {
  read_corner_libraries $corners
  read_db $database
}

# ---- Fill --------------------------------------------------------------------
# The placer fills a gap with cells of its neighbours' threshold flavour, so
# every flavour's fillers and decaps are listed
set fill_cells {}
foreach flavour {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}

# ---- Clock measurement -------------------------------------------------------
set macro_clock_names {clk wclk rclk}

# Clock pins of every register and macro, clock gates left out
proc clock_sink_pins {} {
  global macro_clock_names

  set pins [sta::all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $macro_clock_names {
      if {[$inst findITerm $name] ne "NULL"} {
        lappend pins [get_pins "[$inst getName]/$name"]
      }
    }
  }
  return [lsort -unique $pins]
}

# Sink pins below a clock net, through buffers and clock gates, as STA names
proc clock_net_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# Late rising-edge arrival of one clock at each sink, in the session's time
# unit, as {pin {corner arrival}}
proc clock_sink_arrivals {clock} {
  sta::worst_slack_cmd max
  set edge_time [[sta::find_clock $clock] time rise]
  set arrivals {}
  foreach pin [clock_sink_pins] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> corner name]} {
        continue
      }
      if {$name ne $clock} {
        continue
      }
      set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
      dict set arrivals [get_full_name $pin] $corner $arrival
    }
    $paths finish
  }
  return $arrivals
}

# ---- Clock slew --------------------------------------------------------------
# The tightest clock-path transition limit of the constraints as read, taken
# from the timer's own copy of them
proc clock_slew_limit {} {
  set channel [file tempfile copy .sdc]
  close $channel
  write_sdc -no_timestamp $copy
  set channel [open $copy]
  set text [read $channel]
  close $channel
  file delete $copy
  set limits [lmap {line value} [regexp -all -inline -line \
    {^set_max_transition\s+-clock_path\s+([0-9.eE+-]+)} $text] {set value}]
  if {[llength $limits] == 0} {
    error "the constraints set no clock-path transition limit"
  }
  return [tcl::mathfunc::min {*}$limits]
}

# Worst slew of every pin and port on a clock path, as {pin slew}
proc clock_path_slews {} {
  set rows {}
  set ports [lmap port [get_ports *] {sta::get_port_pin $port}]
  foreach pin [concat [get_pins -hierarchical *] $ports] {
    if {![sta::is_clock $pin]} {
      continue
    }
    lappend rows [list $pin [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
  }
  return $rows
}

# ---- Timing by corner --------------------------------------------------------
proc corner_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  return [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
}

proc corner_tns {corner min_max} {
  set scene [sta::find_scene $corner]
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
}

# Setup and hold at each loaded corner, in ps, written to STAGE_timing.txt
proc report_corner_timing {stage} {
  global reports

  set report [open $reports/${stage}_timing.txt w]
  puts $report [format "%-8s %12s %12s %12s %12s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
  foreach corner [sta::scenes] {
    puts $report [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
      [corner_slack $corner max] [corner_tns $corner max] \
      [corner_slack $corner min] [corner_tns $corner min]]
  }
  close $report
  puts [exec cat $reports/${stage}_timing.txt]
}

# ---- Clock and cell reports --------------------------------------------------
proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# core_clk insertion and skew at every register and macro clock pin, per
# loaded corner, written to STAGE_clock.txt
proc report_clock_tree {stage} {
  global reports

  set by_corner {}
  dict for {pin corners} [clock_sink_arrivals core_clk] {
    dict for {corner arrival} $corners {
      dict lappend by_corner $corner $arrival
    }
  }
  set report [open $reports/${stage}_clock.txt w]
  puts $report [format "%-8s %8s %12s %12s %12s %10s" Corner Sinks "Min (ps)" "Mean (ps)" "Max (ps)" "Skew (ps)"]
  dict for {corner values} $by_corner {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "%-8s %8d %12.1f %12.1f %12.1f %10.1f" $corner [llength $values] \
      $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
  }
  close $report
  puts [exec cat $reports/${stage}_clock.txt]
}

# Cell count and area without fill and taps, SLVT share, hold and clock
# buffers, written to STAGE_cells.txt
proc report_cell_usage {stage} {
  global reports

  set counts {cells 0 slvt 0 hold 0 clock 0}
  set areas  {cells 0.0 hold 0.0 clock 0.0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type eq "CORE_WELLTAP" || [string match CORE_SPACER $type] || [$master isFiller]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
    }
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold
      dict set areas hold [expr {[dict get $areas hold] + $area}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match clock_* [$inst getName]] || [string match core_clk_trunk* [$inst getName]]} {
      dict incr counts clock
      dict set areas clock [expr {[dict get $areas clock] + $area}]
    }
  }
  set cells [dict get $counts cells]
  set area  [dict get $areas cells]
  set report [open $reports/${stage}_cells.txt w]
  puts $report [format "%-30s %10d" "Cells" $cells]
  puts $report [format "%-30s %10.1f um2" "Cell area" $area]
  puts $report [format "%-30s %10.1f %%" "SLVT share of cells" [expr {100.0 * [dict get $counts slvt] / $cells}]]
  puts $report [format "%-30s %10d" "Hold buffers" [dict get $counts hold]]
  puts $report [format "%-30s %10.1f um2" "Hold buffer area" [dict get $areas hold]]
  puts $report [format "%-30s %10.2f %%" "Hold buffer share of area" [expr {100.0 * [dict get $areas hold] / $area}]]
  puts $report [format "%-30s %10d" "Clock tree cells" [dict get $counts clock]]
  puts $report [format "%-30s %10.1f um2" "Clock tree area" [dict get $areas clock]]
  close $report
  puts [exec cat $reports/${stage}_cells.txt]
}
