# ============================================================================
# cts.tcl -- core_clk trunk, clock trees and post-tree repair
# ============================================================================
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
set stage_start [clock seconds]

open_corner_stage $results/4_place.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The platform's clock wire estimate is 51 ohm/um; the tree is routed on
# M4 to M7, where M5 at 19 ohm/um is the typical layer
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_gate_pattern ICG*

# Every net below a clock root that a tree buffer drives
proc tree_buffer_nets {root_name} {
  set nets {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match clock_macro_buffer_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

# ---- SRAM clock pins ---------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers, so their clock pins are taken off the nets here and
# hung on the register tree once it is built
set mux_group {}
foreach group {0 1 2 3} {
  dict set mux_group [[[[$block findInst u_group_clock_mux$group.u_cell] findITerm Y] getNet] getName] $group
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $macro_clock_names {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clock_pins [list $inst $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off their nets: [llength $macro_clock_pins]"

# ---- Group clock multiplexers ------------------------------------------------
# The four multiplexers sit in a 2 x 2 block at the core centre, each with its
# select inverter beside it
set mux_width 2.0
foreach group {0 1 2 3} {
  set column [expr {$group % 2}]
  set row    [expr {$group / 2}]
  set x [expr {[ord::dbu_to_microns $centre_x] + ($column - 1) * $mux_width * 2}]
  set y [expr {[ord::dbu_to_microns $centre_y] + ($row - 1) * [ord::dbu_to_microns $row_height]}]
  place_inst -name u_group_clock_mux$group.u_cell -location [list $x $y] -status PLACED
  place_inst -name u_group_clock_mux$group.u_select_inverter \
    -location [list [expr {$x + $mux_width}] $y] -status PLACED
}

# ---- Trunk -------------------------------------------------------------------
# A buffer at the south-west pin and one every 100 um or less along the
# Manhattan path to the centre, where the multiplexers end the last segment
set trunk_cell    BUFx12f_ASAP7_75t_SL
set trunk_spacing 100.0

set clock_pin [lindex [[$block findBTerm $clock_port] getBPins] 0]
set pin_box   [$clock_pin getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set end_x [ord::dbu_to_microns $centre_x]
set end_y [expr {[ord::dbu_to_microns $centre_y] - 2 * [ord::dbu_to_microns $row_height]}]

set trunk_length [expr {abs($end_x - $pin_x) + abs($end_y - $pin_y)}]
set trunk_segments [expr {int(ceil($trunk_length / $trunk_spacing))}]
set trunk_stops [list [list [expr {$pin_x + 2.0}] [expr {$pin_y + 2.0}]]]
for {set stop 1} {$stop < $trunk_segments} {incr stop} {
  set share [expr {double($stop) / $trunk_segments}]
  lappend trunk_stops [list \
    [expr {$pin_x + $share * ($end_x - $pin_x)}] \
    [expr {$pin_y + $share * ($end_y - $pin_y)}]]
}

set trunk_net $clock_port
set trunk_buffers {}
set stop 0
foreach location $trunk_stops {
  incr stop
  set buffer [insert_buffer -buffer_cell $trunk_cell -net $trunk_net -location $location \
    -buffer_name core_clk_trunk_buffer$stop -net_name core_clk_trunk$stop]
  set trunk_inst [$block findInst [get_full_name $buffer]]
  lappend trunk_buffers $trunk_inst
  set trunk_net [[[$trunk_inst findITerm Y] getNet] getName]
}
set trunk_end $trunk_net

# ---- APB clock port ----------------------------------------------------------
# Port buffering in global placement leaves clock ports alone, so apb_clk gets
# its buffer at the pin here, as core_clk gets the first trunk buffer. The
# reset synchronizer gets a buffer of its own, so that it can be delayed to
# the APB tree behind the clock multiplexer once that tree is built.
set apb_pin [lindex [[$block findBTerm apb_clk] getBPins] 0]
set apb_box [$apb_pin getBBox]
set apb_x [ord::dbu_to_microns [expr {([$apb_box xMin] + [$apb_box xMax]) / 2}]]
set apb_y [ord::dbu_to_microns [expr {([$apb_box yMin] + [$apb_box yMax]) / 2}]]
set apb_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net apb_clk \
  -location [list $apb_x [expr {$apb_y + 2.0}]] \
  -buffer_name apb_clk_port_buffer -net_name apb_clk_port]
set apb_synchronizer {u_apb_reset_synchronizer.u_first/CLK u_apb_reset_synchronizer.u_second/CLK}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $apb_synchronizer] \
  -buffer_name apb_clk_synchronizer_buffer -net_name apb_clk_synchronizer

# ---- Clock gate size ---------------------------------------------------------
# The synthesized gates are the smallest ICG, whose delay into its own tree
# leaves the gated registers 60 to 100 ps late, so each is upsized
set gate_cell ICGx4_ASAP7_75t_SL
foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $gate_cell]
  }
}

detailed_placement
foreach inst $trunk_buffers {
  $inst setPlacementStatus FIRM
}
foreach group {0 1 2 3} {
  [$block findInst u_group_clock_mux$group.u_cell] setPlacementStatus FIRM
}
[$block findInst [get_full_name $apb_buffer]] setPlacementStatus FIRM

# ---- Clock nets for the tree builder -----------------------------------------
# The trunk is left out of the list, so it is not buffered again. Every net
# behind a multiplexer or a clock gate must be listed to get a tree of its own.
set tree_nets {}
foreach group {0 1 2 3} {
  lappend tree_nets [[[$block findInst u_group_clock_mux$group.u_cell] findITerm Y] getNet]
}
lappend tree_nets [[[$block findInst u_apb_clock_mux.u_cell] findITerm Y] getNet]
lappend tree_nets [$block findNet scan_clk]
foreach group {0 1 2 3} {
  lappend tree_nets [[[$block findInst "u_shift_clock_divider.g_clock\\\[$group\\\].u_buffer.u_cell"] findITerm Y] getNet]
}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
set tree_net_names [lsort -unique [lmap net $tree_nets {$net getName}]]
puts "Clock nets given to the tree builder: [llength $tree_net_names]"

# ---- Tree --------------------------------------------------------------------
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets $tree_net_names \
  -buf_list $clock_buffers \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -repair_clock_nets
write_db $results/5_1_cts_built.odb

# ---- Balancing set-up --------------------------------------------------------
# test_mode is held at 0 while the function tree is balanced, so every arrival
# read below is core_clk's, at the slow corner
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ---- Group drivers -----------------------------------------------------------
# An AO22 driving the long first wire of a subtree gives a slow edge, so a
# strong buffer right beside each multiplexer takes the wire. It goes in after
# the tree, because the tree builder skips a net that a buffer already drives.
set group_driver_cell BUFx12f_ASAP7_75t_SL
foreach group {0 1 2 3} {
  set mux [$block findInst u_group_clock_mux$group.u_cell]
  lassign [$mux getLocation] x y
  insert_buffer -buffer_cell $group_driver_cell \
    -net [[[$mux findITerm Y] getNet] getName] \
    -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - [ord::dbu_to_microns $row_height]}]] \
    -buffer_name group_clock_driver$group -net_name group_clock$group
}
estimate_parasitics -placement

