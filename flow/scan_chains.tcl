# ============================================================================
# scan_chains.tcl -- scan chains and shift groups stitched by location
# ============================================================================
source [file dirname [info script]]/common.tcl
open_stage $results/4_1_global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set group_count      4
set chain_count      16
set chains_per_group [expr {$chain_count / $group_count}]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Input pins on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_location {name} {
  global dbu
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
  }
}

# A tie cell that drove only this pin goes with its net
proc remove_tie {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  if {$net eq "NULL" || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# ---- Clocks ------------------------------------------------------------------
# Group g's clock is the output of its clock mux and its shift clock is the
# mux's test input.
for {set g 0} {$g < $group_count} {incr g} {
  set mux [find_inst u_group_clock_mux$g.u_cell]
  set group_clock($g) [[$mux findITerm Y] getNet]
  set shift_clock($g) [[$mux findITerm B1] getNet]
  set clock_group([$group_clock($g) getName]) $g
}
set apb_mux   [find_inst u_apb_clock_mux.u_cell]
set apb_clock [[$apb_mux findITerm Y] getNet]
for {set g 0} {$g < $group_count} {incr g} {
  if {$shift_clock($g) eq [[$apb_mux findITerm B1] getNet]} {
    set apb_rtl_group $g
  }
}

# ---- Scan flops --------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_cell} {
    lappend flops $inst
    set box [$inst getBBox]
    set x($inst) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y($inst) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set is_apb($inst) 0
  }
}
set flop_total [llength $flops]

# Clock gates and the flops behind them
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate} {
    continue
  }
  lappend gates $inst
  set source [[$inst findITerm CLK] getNet]
  if {$source ne $apb_clock && ![info exists clock_group([$source getName])]} {
    error "clock gate [$inst getName] is not on a group or APB clock"
  }
  foreach iterm [net_loads [[$inst findITerm GCLK] getNet]] {
    set load [$iterm getInst]
    if {[info exists x($load)] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gate_of($load) $inst
      set is_apb($load) [expr {$source eq $apb_clock}]
      set rtl_group($load) [expr {$is_apb($load) ? $apb_rtl_group : $clock_group([$source getName])}]
    }
  }
}

foreach flop $flops {
  if {[info exists gate_of($flop)]} {
    continue
  }
  set net [[$flop findITerm CLK] getNet]
  if {$net eq $apb_clock} {
    set is_apb($flop) 1
    set rtl_group($flop) $apb_rtl_group
  } elseif {[info exists clock_group([$net getName])]} {
    set rtl_group($flop) $clock_group([$net getName])
  } else {
    error "scan flop [$flop getName] is clocked by [$net getName]"
  }
}

# ---- Synchronizer first stages -------------------------------------------
# A first stage is placed directly ahead of its second stage in one chain, so
# that its output reaches no flop but the second stage.
set first_stages {}
foreach flop $flops {
  if {![regexp {\.meta(\\\[[0-9]+\\\])?_reg$} [$flop getName]]} {
    continue
  }
  set reached {}
  foreach iterm [net_loads [[$flop findITerm QN] getNet]] {
    set load [$iterm getInst]
    if {[info exists x($load)]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend reached $load
      }
      continue
    }
    foreach output [$load getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach next [net_loads [$output getNet]] {
        if {[info exists x([$next getInst])] && [[$next getMTerm] getName] eq "D"} {
          lappend reached [$next getInst]
        }
      }
    }
  }
  set reached [lsort -unique $reached]
  if {[llength $reached] != 1} {
    error "synchronizer stage [$flop getName] reaches [llength $reached] flops"
  }
  set second_stage($flop) [lindex $reached 0]
  lappend first_stages $flop
}

# ---- Clusters ----------------------------------------------------------------
# The flops of one clock gate, and all APB flops, always share one group
foreach flop $flops {
  if {$is_apb($flop)} {
    set cluster_of($flop) apb
  } elseif {[info exists gate_of($flop)]} {
    set cluster_of($flop) $gate_of($flop)
  } else {
    set cluster_of($flop) $flop
  }
  dict lappend cluster_members $cluster_of($flop) $flop
  if {[info exists gate_of($flop)]} {
    dict lappend gate_flops $gate_of($flop) $flop
  }
}

