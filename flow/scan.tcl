# ============================================================================
# scan.tcl -- swap scannable flops for their scan twins
# ============================================================================
source [file dirname [info script]]/common.tcl
open_stage $results/2_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_cell]

# ---- Swap --------------------------------------------------------------------
# The kit's scan flop has other pins than the plain one, so swapMaster refuses
# it. Each flop is rebuilt under its own name on the same D, CLK and QN nets.
# SE and SI stay open until the chains are stitched after placement.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_scan_candidate $inst]} {
    if {[string match DFF* $master]} {
      lappend kept "[$inst getName] $master"
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setOrigin {*}$origin
    $scan setPlacementStatus $status
  }
  incr swapped
}

# ---- Report ------------------------------------------------------------------
set report [open $reports/scan.txt w]
puts $report [format "%-28s %8d" "Scan flops ($scan_cell)" $swapped]
puts $report [format "%-28s %8d" "Flops kept out of the chains" [llength $kept]]
foreach line [lsort $kept] {
  puts $report "  $line"
}
close $report
puts [exec cat $reports/scan.txt]

write_db $results/3_1_scan.odb