# ---- Long clock wires --------------------------------------------------------
# The tree builder leaves a few registers of a gated tree 80 to 100 um from
# their leaf buffer, which gives them a clock edge of 60 to 75 ps at TT. Every
# group of registers beyond the reach gets buffers along the path from its
# driver, before the gates are fed, so that their branch delay counts. Long
# wires into buffers and gates are left, since the next stage restores the
# edge, and a repeater there costs a stage of insertion delay.
set repeater_cell   BUFx12f_ASAP7_75t_SL
set repeater_reach  [ord::microns_to_dbu 50.0]
set repeater_radius [ord::microns_to_dbu 20.0]
set repeater_index  0

proc clock_tree_nets {roots} {
  set nets {}
  set pending $roots
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $nets]
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repeat_long_wires {roots} {
  global repeater_cell repeater_reach repeater_radius repeater_index
  set added 0
  foreach net [clock_tree_nets $roots] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [iterm_location $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] || [string match BUF* $master] || [string match ICG* $master]} {
        continue
      }
      lassign [iterm_location $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $repeater_reach} {
        lappend far [list $iterm $x $y]
      }
    }

    # Far loads in groups of a common neighbourhood, each with its own chain
    while {[llength $far] > 0} {
      lassign [lindex $far 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $repeater_radius} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
      set stops [expr {max(1, int(ceil(double($distance) / $repeater_reach)) - 1)}]

      # From the loads back to the driver, so each buffer takes the one after it
      set loads [lmap entry $group {pin_name [lindex $entry 0]}]
      for {set stop $stops} {$stop >= 1} {incr stop -1} {
        set share [expr {double($stop) / ($stops + 1)}]
        set x [ord::dbu_to_microns [expr {round($driver_x + $share * ($centre_x - $driver_x))}]]
        set y [ord::dbu_to_microns [expr {round($driver_y + $share * ($centre_y - $driver_y))}]]
        set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins $loads] \
          -location [list $x $y] \
          -buffer_name clock_repeater[incr repeater_index] -net_name clock_repeater_net$repeater_index]
        set loads [list [get_full_name $buffer]/A]
        incr added
      }
    }
  }
  return $added
}

