# ============================================================================
# pdn.tcl -- VDD and VSS grid from M1 to the M9 bump straps
# ============================================================================
source [file dirname [info script]]/common.tcl
open_stage $results/3_1_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Supply nets -------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Bump grid ---------------------------------------------------------------
# Bumps sit on a 25 um lattice centred on the die, VDD where both indices are
# even and VSS where both are odd, so each rail has a bump every 50 um along
# its own M8 rows and M9 columns.
set bump_pitch 25.0
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows    [expr {int(floor($die_height / $bump_pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

# pdngen counts an offset from the core edge to the strap's centre line
set core_x0 [expr {[$core xMin] / double($dbu)}]
set column_offset [expr {$first_x - $core_x0}]

# ---- Core grid ---------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 2.0

# M8 carries no bumps, so it is a uniform mesh of both rails. Each M9 bump
# column carries four straps under the bump's 16 um footprint and one more in
# the channel beside it. M8 straps under the bump rows alone left the north
# and south bands, which have no VSS bump, to M7 (4.1% of VSS drop in R3).
# At 1.8 um a strap needs only one cut per via (MINIMUMCUT). pdngen drops a
# strap set without a message when it comes closer than about 2.4 um to
# another set, which rules out a second channel strap.
set strap_width  1.8
set mesh_pitch   6.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$mesh_pitch / 2 - $strap_width}] \
  -pitch $mesh_pitch -offset 1.0 -starts_with POWER

set column_straps {-6.75 -2.25 2.25 6.75}
set channel_strap 11.0
foreach shift [concat $column_straps $channel_strap] {
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$bump_pitch - $strap_width}] \
    -pitch [expr {2 * $bump_pitch}] -offset [expr {$column_offset + $shift}] -starts_with POWER
}

# pdngen's default via arrays break the cut spacing of V6 and of V8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- SRAM grid ---------------------------------------------------------------
# SRAM supply pins are M4 bars across the macro, met by M5 straps at a
# finer pitch than the core's. At the core's 5.4 um only one or two straps of
# a rail crossed an 8.4 um macro, which put 4 mV of drop inside its outline.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram_256x64} -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ---- Checks ------------------------------------------------------------------
# The kit gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_supply_pins pdn
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $reports/pdn_${net}_open.rpt
}

# ---- Bumps -------------------------------------------------------------------
# Each bump feeds the M9 straps of its column over its 16 um footprint, given
# as points 2 um apart along each strap under it
proc on_strap {net x y} {
  global block dbu
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" &&
          [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

set feeds {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {$column % 2 != $row % 2} {
      continue
    }
    set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    dict incr bumps $net
    set points [llength [dict get $feeds $net]]
    foreach shift $column_straps {
      set point_x [expr {$x + $shift}]
      for {set step -4} {$step <= 4} {incr step} {
        set point_y [expr {$y + 2.0 * $step}]
        if {[on_strap $net $point_x $point_y]} {
          dict lappend feeds $net [list M9 [format %.3f $point_x] [format %.3f $point_y]]
        }
      }
    }
    if {[llength [dict get $feeds $net]] == $points} {
      error "$net bump at ($x, $y) is not over an M9 strap of its net"
    }
  }
}
puts "Bumps: [dict get $bumps VDD] VDD, [dict get $bumps VSS] VSS at $bump_pitch um lattice"

set channel [open $results/bumps.json w]
set entries {}
foreach net {VDD VSS} {
  set points {}
  foreach point [dict get $feeds $net] {
    lassign $point layer x y
    lappend points "\[\"$layer\", $x, $y\]"
  }
  lappend entries "  \"$net\": \[[join $points {, }]\]"
}
puts $channel "\{\n[join $entries ",\n"]\n\}"
close $channel
puts [exec cat $results/bumps.json]

write_db $results/3_2_pdn.odb
