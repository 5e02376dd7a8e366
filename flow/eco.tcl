# ============================================================================
# eco.tcl -- timing ECO on the routed database, judged per sign-off mode
# ============================================================================
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
set stage_start [clock seconds]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set corner $::env(ECO_CORNER)
set step   [setting ECO_STEP stage]
set modes  {func mbist shift capture}

# A mode is repaired when its slack falls below the floor. The extraction
# and the mode sessions here read the same slack as sign-off on the same
# database, so the floor is a sign-off miss. Sign-off extracts afresh after
# the ECO, so a repair leaves a few picoseconds of margin on what it touches.
set setup_floor  [setting ECO_SETUP_FLOOR 0]
set hold_floor   [setting ECO_HOLD_FLOOR 0]
set setup_margin [setting ECO_SETUP_MARGIN 5]
set hold_margin  [setting ECO_HOLD_MARGIN 5]
# A hold swap slows a cell by a few picoseconds at the slow corner, so cells
# on setup paths with less slack than this are not swapped
set swap_guard   [setting ECO_SWAP_GUARD 30]

# Each sign-off mode is read in a session of its own, at one corner, so that
# no mode's case analysis hides paths from another and no clock takes the
# other corner's latency. The parasitics come first, because the SDC sets
# port budgets from the clock arrivals that it measures when it is read.
proc open_mode {database mode} {
  global corner

  open_corner_stage $database $corner
  read_spef -corner $corner [file rootname $database].spef
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}

# ============================================================================
# One mode judged
# ============================================================================
if {$step eq "check"} {
  set mode $::env(ECO_MODE)
  open_mode $::env(ECO_DB) $mode

  set report [open $::env(ECO_REPORT) w]
  puts $report [format "%-8s %-6s %10.1f %10.1f %10.1f %10.1f" $mode $corner \
    [corner_slack $corner max] [corner_tns $corner max] \
    [corner_slack $corner min] [corner_tns $corner min]]
  close $report
  puts [exec cat $::env(ECO_REPORT)]

  # Cells on a setup path with little slack at this corner, which a hold
  # swap must leave alone
  if {[info exists ::env(ECO_GUARD)]} {
    set guarded {}
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $swap_guard] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
          dict set guarded [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
    }
    set channel [open $::env(ECO_GUARD) w]
    puts $channel [join [dict keys $guarded] \n]
    close $channel
    puts "[dict size $guarded] cells on setup paths under $swap_guard ps in $mode"
  }
  exit
}

# ============================================================================
# Hold repaired by threshold swaps in one mode
# ============================================================================
# Each flavour of a kit cell has the same outline and pins, so a swap from
# LVT or SLVT to RVT slows a cell without moving a wire: the database stays
# routed and its parasitics stay valid. On each path under the hold margin,
# the data cell nearest its start that is not RVT, not sequential, not on a
# clock net and not on a slow-corner setup path under the guard is swapped,
# one cell a path a round, until no path is under the margin or no cell is
# left to swap.
if {$step eq "swap"} {
  set mode   $::env(ECO_MODE)
  set output $::env(ECO_OUTPUT)
  open_mode $::env(ECO_DB) $mode
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set guarded {}
  foreach file [glob -nocomplain -directory $::env(ECO_GUARD_DIR) *.txt] {
    foreach name [split [exec cat $file] \n] {
      if {$name ne ""} {
        dict set guarded $name 1
      }
    }
  }
  puts "[dict size $guarded] cells guarded by slow-corner setup paths"

  proc swap_target {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
      return ""
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return ""
      }
    }
    if {[regsub {_ASAP7_75t_(SL|L)$} [$master getName] {_ASAP7_75t_R} slower]} {
      return $slower
    }
    return ""
  }

  set swaps {}
  for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
                 -endpoint_path_count 1 -slack_max $hold_margin]
    set changed 0
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set started 0
      foreach point [get_property $path points] {
        set pin  [get_property $point pin]
        set name [get_full_name $pin]
        if {!$started} {
          set started [expr {$name eq $start}]
          continue
        }
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
          continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $guarded $cell]} {
          continue
        }
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
          continue
        }
        set slower [swap_target $inst]
        if {$slower eq ""} {
          continue
        }
        lappend swaps [list $cell [[$inst getMaster] getName] $slower]
        $inst swapMaster [$db findMaster $slower]
        incr changed
        break
      }
    }
    puts "Swap round $round: [llength $paths] paths under $hold_margin ps, $changed cells swapped"
    if {$changed == 0} {
      break
    }
  }

  set report [open $reports/eco_${corner}_${mode}_swaps.txt w]
  foreach swap $swaps {
    puts $report [join $swap "  "]
  }
  close $report
  report_corner_timing eco_${corner}_${mode}_swap
  report_checks -path_delay min -group_path_count 10 -format end > $reports/eco_${corner}_${mode}_swap_endpoints.txt
  write_db $output
  puts "Threshold swaps in $mode: [llength $swaps]"
  puts "Stage time [expr {[clock seconds] - $stage_start}] s"
  exit
}