set repeater_roots {}
foreach group {0 1 2 3} {
  lappend repeater_roots [[[$block findInst u_group_clock_mux$group.u_cell] findITerm Y] getNet]
}
lappend repeater_roots [[[$block findInst u_apb_clock_mux.u_cell] findITerm Y] getNet]
set added [repeat_long_wires $repeater_roots]
estimate_parasitics -placement
puts "Long register clock wires: $added repeaters"

# ---- Clock gates in the tree -------------------------------------------------
# The tree builder hangs each gate at the leaf level, so the registers behind
# it come late by the gate and its own tree. Each gate is moved to the net of
# its group tree whose arrival leaves its registers nearest the ungated ones.
set group_roots {}
foreach group {0 1 2 3} {
  lappend group_roots [[[$block findInst u_group_clock_mux$group.u_cell] findITerm Y] getNet]
}

set ungated {}
set gates {}
set gate_roots {}
foreach root $group_roots {
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match $clock_gate_pattern $master]} {
        lappend gates $inst
        dict set gate_roots [$inst getName] [$root getName]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend ungated [arrival [pin_name $iterm]]
      }
    }
  }
}
set register_target [mean $ungated]
puts [format "Ungated registers: %d, mean arrival %.1f" [llength $ungated] $register_target]

# Feeds are looked for among the buffers within reach of the clock input,
# and only where none lies within reach among all of them. A gate raised to
# an upper net had hung on wires up to 150 um long, whose clock edge reached
# 130 ps at TT. An SRAM buffer is fed from any net of its tree, with a
# repeater for every reach of the distance counted in its estimate, since
# the nets within reach of the window banks are all leaves.
set feed_reach     [ord::microns_to_dbu 40.0]
set wire_ps_per_um 0.25

proc repeater_count {distance reach} {
  return [expr {max(0, int(ceil(double($distance) / $reach)) - 1)}]
}

