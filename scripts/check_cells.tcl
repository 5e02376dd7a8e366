# ============================================================================
# check_cells.tcl -- SLVT share and hold buffer area of a layout
# ============================================================================
# openroad -exit scripts/check_cells.tcl, with CELLS_DB; optional SLVT_LIMIT
# and HOLD_LIMIT in percent
source [file dirname [info script]]/../flow/config.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(CELLS_DB)

set slvt_limit 25.0
if {[info exists ::env(SLVT_LIMIT)]} {
  set slvt_limit $::env(SLVT_LIMIT)
}
set hold_limit 8.0
if {[info exists ::env(HOLD_LIMIT)]} {
  set hold_limit $::env(HOLD_LIMIT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Count -------------------------------------------------------------------
# Taps, end caps, fill and decap are not logic, and the macros have no flavour
set cells 0
set slvt  0
set area  0.0
set hold_count 0
set hold_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  # The repair tool names the buffers it inserts for hold after the step
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$cells == 0} {
  puts "FAIL  no logic cells in $::env(CELLS_DB)"
  exit 1
}

set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $area}]
puts [format "%-24s %8d" "Logic cells" $cells]
puts [format "%-24s %8d  %5.1f%% (limit %.0f%%)" "SLVT cells" $slvt $slvt_share $slvt_limit]
puts [format "%-24s %8d  %5.2f%% of cell area (limit %.0f%%)" "Hold buffers" $hold_count $hold_share $hold_limit]

set failed 0
if {$slvt_share > $slvt_limit} {
  puts "FAIL  SLVT share over its limit"
  set failed 1
}
if {$hold_share >= $hold_limit} {
  puts "FAIL  hold buffer area at or over its limit"
  set failed 1
}
if {$failed} {
  puts "CELL CHECK FAILED"
  exit 1
}
puts "CELL CHECK PASSED"
exit 0