# ---- Port registers ----------------------------------------------------------
# Shift and capture time each function port on one shift clock, so every
# register that the port reaches through combinational cells is held in that
# clock's group with its whole cluster.
source [file dirname [info script]]/../constraints/scan_port_groups.tcl

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]}]
}

# Registers behind an input port or ahead of an output port
proc port_registers {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set registers {}
  set seen {}
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set registers $inst 1
        continue
      }
      foreach next [$inst getITerms] {
        if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend pending [$next getNet]
        }
      }
    }
  }
  return [dict keys $registers]
}

set cluster_group {}
foreach {g patterns} $scan_port_groups {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach register [port_registers $bterm] {
      if {[info exists x($register)]} {
        set cluster $cluster_of($register)
      } elseif {[dict exists $gate_flops $register]} {
        set cluster $cluster_of([lindex [dict get $gate_flops $register] 0])
      } else {
        continue
      }
      if {[dict exists $cluster_group $cluster] && [dict get $cluster_group $cluster] != $g} {
        error "port $name reaches [llength [dict get $cluster_members $cluster]] flops\
          already held in group [dict get $cluster_group $cluster]"
      }
      dict set cluster_group $cluster $g
    }
  }
}

# A first stage stays in its second stage's group
foreach flop $first_stages {
  set first  $cluster_of($flop)
  set second $cluster_of($second_stage($flop))
  if {[dict exists $cluster_group $first] && ![dict exists $cluster_group $second]} {
    dict set cluster_group $second [dict get $cluster_group $first]
  }
}

# ---- Chain and group sizes ---------------------------------------------------
# Chains of floor or ceiling of N/16 flops, four whole chains a group
set base  [expr {$flop_total / $chain_count}]
set extra [expr {$flop_total % $chain_count}]
for {set k 0} {$k < $chain_count} {incr k} {
  set chain_size($k) [expr {$base + ($k < $extra)}]
}
for {set g 0} {$g < $group_count} {incr g} {
  set group_size($g) 0
  for {set k [expr {$g * $chains_per_group}]} {$k < ($g + 1) * $chains_per_group} {incr k} {
    incr group_size($g) $chain_size($k)
  }
}

for {set g 0} {$g < $group_count} {incr g} {
  set held($g) {}
}
set free {}
dict for {cluster members_of} $cluster_members {
  if {[dict exists $cluster_group $cluster]} {
    lappend held([dict get $cluster_group $cluster]) {*}$members_of
  } else {
    lappend free {*}$members_of
  }
}
for {set g 0} {$g < $group_count} {incr g} {
  if {[llength $held($g)] > $group_size($g)} {
    error "ports of shift_clk$g reach [llength $held($g)] flops, more than the group's $group_size($g)"
  }
}