proc best_feed {root_name x y wanted reach {repeater_ps ""}} {
  global wire_ps_per_um
  set near NULL
  set near_error -1
  set best NULL
  set best_error -1
  foreach net [tree_buffer_nets $root_name] {
    lassign [iterm_location [$net getFirstOutput]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set estimate [expr {[arrival [pin_name [$net getFirstOutput]]] \
      + $wire_ps_per_um * [ord::dbu_to_microns $distance]}]
    if {$repeater_ps ne ""} {
      set estimate [expr {$estimate + [repeater_count $distance $reach] * $repeater_ps}]
    }
    set error [expr {abs($estimate - $wanted)}]
    if {$best_error < 0 || $error < $best_error} {
      set best_error $error
      set best $net
    }
    if {$distance <= $reach && ($near_error < 0 || $error < $near_error)} {
      set near_error $error
      set near $net
    }
  }
  if {$near ne "NULL" && $repeater_ps eq ""} {
    return $near
  }
  return $best
}

# ---- SRAM clock pins on the register tree -------------------------------------
# Each macro gets a strong buffer of its own beside its clock pin, since its
# two clock pins load 50 fF. A macro can lie far from the registers of its
# group, so the feed is the buffered net of the group tree whose arrival
# plus the wire to the macro comes nearest to the registers' mean less the
# buffer's own stage. The stage, the wire figure and the repeater's own
# delay on top of its wire were read from first trees at SS.
set macro_buffer      BUFx12f_ASAP7_75t_SL
set macro_gap         [ord::microns_to_dbu 1.5]
set macro_stage_ps    45.0
set macro_repeater_ps 15.0
set macro_index       0
set macro_roots       {}
set macro_entries     {}
foreach entry $macro_clock_pins {
  lassign $entry inst name root_name
  dict lappend macro_entries [$inst getName] [list $name $root_name]
}
dict for {inst_name pins} $macro_entries {
  set inst [$block findInst $inst_name]
  set root_name [lindex $pins 0 1]
  set pin_box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set wanted [expr {$register_target - $macro_stage_ps}]
  set feed [best_feed $root_name $pin_x $pin_y $wanted $feed_reach $macro_repeater_ps]

  # The buffer goes just outside the macro edge that holds the pin
  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - 2 * $macro_gap}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $macro_gap}]
  }
  set buffer_y $pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] \
    clock_macro_buffer_[incr macro_index]]
  dict set macro_roots $macro_index $root_name
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_macro_net_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
}
estimate_parasitics -placement


# A branch below a clock input moves to the buffered net of its group tree
# whose arrival brings the branch's sinks nearest the ungated registers
proc raise_branch {input_iterm output_net root_name target reach {repeater_ps ""}} {
  set sink_arrivals [lmap pin [clock_net_sinks $output_net] {arrival $pin}]
  if {[llength $sink_arrivals] == 0} {
    return
  }
  set branch [expr {[mean $sink_arrivals] - [arrival [pin_name $input_iterm]]}]
  lassign [iterm_location $input_iterm] x y
  set best_net [best_feed $root_name $x $y [expr {$target - $branch}] $reach $repeater_ps]
  if {$best_net ne [$input_iterm getNet]} {
    $input_iterm disconnect
    $input_iterm connect $best_net
  }
}

foreach gate $gates {
  raise_branch [$gate findITerm CLK] [[$gate findITerm GCLK] getNet] \
    [dict get $gate_roots [$gate getName]] $register_target $feed_reach
}
estimate_parasitics -placement

