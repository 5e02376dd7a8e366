# ============================================================================
# common.tcl -- OpenROAD session set-up shared by all stages
# ============================================================================
source [file dirname [info script]]/config.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# ---- Libraries ---------------------------------------------------------------
proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs macro_libs

  # Timing groups on output pins of a few kit cells
  suppress_message STA 1212

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [corner_libs SS] $macro_libs] {
    read_liberty $lib
  }
}

proc open_stage {database} {
  read_libraries
  read_db $database
}

# ---- Constraints -------------------------------------------------------------
# A constraint that names a port, pin, cell or net that does not exist is an
# error here, not the warning that the timer gives.
proc read_constraints {{sdc ""}} {
  global dont_use_cells macro_masters platform_dir

  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  tee -variable sdc_text -quiet [list read_sdc $sdc]
  puts $sdc_text
  set unmatched [regexp -all -inline -line \
    {^.*\[WARNING STA-[0-9]+\].*(?:not found|no valid objects|matches no|match no).*$} $sdc_text]
  if {[llength $unmatched] > 0} {
    error "$sdc: [llength $unmatched] warning(s) of objects that match nothing"
  }

  # OCV, with twice the margin on the typical-only SRAM views
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach master $macro_masters {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
  }

  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl
}

# Every endpoint must be timed and every register clocked. Scan inputs that
# are still open wait for chain stitching and are left out, as sign-off does
# with unstitched chains.
proc check_constraints {stage} {
  global reports scan_cell

  set open_scan_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $scan_cell} {
      continue
    }
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        dict set open_scan_pins "[string map {\\ {}} [$inst getName]]/$pin" 1
      }
    }
  }

  set report $reports/${stage}_check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -loops -generated_clocks > $report
  set channel [open $report]
  set faults {}
  set endpoints 0
  foreach line [split [read $channel] \n] {
    set pin [string trim $line]
    if {$pin eq "" || [regexp {unconstrained endpoints} $line]} {
      continue
    }
    if {[dict exists $open_scan_pins $pin]} {
      continue
    }
    lappend faults $line
  }
  close $channel
  if {[llength $faults] > 0} {
    puts [join $faults \n]
    error "timing set-up is incomplete, see $report"
  }
}

# ---- Pins --------------------------------------------------------------------
# Each interface keeps to its side, and no pin sits where a macro meets the
# core edge
proc place_block_pins {} {
  global pin_sides pin_layer_horizontal pin_layer_vertical

  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set excluded {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [format %.3f [ord::dbu_to_microns [$box xMin]]]
    set x1 [format %.3f [ord::dbu_to_microns [$box xMax]]]
    set y0 [format %.3f [ord::dbu_to_microns [$box yMin]]]
    set y1 [format %.3f [ord::dbu_to_microns [$box yMax]]]
    if {[$box xMin] <= [$core xMin] + $row_height} {
      lappend excluded -exclude left:$y0-$y1
    }
    if {[$box xMax] >= [$core xMax] - $row_height} {
      lappend excluded -exclude right:$y0-$y1
    }
    if {[$box yMin] <= [$core yMin] + $row_height} {
      lappend excluded -exclude bottom:$x0-$x1
    }
    if {[$box yMax] >= [$core yMax] - $row_height} {
      lappend excluded -exclude top:$x0-$x1
    }
  }

  foreach {side patterns} $pin_sides {
    set names {}
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend names [$bterm getName]
          break
        }
      }
    }
    set_io_pin_constraint -pin_names $names -region $side:*
  }

  place_pins \
    -hor_layers $pin_layer_horizontal \
    -ver_layers $pin_layer_vertical \
    {*}$excluded
}

# ---- Scan --------------------------------------------------------------------
proc is_scan_candidate {inst} {
  global flop_cell scan_exclude

  if {[[$inst getMaster] getName] ne $flop_cell} {
    return 0
  }
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

# ---- Supplies ----------------------------------------------------------------
# Every supply pin of every instance must sit on a supply net
proc check_supply_pins {stage} {
  global reports

  set report $reports/${stage}_supply_pins.txt
  set channel [open $report w]
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        puts $channel "[$inst getName]/[[$iterm getMTerm] getName]"
        incr open_pins
      }
    }
  }
  close $channel
  if {$open_pins > 0} {
    error "$open_pins supply pin(s) without a supply net, see $report"
  }
}