# ---- Regions -----------------------------------------------------------------
# Recursive bisection across the longer side of the flops' bounding box, cut
# at exactly the count of the first half of the parts
proc split_by_location {items sizes} {
  global x y
  if {[llength $sizes] == 1} {
    return [list $items]
  }
  set half [expr {[llength $sizes] / 2}]
  set first_sizes  [lrange $sizes 0 [expr {$half - 1}]]
  set second_sizes [lrange $sizes $half end]
  set cut [tcl::mathop::+ {*}$first_sizes]

  set x_values [lmap item $items {set x($item)}]
  set y_values [lmap item $items {set y($item)}]
  set width  [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  set keys [expr {$width >= $height ? $x_values : $y_values}]

  set sorted {}
  foreach key $keys item $items {
    lappend sorted [list $key $item]
  }
  set sorted [lmap pair [lsort -real -index 0 $sorted] {lindex $pair 1}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_sizes] \
    [split_by_location [lrange $sorted $cut end] $second_sizes]]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# The regions are numbered so that each keeps most of the flops of its RTL
# group. The macros stay on their RTL group's clock, so they then lie in
# their own group's region.
set groups {}
set sizes  {}
for {set g 0} {$g < $group_count} {incr g} {
  lappend groups $g
  lappend sizes $group_size($g)
}
set region 0
foreach part [split_by_location $flops $sizes] {
  for {set g 0} {$g < $group_count} {incr g} {
    set kept($region,$g) 0
  }
  foreach flop $part {
    incr kept($region,$rtl_group($flop))
  }
  incr region
}
set best_kept -1
foreach order [permutations $groups] {
  set count 0
  for {set region 0} {$region < $group_count} {incr region} {
    incr count $kept($region,[lindex $order $region])
  }
  if {$count > $best_kept} {
    set best_kept $count
    set region_groups $order
  }
}

# The held flops stay out of the cut, so each region takes what its group
# has left.
set sizes [lmap g $region_groups {expr {$group_size($g) - [llength $held($g)]}}]
foreach part [split_by_location $free $sizes] g $region_groups {
  set members($g) [concat $held($g) $part]
  foreach flop $members($g) {
    set group_of($flop) $g
  }
}

# ---- Whole clusters ----------------------------------------------------------
# A free cluster cut by a region boundary joins the group of most of its
# flops. Each flop brought in sends the nearest lone free flop of that group
# to the group it left, so group sizes stay exact.
proc exchange {flop to} {
  global members group_of cluster_of cluster_group x y
  set from $group_of($flop)
  set nearest ""
  set best_distance Inf
  foreach other $members($to) {
    if {$cluster_of($other) ne $other || [dict exists $cluster_group $other]} {
      continue
    }
    set distance [expr {abs($x($other) - $x($flop)) + abs($y($other) - $y($flop))}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $other
    }
  }
  if {$nearest eq ""} {
    error "group $to has no lone flop left to exchange for [$flop getName]"
  }
  set group_of($flop) $to
  set group_of($nearest) $from
  set index [lsearch -exact $members($to) $nearest]
  set members($to) [lreplace $members($to) $index $index $flop]
  set index [lsearch -exact $members($from) $flop]
  set members($from) [lreplace $members($from) $index $index $nearest]
}

set cluster_exchanged 0
dict for {cluster members_of} $cluster_members {
  if {[llength $members_of] == 1 || [dict exists $cluster_group $cluster]} {
    continue
  }
  set counts {}
  foreach flop $members_of {
    dict incr counts $group_of($flop)
  }
  if {[dict size $counts] == 1} {
    continue
  }
  set home ""
  dict for {g count} $counts {
    if {$home eq "" || $count > [dict get $counts $home]} {
      set home $g
    }
  }
  foreach flop $members_of {
    if {$group_of($flop) != $home} {
      exchange $flop $home
      incr cluster_exchanged
    }
  }
}

set apb_flops [dict get $cluster_members apb]
set apb_group $group_of([lindex $apb_flops 0])

# ---- Chains ------------------------------------------------------------------
# Each chain runs in an even number of columns, up and down, so that it
# starts and ends on the same side of its region. Of the four mirror images,
# the one nearest to the chain's two ports is kept.
proc serpentine {items flip_x flip_y} {
  global x y
  set x_values [lmap item $items {set x($item)}]
  set y_values [lmap item $items {set y($item)}]
  set x0 [tcl::mathfunc::min {*}$x_values]
  set width  [expr {max([tcl::mathfunc::max {*}$x_values] - $x0, 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values], 1.0)}]
  set count  [llength $items]
  set columns [expr {max(2, 2 * round(sqrt($count * $width / (3.0 * $height)) / 2.0))}]

  set keyed {}
  foreach item $items {
    set column [expr {min($columns - 1, int(($x($item) - $x0) / $width * $columns))}]
    if {$flip_x} {
      set column [expr {$columns - 1 - $column}]
    }
    set height_key [expr {$flip_y ? -$y($item) : $y($item)}]
    if {$column % 2} {
      set height_key [expr {-$height_key}]
    }
    lappend keyed [list $column $height_key $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

for {set g 0} {$g < $group_count} {incr g} {
  set sizes {}
  for {set i 0} {$i < $chains_per_group} {incr i} {
    lappend sizes $chain_size([expr {$g * $chains_per_group + $i}])
  }
  set k [expr {$g * $chains_per_group}]
  foreach part [split_by_location $members($g) $sizes] {
    lassign [port_location "test_si\[$k\]"] in_x in_y
    lassign [port_location "test_so\[$k\]"] out_x out_y
    set best_length Inf
    foreach flip_x {0 1} {
      foreach flip_y {0 1} {
        set order [serpentine $part $flip_x $flip_y]
        set first [lindex $order 0]
        set last  [lindex $order end]
        set length [expr {abs($x($first) - $in_x) + abs($y($first) - $in_y) \
                        + abs($x($last) - $out_x) + abs($y($last) - $out_y)}]
        if {$length < $best_length} {
          set best_length $length
          set chain($k) $order
        }
      }
    }
    incr k
  }
}

proc locate_chains {} {
  global chain chain_count chain_of
  for {set k 0} {$k < $chain_count} {incr k} {
    foreach flop $chain($k) {
      set chain_of($flop) $k
    }
  }
}
locate_chains

# ---- Synchronizer order ------------------------------------------------------
# A first stage that fell into another chain than its second stage takes the
# place of the second stage's nearest free neighbour, which moves to the first
# stage's old slot. Across groups that neighbour must be a lone free flop, so
# no cluster or port register changes group.
set is_synchronizer {}
foreach flop $first_stages {
  dict set is_synchronizer $flop 1
  dict set is_synchronizer $second_stage($flop) 1
}
set synchronizers_moved 0
foreach flop $first_stages {
  set second $second_stage($flop)
  set from $chain_of($flop)
  set to   $chain_of($second)
  set slot [lsearch -exact $chain($from) $flop]
  set chain($from) [lreplace $chain($from) $slot $slot]

  if {$from != $to} {
    set nearest ""
    set best_distance Inf
    set cross_group [expr {$from / $chains_per_group != $to / $chains_per_group}]
    foreach other $chain($to) {
      if {[dict exists $is_synchronizer $other] || ($cross_group && ($cluster_of($other) ne $other
          || [dict exists $cluster_group $other]))} {
        continue
      }
      set distance [expr {abs($x($other) - $x($flop)) + abs($y($other) - $y($flop))}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set nearest $other
      }
    }
    set index [lsearch -exact $chain($to) $nearest]
    set chain($to) [lreplace $chain($to) $index $index]
    set chain($from) [linsert $chain($from) $slot $nearest]
    set chain_of($nearest) $from
    set chain_of($flop) $to
    incr synchronizers_moved
  }

  set index [lsearch -exact $chain($to) $second]
  set chain($to) [linsert $chain($to) $index $flop]
}
locate_chains

for {set k 0} {$k < $chain_count} {incr k} {
  if {[llength $chain($k)] != $chain_size($k)} {
    error "chain $k holds [llength $chain($k)] flops, planned $chain_size($k)"
  }
}
foreach flop $flops {
  set group_of($flop) [expr {$chain_of($flop) / $chains_per_group}]
}

# ---- Scan enables ------------------------------------------------------------
# Each group's registered enable is ANDed with test_mode, as the divider does
# for its memory holds, so a register that powers up at 1 shifts nothing in
# function. Synthesis merged the divider's own AND into the memory enables.
set test_mode_net [find_port_net test_mode]
set test_mode_loads [net_loads $test_mode_net]
if {[llength $test_mode_loads] == 1} {
  set port_buffer [[lindex $test_mode_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set test_mode_net [[$port_buffer findITerm Y] getNet]
  }
}

set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set inv_master [$db findMaster INVx1_ASAP7_75t_R]
for {set g 0} {$g < $group_count} {incr g} {
  set register [find_inst "u_shift_clock_divider.g_enable\\\[$g\\\].enable_register_reg"]
  set register_qn [[$register findITerm QN] getNet]
  set box [$register getBBox]
  set register_x [expr {[$box xMax] / double($dbu)}]
  set register_y [expr {[$box yMin] / double($dbu)}]

  set enable NULL
  foreach iterm [net_loads $register_qn] {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
      set enable [[[$iterm getInst] findITerm Y] getNet]
      break
    }
  }
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_enable_register$g]
    set inverter [odb::dbInst_create $block $inv_master scan_enable_inverter$g]
    [$inverter findITerm A] connect $register_qn
    [$inverter findITerm Y] connect $enable
    place_at $inverter $register_x $register_y
  }

  set scan_enable($g) [odb::dbNet_create $block scan_enable_group$g]
  set gate [odb::dbInst_create $block $and_master scan_enable_gate$g]
  [$gate findITerm A] connect $enable
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $scan_enable($g)
  place_at $gate $register_x $register_y
}

# ---- Clocks of the flops -----------------------------------------------------
# In test the APB clock mux passes the APB group's shift clock
reconnect [$apb_mux findITerm B1] $shift_clock($apb_group)

foreach flop $flops {
  if {$is_apb($flop) || [info exists gate_of($flop)]} {
    continue
  }
  reconnect [$flop findITerm CLK] $group_clock($group_of($flop))
}

# ---- Clock gates -------------------------------------------------------------
foreach gate $gates {
  remove_tie [$gate findITerm SE]
  if {![dict exists $gate_flops $gate]} {
    error "clock gate [$gate getName] drives no scan flop"
  }
  set groups_of_gate [lsort -unique [lmap flop [dict get $gate_flops $gate] {set group_of($flop)}]]
  if {[llength $groups_of_gate] > 1} {
    error "clock gate [$gate getName] has flops in groups $groups_of_gate"
  }
  [$gate findITerm SE] connect $scan_enable($groups_of_gate)
  if {[[$gate findITerm CLK] getNet] ne $apb_clock} {
    reconnect [$gate findITerm CLK] $group_clock($groups_of_gate)
  }
}

# ---- Stitching ---------------------------------------------------------------
# SDFHx1 has only QN, so every stage inverts and nothing corrects it. Each
# scan input gets a buffer at its pin, as buffer_ports gives the function
# inputs.
set buffer_master [$db findMaster [lindex $buffer_cell 0]]
lassign $buffer_cell - buffer_in buffer_out
for {set k 0} {$k < $chain_count} {incr k} {
  set g [expr {$k / $chains_per_group}]

  set port_in [find_port_net "test_si\[$k\]"]
  set scan_in [odb::dbNet_create $block scan_in$k]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer$k]
  [$buffer findITerm $buffer_in] connect $port_in
  [$buffer findITerm $buffer_out] connect $scan_in
  place_at $buffer {*}[port_location "test_si\[$k\]"]

  set previous $scan_in
  foreach flop $chain($k) {
    set se [$flop findITerm SE]
    set si [$flop findITerm SI]
    if {[$se getNet] ne "NULL" || [$si getNet] ne "NULL"} {
      error "scan flop [$flop getName] already has SE or SI connected"
    }
    $se connect $scan_enable($g)
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan flop [$flop getName] has no QN net"
    }
  }

  # buffer_ports left a buffer on each output behind the RTL's tie
  set port_out [find_port_net "test_so\[$k\]"]
  set driver [net_driver $port_out]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "test_so\[$k\] has no port buffer"
  }
  set buffer_input [[$driver getInst] findITerm $buffer_in]
  remove_tie $buffer_input
  $buffer_input connect $previous
}