# ---- SRAM clock buffers in the tree ------------------------------------------
# A buffer fed at the leaf level left the SRAM clock pins 35 to 55 ps after
# the latest register, since its own delay and the 50 fF of the two pins come
# on top of the leaf, so each is raised like a clock gate.
# A feed beyond the reach gets its repeaters along the path. An 83 um feed
# with one buffer at its end read 63 ps on placement parasitics and 86 ps
# routed, so a long feed is never left to the slew pass.
set macro_repeaters 0
for {set index 1} {$index <= $macro_index} {incr index} {
  set buffer [$block findInst clock_macro_buffer_$index]
  set input [$buffer findITerm A]
  set root_name [dict get $macro_roots $index]
  raise_branch $input [[$buffer findITerm Y] getNet] $root_name $register_target \
    $feed_reach $macro_repeater_ps

  lassign [iterm_location [[$input getNet] getFirstOutput]] driver_x driver_y
  lassign [iterm_location $input] x y
  set stops [repeater_count [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $feed_reach]
  if {$stops < 1} {
    continue
  }

  # From the buffer back to the feed, so each repeater takes the one after it.
  # The move above was made behind the resizer, which must see it before a
  # buffer goes in (EST-0104).
  estimate_parasitics -placement
  set load [pin_name $input]
  for {set stop $stops} {$stop >= 1} {incr stop -1} {
    set share [expr {double($stop) / ($stops + 1)}]
    set repeater_x [ord::dbu_to_microns [expr {round($driver_x + $share * ($x - $driver_x))}]]
    set repeater_y [ord::dbu_to_microns [expr {round($driver_y + $share * ($y - $driver_y))}]]
    set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins $load] \
      -location [list $repeater_x $repeater_y] \
      -buffer_name clock_macro_buffer_${index}_repeater$stop -net_name clock_macro_feed_${index}_$stop]
    set load [get_full_name $repeater]/A
    incr macro_repeaters
  }
}
estimate_parasitics -placement
puts "SRAM feeds beyond the reach: $macro_repeaters repeaters"
set macro_arrivals {}
for {set index 1} {$index <= $macro_index} {incr index} {
  set output [[[$block findInst clock_macro_buffer_$index] findITerm Y] getNet]
  foreach pin [clock_net_sinks $output] {
    lappend macro_arrivals [arrival $pin]
  }
}
puts [format "SRAM clock pins: %d, arrival %.1f to %.1f" [llength $macro_arrivals] \
  [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]

# ---- Idle tree buffers --------------------------------------------------------
# Moving the gates leaves some buffers of the gates' own tree, and their
# repeaters, with nothing to drive but the builder's dummy loads, and those
# are taken out
set removed 0
set idle 1
while {$idle > 0} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clock_repeater* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? "" : [[$iterm getInst] getName]}}] ""]
    if {[llength [lsearch -all -inline -not $loads clkload*]] > 0} {
      continue
    }
    lappend idle [list $inst $net $loads]
  }
  foreach entry $idle {
    lassign $entry inst net loads
    foreach name $loads {
      odb::dbInst_destroy [$block findInst $name]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set idle [llength $idle]
}
puts "Idle tree buffers removed: $removed"
estimate_parasitics -placement

# ---- Groups and reset synchronizer -------------------------------------------
# Faster groups get SLVT buffers ahead of their multiplexer's core_clk input,
# and the reset synchronizer, which sits on the trunk, gets a chain of them
set delay_buffer BUFx2_ASAP7_75t_SL
set delay_slack  8.0
set delay_limit  16

proc delay_branch {load_names wanted} {
  global delay_buffer delay_slack delay_limit

  set loads [get_pins $load_names]
  set count 0
  set step 0.0
  while {$count < $delay_limit} {
    set start [arrival [lindex $load_names 0]]
    set needed [expr {$wanted - $delay_slack - $start}]
    if {$needed <= 0} {
      break
    }

    # The first buffer gives the step, and the rest of a chain goes in at once
    set batch 1
    if {$step > 0} {
      set batch [expr {max(1, int(ceil($needed / $step)))}]
    }
    for {set index 0} {$index < $batch} {incr index} {
      insert_buffer -buffer_cell $delay_buffer -load_pins $loads \
        -buffer_name clock_delay_buffer -net_name clock_delay_net
    }
    estimate_parasitics -placement
    incr count $batch
    set step [expr {([arrival [lindex $load_names 0]] - $start) / $batch}]
  }
  return $count
}

set group_means {}
foreach group {0 1 2 3} root $group_roots {
  set values [lmap pin [clock_net_sinks $root] {arrival $pin}]
  dict set group_means $group [mean $values]
}
set slowest [tcl::mathfunc::max {*}[dict values $group_means]]
foreach group {0 1 2 3} {
  set lag [expr {$slowest - [dict get $group_means $group]}]
  set input u_group_clock_mux$group.u_cell/A1
  set added [delay_branch $input [expr {[arrival $input] + $lag}]]
  puts [format "Group %d: mean %.1f, %d delay buffers" $group [dict get $group_means $group] $added]
}

set synchronizer {u_core_reset_synchronizer.u_first/CLK u_core_reset_synchronizer.u_second/CLK}
set added [delay_branch $synchronizer $slowest]
puts "Reset synchronizer: $added delay buffers"

# The APB reset synchronizer releases into registers clocked behind the APB
# multiplexer and its tree, so its own clock is delayed to their mean arrival
# to keep the release paths clear of hold buffers
set apb_root [[[$block findInst u_apb_clock_mux.u_cell] findITerm Y] getNet]
set apb_mean [mean [lmap pin [clock_net_sinks $apb_root] {arrival $pin}]]
set added [delay_branch $apb_synchronizer $apb_mean]
puts [format "APB reset synchronizer: APB registers at %.1f, %d delay buffers" $apb_mean $added]

# ---- Early leaves -------------------------------------------------------------
# The tree builder hangs some registers on buffers high in a group tree, which
# clocks them up to 50 ps ahead of the mean, so every leaf net whose registers
# are early gets a buffer ahead of them, for at most three rounds
set leaf_buffer BUFx6f_ASAP7_75t_SL
set early_margin 30.0

proc leaf_sinks {roots} {
  set leaves {}
  set pending $roots
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![$master isBlock]} {
        dict lappend leaves [$net getName] [pin_name $iterm]
      }
    }
  }
  return $leaves
}