# ============================================================================
# One mode repaired and its nets opened
# ============================================================================
if {$step eq "repair"} {
  set mode   $::env(ECO_MODE)
  set output $::env(ECO_OUTPUT)
  open_mode $::env(ECO_DB) $mode
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_thread_count $::env(ROUTE_THREADS)
  report_corner_timing eco_${corner}_${mode}_repair

  # ---- Snapshot --------------------------------------------------------------
  set block [ord::get_db_block]
  proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
  }
  set before {}
  set pins_before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # ---- Repair ----------------------------------------------------------------
  remove_fillers
  global_route -start_incremental
  if {$corner eq "slow"} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  } else {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  }

  # Only new and resized cells move
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [[$inst getMaster] getName] eq [lindex [dict get $before [$inst getName]] 0]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement

  # ---- Nets routed again -----------------------------------------------------
  # A net is routed again when its pins or any of its cells changed
  proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    return $nets
  }
  set changed_nets {}
  set changed_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location status
      $inst setPlacementStatus $status
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
    }
    set box [$inst getBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach net [signal_nets $inst] {
      dict set changed_nets [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
      continue
    }
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
      dict set changed_nets [$net getName] $net
    }
  }
  puts "Cells new, moved or resized: [llength $changed_boxes]"
  puts "Nets with changed pins or cells: [dict size $changed_nets]"

  # A new cell can land within spacing of the via by which an old wire
  # reaches the pin of the cell beside it, and an old wire on M2 can cover a
  # pin of the new cell. The ECO route holds old wires as fixed shapes and
  # checks no fixed shape against another, so the nets of those wires are
  # opened too.
  proc nets_near {boxes halo} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      foreach area $boxes {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 <= $ax1 + $halo && $x1 >= $ax0 - $halo && $y0 <= $ay1 + $halo && $y1 >= $ay0 - $halo} {
          foreach net [signal_nets $inst] {
            dict set found [$net getName] $net
          }
          break
        }
      }
    }
    return $found
  }

  proc overlaps {shape boxes margin} {
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$shape xMin] <= $x1 + $margin && [$shape xMax] >= $x0 - $margin
          && [$shape yMin] <= $y1 + $margin && [$shape yMax] >= $y0 - $margin} {
        return 1
      }
    }
    return 0
  }

  proc blocks_pins {net cell_boxes pin_boxes margin} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return 0
    }
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set item  [odb::new_dbWirePathShape]
    set found 0
    $paths begin $wire
    while {!$found && [$paths getNextPath $path]} {
      while {!$found && [$paths getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set found [expr {[[$via getBottomLayer] getName] eq "M1" && [overlaps $shape $cell_boxes $margin]}]
        } else {
          set found [expr {[[$shape getTechLayer] getName] eq "M2" && [overlaps $shape $pin_boxes 0]}]
        }
      }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $item
    return $found
  }

  set pin_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        set box [$iterm getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # Wires that cross a changed cell are found from their nets' terminals,
  # kept in a 5 um grid
  set grid [ord::microns_to_dbu 5]
  set reach [ord::microns_to_dbu 1]
  set cells {}
  foreach area $changed_boxes {
    lassign $area x0 y0 x1 y1
    for {set i [expr {$x0 / $grid}]} {$i <= $x1 / $grid} {incr i} {
      for {set j [expr {$y0 / $grid}]} {$j <= $y1 / $grid} {incr j} {
        dict set cells $i,$j 1
      }
    }
  }
  set candidates [nets_near $changed_boxes [ord::microns_to_dbu 0.2]]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $candidates [$net getName]]} {
      continue
    }
    set box [$net getTermBBox]
    set near 0
    for {set i [expr {([$box xMin] - $reach) / $grid}]} {!$near && $i <= ([$box xMax] + $reach) / $grid} {incr i} {
      for {set j [expr {([$box yMin] - $reach) / $grid}]} {!$near && $j <= ([$box yMax] + $reach) / $grid} {incr j} {
        set near [dict exists $cells $i,$j]
      }
    }
    if {$near} {
      dict set candidates [$net getName] $net
    }
  }
  set pin_nets {}
  dict for {name net} $candidates {
    if {![dict exists $changed_nets $name] && [blocks_pins $net $changed_boxes $pin_boxes [ord::microns_to_dbu 0.1]]} {
      dict set pin_nets $name $net
    }
  }
  puts "Nets of old wires at the pins of changed cells: [dict size $pin_nets]"

  # ---- Wires opened ----------------------------------------------------------
  set route_nets [dict merge $changed_nets $pin_nets]
  set channel [open [file rootname $output]_nets.txt w]
  dict for {name net} $route_nets {
    puts $channel $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $channel
  puts "Nets opened for the ECO route: [dict size $route_nets]"
  global_route -end_incremental -congestion_report_file $reports/eco_${corner}_congestion.rpt
  write_db $output
  puts "Stage time [expr {[clock seconds] - $stage_start}] s"
  exit
}

