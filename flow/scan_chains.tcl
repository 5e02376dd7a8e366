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

set sizes [lmap g $region_groups {set group_size($g)}]
foreach part [split_by_location $flops $sizes] g $region_groups {
  set members($g) $part
  foreach flop $part {
    set group_of($flop) $g
  }
}

# ---- APB cluster -------------------------------------------------------------
# The APB flops keep apb_clk in function, so all of them join the group that
# holds most of them. Each one brought in sends the nearest other flop of
# that group to the group it left, so group sizes stay exact.
for {set g 0} {$g < $group_count} {incr g} {
  set apb_count($g) 0
}
set apb_flops {}
foreach flop $flops {
  if {$is_apb($flop)} {
    lappend apb_flops $flop
    incr apb_count($group_of($flop))
  }
}
set apb_group 0
for {set g 1} {$g < $group_count} {incr g} {
  if {$apb_count($g) > $apb_count($apb_group)} {
    set apb_group $g
  }
}

set apb_exchanged 0
foreach flop $apb_flops {
  set from $group_of($flop)
  if {$from == $apb_group} {
    continue
  }
  set nearest ""
  set best_distance Inf
  foreach other $members($apb_group) {
    if {$is_apb($other)} {
      continue
    }
    set distance [expr {abs($x($other) - $x($flop)) + abs($y($other) - $y($flop))}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $other
    }
  }
  set group_of($flop) $apb_group
  set group_of($nearest) $from
  set index [lsearch -exact $members($apb_group) $nearest]
  set members($apb_group) [lreplace $members($apb_group) $index $index $flop]
  set index [lsearch -exact $members($from) $flop]
  set members($from) [lreplace $members($from) $index $index $nearest]
  incr apb_exchanged
}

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
# stage's old slot. Both stay within the APB group when either is APB.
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
      if {[dict exists $is_synchronizer $other] || ($cross_group && $is_apb($other))} {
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
# A gate stays in the group of most of its flops. Its flops in other groups
# get a copy of the gate, on the same enable and their own group clock.
foreach flop $flops {
  if {[info exists gate_of($flop)]} {
    dict lappend gate_members($gate_of($flop)) $group_of($flop) $flop
  }
}
set clone_count 0
set split_gates 0
foreach gate $gates {
  remove_tie [$gate findITerm SE]
  if {![info exists gate_members($gate)]} {
    error "clock gate [$gate getName] drives no scan flop"
  }
  set home ""
  dict for {g gated_flops} $gate_members($gate) {
    if {$home eq "" || [llength $gated_flops] > [llength [dict get $gate_members($gate) $home]]} {
      set home $g
    }
  }
  [$gate findITerm SE] connect $scan_enable($home)
  if {[[$gate findITerm CLK] getNet] ne $apb_clock} {
    reconnect [$gate findITerm CLK] $group_clock($home)
  }
  if {[dict size $gate_members($gate)] > 1} {
    incr split_gates
  }

  set gated [[$gate findITerm GCLK] getNet]
  dict for {g gated_flops} $gate_members($gate) {
    if {$g == $home} {
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_group$g"]
    set clone_net [odb::dbNet_create $block "[$gated getName]_group$g"]
    [$clone findITerm CLK] connect $group_clock($g)
    [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$clone findITerm SE] connect $scan_enable($g)
    [$clone findITerm GCLK] connect $clone_net
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $gated_flops {
      reconnect [$flop findITerm CLK] $clone_net
      set sum_x [expr {$sum_x + $x($flop)}]
      set sum_y [expr {$sum_y + $y($flop)}]
    }
    place_at $clone [expr {$sum_x / [llength $gated_flops]}] [expr {$sum_y / [llength $gated_flops]}]
    incr clone_count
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
proc flop_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set report [open $reports/scan_chains.txt w]
puts $report [format "%-34s %8d" "Scan flops" $flop_total]
puts $report [format "%-34s %8d" "APB flops (group $apb_group)" [llength $apb_flops]]
puts $report [format "%-34s %8d" "APB flops exchanged into group" $apb_exchanged]
puts $report [format "%-34s %8d" "Flops kept in their RTL group" $best_kept]
puts $report [format "%-34s %8d" "Clock gates" [llength $gates]]
puts $report [format "%-34s %8d" "Clock gates split across groups" $split_gates]
puts $report [format "%-34s %8d" "Clock gate copies added" $clone_count]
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