global_connect
check_supply_pins scan_chains

# ---- Reports -----------------------------------------------------------------
set chain_wire 0.0
for {set k 0} {$k < $chain_count} {incr k} {
  foreach previous [lrange $chain($k) 0 end-1] flop [lrange $chain($k) 1 end] {
    set chain_wire [expr {$chain_wire + abs($x($flop) - $x($previous)) + abs($y($flop) - $y($previous))}]
  }
}

set kept_total 0
foreach flop $flops {
  if {$group_of($flop) == $rtl_group($flop)} {
    incr kept_total
  }
}

proc flop_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set report [open $reports/scan_chains.txt w]
puts $report [format "%-34s %8d" "Scan flops" $flop_total]
puts $report [format "%-34s %8d" "APB flops (group $apb_group)" [llength $apb_flops]]
foreach {g patterns} $scan_port_groups {
  puts $report [format "%-34s %8d" "Flops held for ports of group $g" [llength $held($g)]]
}
puts $report [format "%-34s %8d" "Flops kept in their RTL group" $kept_total]
puts $report [format "%-34s %8d" "Clock gates" [llength $gates]]
puts $report [format "%-34s %8d" "Flops exchanged for whole clusters" $cluster_exchanged]
puts $report [format "%-34s %8.0f" "Chain wire between flops (um)" $chain_wire]
puts $report [format "%-34s %8d" "Synchronizer first stages" [llength $first_stages]]
puts $report [format "%-34s %8d" "First stages moved to their chain" $synchronizers_moved]
puts $report ""
puts $report [format "%-6s %-11s %7s %8s" Group "Shift clock" Flops Share]
for {set g 0} {$g < $group_count} {incr g} {
  puts $report [format "%-6d %-11s %7d %7.2f%%" $g shift_clk$g $group_size($g) \
    [expr {100.0 * $group_size($g) / $flop_total}]]
}
puts $report ""
puts $report [format "%-6s %-6s %7s  %-48s %s" Chain Group Length "First flop" "Last flop"]
for {set k 0} {$k < $chain_count} {incr k} {
  puts $report [format "%-6d %-6d %7d  %-48s %s" $k [expr {$k / $chains_per_group}] \
    [llength $chain($k)] [flop_name [lindex $chain($k) 0]] [flop_name [lindex $chain($k) end]]]
}
close $report
puts [exec cat $reports/scan_chains.txt]