# ============================================================================
# Stage: every mode judged, the worst one repaired, all judged again
# ============================================================================
# Setup at the slow corner first, then hold at the fast corner
if {$corner eq "slow"} {
  set input  $results/5_2_route.odb
  set output $results/5_3_eco_slow.odb
} else {
  set input  $results/5_3_eco_slow.odb
  set output $results/5_3_eco.odb
}
set logs [file join $results logs]
set openroad [info nameofexecutable]
set script [info script]

proc run_session {name settings} {
  global logs openroad script

  set saved {}
  dict for {key value} $settings {
    if {[info exists ::env($key)]} {
      dict set saved $key $::env($key)
    }
    set ::env($key) $value
  }
  set start [clock seconds]
  set failed [catch {exec $openroad -no_init -exit $script > $logs/$name.log 2>@1} message]
  dict for {key value} $settings {
    unset ::env($key)
  }
  array set ::env $saved
  if {$failed} {
    puts [exec tail -n 30 $logs/$name.log]
    error "$name failed, see $logs/$name.log"
  }
  puts "$name [expr {[clock seconds] - $start}] s"
}

proc run_extract {database name} {
  global logs openroad script

  set start [clock seconds]
  set ::env(EXTRACT_DB) $database
  if {[catch {exec $openroad -no_init -exit [file dirname $script]/extract.tcl > $logs/$name.log 2>@1}]} {
    error "$name failed, see $logs/$name.log"
  }
  puts "$name [expr {[clock seconds] - $start}] s"
}