for {set round 1} {$round <= 3} {incr round} {
  set leaves [leaf_sinks $group_roots]
  set all_arrivals {}
  dict for {net pins} $leaves {
    foreach pin $pins {
      lappend all_arrivals [arrival $pin]
    }
  }
  set floor [expr {[mean $all_arrivals] - $early_margin}]
  set early 0
  dict for {net pins} $leaves {
    if {[mean [lmap pin $pins {arrival $pin}]] < $floor} {
      insert_buffer -buffer_cell $leaf_buffer -load_pins [get_pins $pins] \
        -buffer_name clock_leaf_buffer -net_name clock_leaf_net
      incr early
    }
  }
  puts [format "Early leaves, round %d: %d below %.1f ps" $round $early $floor]
  if {$early == 0} {
    break
  }
  estimate_parasitics -placement
}

unset_case_analysis [get_ports test_mode]

# ---- Clock slew --------------------------------------------------------------
# Every clock net with an input over the target gets a stronger driver. Where
# the driver is a port, a gate at its largest size or the largest buffer, or
# the input lies beyond the feed reach, the slow inputs are split off onto
# buffers of their own, at the middle of a long feed or among a close group.
# The target sits 15% under the SDC's limit for the slew that routing adds.
# Both clock sets are propagated here, so the shift trees count too. The
# timer itself never applies a clock-path limit, since it skips ideal clock
# pins and reads propagated ones as data, so repair_design cannot be left to
# meet it.
# A net with 30 fF or more of input pins is held to 80% of the limit. Such a
# net of 16 BUFx12f inputs under a BUFx16f read 66.4 ps here and 81.9 ps at
# FF once routed, 23% more, where the wire resistance of the route acts on
# the whole pin load.
set slew_target  [expr {0.85 * [clock_slew_limit]}]
set heavy_target [expr {0.80 * [clock_slew_limit]}]
set heavy_load   30e-15
set driver_sizes {
  BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
}
set gate_sizes   {ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set split_cell   BUFx12f_ASAP7_75t_SL
set split_loads  6
set split_span   [ord::microns_to_dbu 30.0]
set split_index  0

proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [iterm_location $driver]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads in groups of at most split_loads within split_span, by halving the
# longer side of their box
proc load_groups {entries} {
  global split_loads split_span
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] <= $split_loads && $width + $height <= $split_span} {
    return [list $entries]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] \
    [load_groups [lrange $sorted $half end]]]
}