# ---- Chain definition --------------------------------------------------------
set definition [open $results/scan_chains.txt w]
puts $definition "# Scan chains and shift groups of $::env(DESIGN_TOP)"
puts $definition "# Shift with test_mode 1 and test_se 1; test_se is registered once per group."
puts $definition "# Polarity + means that the flop holds the bit shifted in at scan_in, - its inverse."
puts $definition ""
puts $definition [format "%-6s %-12s %-54s %s" group shift_clock scan_enable_register chains]
for {set g 0} {$g < $group_count} {incr g} {
  set group_chains {}
  for {set i 0} {$i < $chains_per_group} {incr i} {
    lappend group_chains [expr {$g * $chains_per_group + $i}]
  }
  puts $definition [format "%-6s %-12s %-54s %s" $g shift_clk$g \
    "u_shift_clock_divider.g_enable\[$g\].enable_register_reg" $group_chains]
}
for {set k 0} {$k < $chain_count} {incr k} {
  set length [llength $chain($k)]
  puts $definition ""
  puts $definition [format "%-18s %d" chain $k]
  puts $definition [format "%-18s %s" scan_in "test_si\[$k\]"]
  puts $definition [format "%-18s %s" scan_out "test_so\[$k\]"]
  puts $definition [format "%-18s %s" shift_clock shift_clk[expr {$k / $chains_per_group}]]
  puts $definition [format "%-18s %d" length $length]
  puts $definition [format "%-18s %s" scan_out_polarity [expr {$length % 2 ? "-" : "+"}]]
  set position 1
  foreach flop $chain($k) {
    puts $definition [format "%6d  %s  %s" $position [expr {$position % 2 ? "+" : "-"}] [flop_name $flop]]
    incr position
  }
}
close $definition

write_db $results/4_2_scan_chains.odb