# The nets that the repair opened are routed in a session of its own, with
# every other wire held
proc run_route {database output tag} {
  global logs openroad script

  set name 5_3_eco_${tag}_route
  set start [clock seconds]
  set ::env(ECO_ROUTE_DB) $database
  set ::env(ECO_ROUTE_NETS) [file rootname $database]_nets.txt
  set ::env(ECO_ROUTE_OUTPUT) $output
  set ::env(ECO_ROUTE_TAG) $tag
  set failed [catch {exec $openroad -no_init -exit [file dirname $script]/eco_route.tcl > $logs/$name.log 2>@1}]
  foreach key {ECO_ROUTE_DB ECO_ROUTE_NETS ECO_ROUTE_OUTPUT ECO_ROUTE_TAG} {
    unset ::env($key)
  }
  if {$failed} {
    puts [exec tail -n 30 $logs/$name.log]
    error "$name failed, see $logs/$name.log"
  }
  puts [exec grep -E {^(ECO route|Nets held|Held wires)} $logs/$name.log]
  puts "$name [expr {[clock seconds] - $start}] s"
}

# Worst setup and hold of each mode, as {mode {setup tns hold tns}}
proc judge_modes {database judged_corner tag} {
  global modes reports

  set judged {}
  foreach mode $modes {
    set report $reports/eco_${judged_corner}_${mode}_${tag}_timing.txt
    run_session 5_3_eco_${judged_corner}_${mode}_$tag [list ECO_STEP check \
      ECO_CORNER $judged_corner ECO_MODE $mode ECO_DB $database ECO_REPORT $report]
    dict set judged $mode [lrange [exec cat $report] 2 5]
  }
  return $judged
}

proc shortfall {slacks} {
  global setup_floor hold_floor

  lassign $slacks setup setup_tns hold hold_tns
  return [expr {max($setup_floor - $setup, $hold_floor - $hold)}]
}

set database $input
set before [judge_modes $database $corner before]
set after $before
set repaired {}
set notes {}

proc worst_miss {judged} {
  set worst_mode ""
  set worst 0.0
  dict for {mode slacks} $judged {
    if {[shortfall $slacks] > $worst} {
      set worst [shortfall $slacks]
      set worst_mode $mode
    }
  }
  return [list $worst_mode $worst]
}

# ---- Threshold swaps ---------------------------------------------------------
# Hold misses at the fast corner are first met by swaps, which need no
# routing. Each mode that misses gets one swap session in its own SDC, worst
# first, guarded by every mode's slow-corner setup paths.
if {$corner eq "fast" && [lindex [worst_miss $after] 0] ne ""} {
  set guard_dir $results/eco_guard
  file delete -force $guard_dir
  file mkdir $guard_dir
  foreach mode $modes {
    run_session 5_3_eco_slow_${mode}_guard [list ECO_STEP check ECO_CORNER slow ECO_MODE $mode \
      ECO_DB $database ECO_REPORT $reports/eco_slow_${mode}_guard_timing.txt \
      ECO_GUARD $guard_dir/$mode.txt]
  }
  set missing {}
  dict for {mode slacks} $after {
    if {[shortfall $slacks] > 0} {
      lappend missing [list $mode [shortfall $slacks]]
    }
  }
  foreach entry [lsort -real -decreasing -index 1 $missing] {
    set mode [lindex $entry 0]
    set swap_db $results/5_3_eco_${corner}_swap_$mode.odb
    run_session 5_3_eco_${corner}_${mode}_swap [list ECO_STEP swap ECO_MODE $mode \
      ECO_DB $database ECO_OUTPUT $swap_db ECO_GUARD_DIR $guard_dir]
    # The wires are those of the database before, and so are the parasitics
    file copy -force [file rootname $database].spef [file rootname $swap_db].spef
    set database $swap_db
  }
  lappend repaired swaps
  set after [judge_modes $database $corner swapped]
}