proc split_loads {net entries} {
  global split_cell feed_reach split_index core
  lassign [driver_location $net] driver_x driver_y
  set port_driven [expr {[$net getFirstOutput] eq "NULL"}]
  set added 0
  foreach group [load_groups $entries] {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    set share 1.0
    if {$port_driven} {
      set share 0.0
    } elseif {$distance > $feed_reach} {
      set share 0.5
    }
    set x [expr {round($driver_x + $share * ($centre_x - $driver_x))}]
    set y [expr {round($driver_y + $share * ($centre_y - $driver_y))}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    insert_buffer -buffer_cell $split_cell \
      -load_pins [get_pins [lmap entry $group {pin_name [lindex $entry 0]}]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_slew_buffer[incr split_index] -net_name clock_slew_net$split_index
    incr added
  }
  return $added
}

proc net_target {pin} {
  global slew_target heavy_target heavy_load
  set load [sta::Net_pin_capacitance [get_nets -of_objects $pin] [sta::cmd_scene] max]
  return [expr {$load >= $heavy_load ? $heavy_target : $slew_target}]
}

for {set round 1} {$round <= 6} {incr round} {
  set slow_inputs {}
  set targets {}
  set worst 0.0
  foreach row [clock_path_slews] {
    lassign $row pin slew
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $heavy_target || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net_name [[$iterm getNet] getName]
    if {![dict exists $targets $net_name]} {
      dict set targets $net_name [net_target $pin]
    }
    if {$slew <= [dict get $targets $net_name]} {
      continue
    }
    lassign [iterm_location $iterm] x y
    dict lappend slow_inputs $net_name [list $iterm $x $y]
  }
  puts [format "Clock slew, round %d: worst %.1f ps, %d net(s) over %.1f ps (%.1f ps at %.0f fF)" \
    $round $worst [dict size $slow_inputs] $slew_target $heavy_target [expr {$heavy_load * 1e15}]]
  if {[dict size $slow_inputs] == 0} {
    break
  }

  set resized {}
  set split 0
  dict for {net_name entries} $slow_inputs {
    set net [$block findNet $net_name]
    lassign [driver_location $net] driver_x driver_y
    set far 0
    foreach entry $entries {
      lassign $entry iterm x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $feed_reach} {
        set far 1
      }
    }
    set driver [$net getFirstOutput]
    set larger ""
    if {$driver ne "NULL" && !$far} {
      set master [[$driver getInst] getMaster]
      foreach ladder [list $driver_sizes $gate_sizes] {
        set step [lsearch -exact $ladder [$master getName]]
        if {$step >= 0 && $step < [llength $ladder] - 1} {
          set larger [lindex $ladder [expr {$step + 1}]]
        }
      }
    }
    if {$larger ne ""} {
      lappend resized [list [$driver getInst] $larger]
    } else {
      incr split [split_loads $net $entries]
    }
  }

  # Masters are swapped after every split, since the resizer's own
  # parasitics stop on a cell swapped behind its back (EST-0104)
  foreach entry $resized {
    lassign $entry inst larger
    $inst swapMaster [[ord::get_db] findMaster $larger]
  }
  puts "  [llength $resized] driver(s) upsized, $split buffer(s) added"
  estimate_parasitics -placement
}

detailed_placement
check_placement -verbose -report_file_name $reports/cts_tree_placement.rpt
write_db $results/5_1_cts_tree.odb
report_clock_tree cts_tree

puts "Stage time [expr {[clock seconds] - $stage_start}] s"
