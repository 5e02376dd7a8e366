# ============================================================================
# check_floorplan.tcl -- placed design against floorplan and scan targets
# ============================================================================
# openroad -exit scripts/check_floorplan.tcl, with FLOORPLAN_DB and PLACED_DB
source [file dirname [info script]]/../flow/config.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL  $text"
}
proc pass {text} {
  puts "ok    $text"
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# Overlap of a box with a region given in microns
proc overlap {box x0 y0 x1 y1} {
  set dx [expr {min([microns [$box xMax]], $x1) - max([microns [$box xMin]], $x0)}]
  set dy [expr {min([microns [$box yMax]], $y1) - max([microns [$box yMin]], $y0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {$dx * $dy}]
}

# ---- Settings ----------------------------------------------------------------
if {$core_width != 175.50 || $core_height != 135.00 || $core_margin != 2.16} {
  fault "flow outline is $core_width x $core_height um with a $core_margin um margin, frozen at 175.50 x 135.00 with 2.16"
}
if {[lindex $signal_layers end] ne "M7" || [lindex $clock_layers end] ne "M7"} {
  fault "top routing layer is [lindex $signal_layers end] and [lindex $clock_layers end], not M7"
}

# ---- Outline ------------------------------------------------------------------
# The floorplan stage reports what the scan netlist and macros fill
set report [open $::env(FLOORPLAN_REPORT)]
set text [read $report]
close $report
if {![regexp -line {^Utilization\s+([0-9.]+) %} $text -> sized]} {
  fault "no utilization line in $::env(FLOORPLAN_REPORT)"
  set sized 0.0
}
if {abs($sized - 53.0) > 1.0} {
  fault "scan netlist and macros fill $sized% of the core, floorplan 53%"
} else {
  pass "scan netlist and macros fill $sized% of the core"
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]
set width  [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set ratio  [expr {$width / $height}]
if {abs($ratio - 1.3) > 0.02} {
  fault [format "core aspect ratio %.3f, floorplan 1.3 long east-west" $ratio]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" $width $height $ratio]
}

set macros {}
set cells  {}
set placed_area 0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
    set placed_area [expr {$placed_area + [box_area [$inst getBBox]]}]
  }
}
pass [format "placed utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($placed_area + $macro_area) / ($width * $height)}]]

# ---- Macros ------------------------------------------------------------------
# R0 or a mirror, with the pin edge (the master's left edge) toward logic
if {[llength $macros] != 13} {
  fault "[llength $macros] macros placed, 13 expected"
}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY}} {
    fault "[$inst getName] is placed $orient, not R0 or a mirror"
  }
  set box [$inst getBBox]
  if {$orient in {MY R180}} {
    set facing [expr {[microns [$box xMax]] < $x1 - 0.5}]
  } else {
    set facing [expr {[microns [$box xMin]] > $x0 + 0.5}]
  }
  if {!$facing} {
    fault "[$inst getName] turns its pins toward the core edge"
  }
}

# ---- Keep-outs ---------------------------------------------------------------
# No cell inside a macro's halo, and soft blockages over the pin channels
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft == 0} {
  fault "no soft blockage over the macro channels"
} else {
  pass "$soft soft blockages over macro channels"
}
# Global placement does not yet legalize cells, so halos are judged only on
# a detailed placement (PLACED_STAGE=detailed)
set halo_um $macro_halo
set intruders 0
set legal [expr {[info exists ::env(PLACED_STAGE)] && $::env(PLACED_STAGE) eq "detailed"}]
foreach inst $macros {
  set box [$inst getBBox]
  set hx0 [expr {[microns [$box xMin]] - $halo_um}]
  set hy0 [expr {[microns [$box yMin]] - $halo_um}]
  set hx1 [expr {[microns [$box xMax]] + $halo_um}]
  set hy1 [expr {[microns [$box yMax]] + $halo_um}]
  if {!$legal} {
    continue
  }
  foreach cell $cells {
    if {[overlap [$cell getBBox] $hx0 $hy0 $hx1 $hy1] > 0.0} {
      incr intruders
    }
  }
}
if {$macro_halo <= 0.0} {
  fault "flow settings give macros no halo"
}
if {!$legal} {
  puts "note  halos judged only after detailed placement, since global placement overlaps cells"
} elseif {$intruders > 0} {
  fault "$intruders cells inside a macro halo of $halo_um um"
} else {
  pass "macro halos of $halo_um um are clear"
}

# ---- Region densities --------------------------------------------------------
# The engines take the western 60%, the small units the east; each half split
# north and south, and each held under 55% of its free area
set split_x [expr {$x0 + 0.6 * $width}]
set split_y [expr {$y0 + 0.5 * $height}]
set regions [list \
  "west north" $x0 $split_y $split_x $y1 \
  "west south" $x0 $y0 $split_x $split_y \
  "east north" $split_x $split_y $x1 $y1 \
  "east south" $split_x $y0 $x1 $split_y]
foreach {name rx0 ry0 rx1 ry1} $regions {
  set free [expr {($rx1 - $rx0) * ($ry1 - $ry0)}]
  foreach inst $macros {
    set free [expr {$free - [overlap [$inst getBBox] $rx0 $ry0 $rx1 $ry1]}]
  }
  set used 0.0
  foreach cell $cells {
    set used [expr {$used + [overlap [$cell getBBox] $rx0 $ry0 $rx1 $ry1]}]
  }
  set density [expr {100.0 * $used / $free}]
  if {$density >= 55.0} {
    fault [format "%s region at %.1f%% of its free area, limit 55%%" $name $density]
  } else {
    pass [format "%s region at %.1f%% of its free area" $name $density]
  }
}

# ---- Pins --------------------------------------------------------------------
set misplaced 0
set top_layer_number [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_layer_number} {
        fault "pin $name on [$layer getName], above M7"
      }
      set px [expr {([microns [$shape xMin]] + [microns [$shape xMax]]) / 2.0}]
      set py [expr {([microns [$shape yMin]] + [microns [$shape yMax]]) / 2.0}]
    }
  }
  set die [$block getDieArea]
  set side [lindex [lsort -real -index 1 [list \
    [list left   [expr {$px - [microns [$die xMin]]}]] \
    [list right  [expr {[microns [$die xMax]] - $px}]] \
    [list bottom [expr {$py - [microns [$die yMin]]}]] \
    [list top    [expr {[microns [$die yMax]] - $py}]]]] 0 0]
  if {$name eq $clock_port} {
    if {$side ni {left bottom} || $px > $x0 + 0.1 * $width || $py > $y0 + 0.1 * $height} {
      fault "core_clk at ($px, $py) is not at the south-west corner"
      incr misplaced
    }
  } elseif {$wanted ne "" && $side ne $wanted} {
    fault "pin $name on the $side side, wanted $wanted"
    incr misplaced
  } elseif {$wanted eq ""} {
    fault "pin $name has no side in the flow settings"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "[llength [$block getBTerms]] pins on the sides of their interfaces"
}

# ---- Scan --------------------------------------------------------------------
# Every flop but the excluded test registers and the reset synchronizers is
# the scan twin
set plain 0
set scan  0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {$master eq $scan_cell} {
    incr scan
  } elseif {$master eq $flop_cell} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      incr plain
    }
  }
}
if {$plain > 0 || $scan == 0} {
  fault "$plain flops left without scan, $scan scan flops"
} else {
  pass "$scan scan flops, no scannable flop left plain"
}

# ---- Verdict -----------------------------------------------------------------
if {[llength $faults] > 0} {
  puts "FLOORPLAN CHECK FAILED: [llength $faults] fault(s)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