# ---- Buffers -----------------------------------------------------------------
while {1} {
  lassign [worst_miss $after] worst_mode worst
  if {$worst_mode eq ""} {
    break
  }
  if {[llength [lsearch -all -inline -not $repaired swaps]] >= 2} {
    lappend notes [format "mode %s still misses its floor by %.1f ps after repairs in %s; sign-off judges it" \
      $worst_mode $worst [join $repaired ", "]]
    break
  }

  # The first repair times every mode's paths at once in the implementation
  # SDC, so that one route serves them all. A mode still short after it is
  # repaired in its own SDC.
  set repair_sdc [expr {[lsearch $repaired flow] < 0 ? "flow" : $worst_mode}]
  set repair_db $results/5_3_eco_${corner}_$repair_sdc.odb
  puts [format "Mode %s misses its floor by %.1f ps at %s, repaired in the %s SDC" \
    $worst_mode $worst $corner $repair_sdc]
  # A repair whose route fails is given up, and the database before it goes
  # on, so that sign-off judges and lists what is left
  set open_db $results/5_3_eco_${corner}_${repair_sdc}_open.odb
  if {[catch {
        run_session 5_3_eco_${corner}_${repair_sdc}_repair [list ECO_STEP repair \
          ECO_MODE $repair_sdc ECO_DB $database ECO_OUTPUT $open_db]
        run_route $open_db $repair_db ${corner}_$repair_sdc
      } message]} {
    lappend notes "repair in the $repair_sdc SDC given up: $message; the database before it goes on"
    break
  }
  run_extract $repair_db 5_3_eco_${corner}_${repair_sdc}_extract
  lappend repaired $repair_sdc
  set database $repair_db
  set after [judge_modes $database $corner after]
}

# A repair at the fast corner must leave setup and hold at the slow corner
# met in every mode; a miss there is reported for sign-off to judge
set slow_after {}
if {$corner eq "fast" && [llength $repaired] > 0} {
  set slow_after [judge_modes $database slow after]
  dict for {mode slacks} $slow_after {
    lassign $slacks setup setup_tns hold hold_tns
    puts [format "Mode %-8s slow after the fast repair: setup %.1f ps, hold %.1f ps" $mode $setup $hold]
    if {$setup < 0 || $hold < 0} {
      lappend notes [format "mode %s misses at the slow corner after the fast repair: setup %.1f ps, hold %.1f ps" \
        $mode $setup $hold]
    }
  }
}

# ---- Reports -----------------------------------------------------------------
set summary [open $reports/eco_${corner}_modes.txt w]
puts $summary [format "%-8s %-6s %14s %14s %14s %14s" Mode Corner "Setup before" "Hold before" "Setup after" "Hold after"]
foreach mode $modes {
  lassign [dict get $before $mode] setup_before - hold_before -
  lassign [dict get $after $mode] setup_after - hold_after -
  puts $summary [format "%-8s %-6s %14.1f %14.1f %14.1f %14.1f" $mode $corner \
    $setup_before $hold_before $setup_after $hold_after]
}
puts $summary [format "Floors: setup %.1f ps, hold %.1f ps. Repair margins: setup %.1f ps, hold %.1f ps. Repairs: %s" \
  $setup_floor $hold_floor $setup_margin $hold_margin [expr {[llength $repaired] > 0 ? [join $repaired ", "] : "none"}]]
dict for {mode slacks} $slow_after {
  lassign $slacks setup - hold -
  puts $summary [format "%-8s %-6s setup %.1f ps, hold %.1f ps after the fast repair" $mode slow $setup $hold]
}
foreach note $notes {
  puts $summary "NOT MET: $note"
}
close $summary
puts [exec cat $reports/eco_${corner}_modes.txt]

if {[llength $repaired] == 0} {
  puts "No repair needed at $corner: every mode meets its floor"
}
# A copy keeps the date of its source, which make would take as stale
file copy -force $database $output
file mtime $output [clock seconds]
puts "Stage time [expr {[clock seconds] - $stage_start}] s"
