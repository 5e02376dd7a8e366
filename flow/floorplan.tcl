# ============================================================================
# floorplan.tcl -- outline, macros, pins and taps
# ============================================================================
source [file dirname [info script]]/common.tcl

read_libraries
read_verilog $results/1_synth.v
link_design $::env(DESIGN_TOP)
read_constraints
check_constraints floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ---- Outline -----------------------------------------------------------------
# The outline is fixed, and the report gives what the netlist fills inside it.
# Each scannable flop counts at the area of its scan twin.
set scan_master [$db findMaster $scan_cell]
set scan_area   [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[is_scan_candidate $inst]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set die_width  [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
set m $core_margin

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# ---- Macros ------------------------------------------------------------------
proc find_macro {name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

# place_macro puts the pins on the M4 tracks, which can push a macro at the
# core edge a track outside. It is then unlocked and moved a track back in.
proc place_at {name x y orientation} {
  global block track_step
  set inst [find_macro $name]
  set core [$block getCoreArea]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - $track_step}]
    } elseif {[$box yMin] < [$core yMin]} {
      set y [expr {$y + $track_step}]
    } elseif {[$box xMax] > [$core xMax]} {
      set x [expr {$x - $track_step}]
    } elseif {[$box xMin] < [$core xMin]} {
      set x [expr {$x + $track_step}]
    } else {
      break
    }
  }
  $inst setPlacementStatus FIRM
}

set tech [$db getTech]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin track_count track_pitch
set track_step [microns $track_pitch]

set regfile [$db findMaster fakeregfile_128x64]
set ram     [$db findMaster fakeram_256x64]
set regfile_width  [microns [$regfile getWidth]]
set regfile_height [microns [$regfile getHeight]]
set ram_width      [microns [$ram getWidth]]
set ram_height     [microns [$ram getHeight]]

# Six register files with a channel each fill the west, three RAMs with two
# channels the north-east. Channels shrink from their nominal width only
# when the core is too narrow.
set channel [expr {min($channel_width, \
  ($core_width - 6 * $regfile_width - 3 * $ram_width) / 8.0)}]
if {$channel < 5.0} {
  error "core of [format %.1f $core_width] um leaves [format %.1f $channel] um channels"
}
set pitch [expr {$regfile_width + $channel}]

# Source pair, west edge centre, pins east
set source_y [expr {$core_y0 + ($core_height - $regfile_height) / 2.0}]
place_at u_source_bank_left  $core_x0 $source_y MY
place_at u_source_bank_right [expr {$core_x0 + $pitch}] $source_y MY

# Engine 0 along the north edge with pins east, engine 1 along the south edge
# mirrored with pins west, so both face their engine's logic with read data
set row_x [expr {$core_x0 + 2 * $pitch}]
for {set bank 0} {$bank < 4} {incr bank} {
  place_at u_window_bank_e0_b$bank [expr {$row_x + $bank * $pitch}] \
    [expr {$core_y1 - $regfile_height}] MY
  place_at u_window_bank_e1_b$bank [expr {$row_x + $channel + $bank * $pitch}] \
    $core_y0 MX
}

# Band pair facing one shared channel, above-row RAM at the north-east corner
set ram_y [expr {$core_y1 - $ram_height}]
place_at u_above_ram   [expr {$core_x1 - $ram_width}] $ram_y R0
place_at u_band_ram_c1 [expr {$core_x1 - 2 * $ram_width - $channel}] $ram_y R0
place_at u_band_ram_c0 [expr {$core_x1 - 3 * $ram_width - 2 * $channel}] $ram_y MY

# ---- Macro legality ----------------------------------------------------------
# Inside the core, apart, on the manufacturing grid, and every signal pin on
# an M4 track
set grid [$tech getManufacturingGrid]

set faults {}
if {[llength $macros] != 13} {
  lappend faults "found [llength $macros] macros, expected 13"
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $track_origin) % $track_pitch != 0} {
      lappend faults "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
    }
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst &&
        [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
if {[llength $faults] > 0} {
  puts [join $faults \n]
  error "illegal macro placement"
}

# ---- Keep-outs ---------------------------------------------------------------
# Global placement keeps logic out of each pin channel, and later repair and
# hold buffers may still use it
set channels {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {min([$box xMax] + round($channel * $dbu), [$core xMax])}]
  } else {
    set x0 [expr {max([$box xMin] - round($channel * $dbu), [$core xMin])}]
    set x1 [$box xMin]
  }
  set key "$x0 [$box yMin] $x1 [$box yMax]"
  if {$x1 > $x0 && [lsearch -exact $channels $key] < 0} {
    lappend channels $key
    set blockage [odb::dbBlockage_create $block {*}$key]
    $blockage setSoft
  }
}

# ---- Pins --------------------------------------------------------------------
# core_clk enters at the south-west corner
place_pin -pin_name $clock_port -layer $pin_layer_vertical \
  -location [list [expr {$core_x0 + 1.0}] 0] -pin_size {0.024 0.240} -force_to_die_boundary
place_block_pins

# ---- Taps --------------------------------------------------------------------
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ---- Reports -----------------------------------------------------------------
set die [$block getDieArea]
set core_area [expr {$core_width * $core_height}]
set report [open $reports/floorplan.txt w]
puts $report [format "%-28s %10.2f x %.2f um" "Die" [microns [$die dx]] [microns [$die dy]]]
puts $report [format "%-28s %10.2f x %.2f um" "Core" $core_width $core_height]
puts $report [format "%-28s %10.1f um2" "Core area" $core_area]
puts $report [format "%-28s %10.1f um2" "Cells, scan netlist" $cell_area]
puts $report [format "%-28s %10.1f um2" "Macros" $macro_area]
puts $report [format "%-28s %10.1f %%" "Utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-28s %10.2f um" "Channel width" $channel]
puts $report ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  puts $report [format "%-36s %-6s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
close $report
puts [exec cat $reports/floorplan.txt]

write_db $results/2_floorplan.odb
