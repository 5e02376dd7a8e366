# ============================================================================
# check_scan_chains.tcl -- traced chain lengths, group shares and clocks
# ============================================================================
# openroad -exit scripts/check_scan_chains.tcl, with SCAN_DB
source [file dirname [info script]]/../flow/config.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set chain_count      16
set group_count      4
set chains_per_group [expr {$chain_count / $group_count}]
set max_spread_pct   2.0
set max_share_pct    26.0

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL  $text"
}
proc pass {text} {
  puts "ok    $text"
}

proc flop_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ---- Netlist tracing ---------------------------------------------------------
# Repair and the clock tree add buffers, so tracing passes through them. The
# cells of the clock wrappers (u_cell) are where tracing stops.
proc is_buffer {inst} {
  return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match *.u_cell [$inst getName]]}]
}

# Pins and ports that a net reaches through buffers
proc net_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# The cell output or port behind an input pin, through buffers
proc pin_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] > 0 ? [lindex $bterms 0] : "NULL"}]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $driver
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
  }
}

proc source_inst_name {iterm} {
  set source [pin_source $iterm]
  if {$source eq "NULL" || [string match *dbBTerm* $source]} {
    return ""
  }
  return [[$source getInst] getName]
}

# ---- Shift clocks ------------------------------------------------------------
# Group g's mux must pass shift_clk g in test, and the APB mux one of them
for {set g 0} {$g < $group_count} {incr g} {
  set mux [$block findInst u_group_clock_mux$g.u_cell]
  set shift_source($g) [source_inst_name [$mux findITerm B1]]
  set expected "u_shift_clock_divider.g_clock\\\[$g\\\].u_buffer.u_cell"
  if {$shift_source($g) ne $expected} {
    fault "group $g clock mux passes [string map {\\ {}} $shift_source($g)] in test, not shift_clk$g"
  }
}
set apb_source [source_inst_name [[$block findInst u_apb_clock_mux.u_cell] findITerm B1]]
set apb_group ""
for {set g 0} {$g < $group_count} {incr g} {
  if {$apb_source eq $shift_source($g)} {
    set apb_group $g
  }
}
if {$apb_group eq ""} {
  fault "APB clock mux passes no group's shift clock in test"
}

# Group whose clock reaches a pin, through clock gates and the tree
proc clock_group {iterm} {
  global apb_group
  while {1} {
    set source [pin_source $iterm]
    if {$source eq "NULL" || [string match *dbBTerm* $source]} {
      return ""
    }
    set inst [$source getInst]
    set name [$inst getName]
    if {[regexp {^u_group_clock_mux([0-9]+)\.u_cell$} $name -> group]} {
      return $group
    }
    if {$name eq "u_apb_clock_mux.u_cell"} {
      return $apb_group
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm CLK]
  }
}

proc enable_group {iterm} {
  if {[regexp {^scan_enable_gate([0-9]+)$} [source_inst_name $iterm] -> group]} {
    return $group
  }
  return ""
}

# ---- Chains ------------------------------------------------------------------
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_cell} {
    lappend scan_flops $inst
  }
}

set clock_faults  0
set enable_faults 0
for {set k 0} {$k < $chain_count} {incr k} {
  set g [expr {$k / $chains_per_group}]
  set length($k) 0
  set scan_out [$block findBTerm "test_so\[$k\]"]
  set sinks [net_sinks [[$block findBTerm "test_si\[$k\]"] getNet]]
  set ended 0

  while {1} {
    set next {}
    foreach sink $sinks {
      if {[string match *dbBTerm* $sink]} {
        if {$sink eq $scan_out} {
          set ended 1
        } else {
          fault "chain $k reaches [$sink getName]"
        }
      } elseif {[[$sink getMTerm] getName] eq "SI" && [[[$sink getInst] getMaster] getName] eq $scan_cell} {
        lappend next [$sink getInst]
      }
    }
    if {$ended || [llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {[info exists chain_of($flop)]} {
      fault "chain $k meets [flop_name $flop] of chain $chain_of($flop) again"
      break
    }
    set chain_of($flop) $k
    set last($k) $flop
    incr length($k)

    # Clock and enable nets are large, so each is traced once
    set clock_net [[$flop findITerm CLK] getNet]
    if {![info exists net_clock($clock_net)]} {
      set net_clock($clock_net) [clock_group [$flop findITerm CLK]]
    }
    set enable_net [[$flop findITerm SE] getNet]
    if {![info exists net_enable($enable_net)]} {
      set net_enable($enable_net) [enable_group [$flop findITerm SE]]
    }

    if {$net_clock($clock_net) ne $g} {
      incr clock_faults
      if {$clock_faults <= 10} {
        fault "[flop_name $flop] of chain $k is not clocked by group $g"
      }
    }
    if {$net_enable($enable_net) ne $g} {
      incr enable_faults
      if {$enable_faults <= 10} {
        fault "[flop_name $flop] of chain $k has no group $g scan enable"
      }
    }
    set sinks [net_sinks [[$flop findITerm QN] getNet]]
  }

  if {[llength $next] > 1} {
    fault "chain $k forks after $length($k) flops"
  } elseif {!$ended} {
    fault "chain $k ends after $length($k) flops without reaching test_so\[$k\]"
  }
  if {[info exists last($k)] && [regexp {\.meta(\\\[[0-9]+\\\])?_reg$} [$last($k) getName]]} {
    fault "chain $k ends on synchronizer first stage [flop_name $last($k)]"
  }
}
if {$clock_faults > 10} {
  fault "[expr {$clock_faults - 10}] more flops on another group's clock"
}
if {$enable_faults > 10} {
  fault "[expr {$enable_faults - 10}] more flops on another group's scan enable"
}

set unchained {}
foreach flop $scan_flops {
  if {![info exists chain_of($flop)]} {
    lappend unchained [flop_name $flop]
  }
}
if {[llength $unchained] > 0} {
  fault "[llength $unchained] scan flops on no chain, first [lindex $unchained 0]"
}

# Clock gates take the scan enable of the group that they clock
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set g [clock_group [$inst findITerm CLK]]
  if {[enable_group [$inst findITerm SE]] ne $g} {
    fault "clock gate [$inst getName] of group $g has no group $g scan enable"
  }
}

# ---- Port registers ----------------------------------------------------------
# Scan modes time each function port on its group's shift clock, so every
# register at the port must be clocked by that group. Tracing passes through
# every cell that is not a register, as the stitching does, which covers the
# buffers that repair and the clock tree add.
source [file dirname [info script]]/../constraints/scan_port_groups.tcl

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]}]
}

proc register_clocks {inst} {
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^(CLK|clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
      lappend clocks $iterm
    }
  }
  return $clocks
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

# The reset synchronizers sit ahead of the ready outputs. Their clocks come
# straight from core_clk and apb_clk, which case analysis stops in scan modes,
# so they are counted apart and not judged.
proc on_function_clock {iterm} {
  set source [pin_source $iterm]
  return [expr {[string match *dbBTerm* $source] && [$source getName] in {core_clk apb_clk}}]
}

set port_faults 0
proc port_fault {text} {
  global port_faults
  incr port_faults
  if {$port_faults <= 10} {
    fault $text
  }
}

set judged  {}
set stopped {}
foreach {g patterns} $scan_port_groups {
  set port_count     0
  set register_count 0
  foreach pattern $patterns {
    set matched($pattern) 0
  }

  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr matched($pattern)
        set hit 1
      }
    }
    if {!$hit} {
      continue
    }
    incr port_count
    set side [expr {[$bterm getIoType] eq "INPUT" ? "behind input" : "ahead of output"}]

    foreach register [port_registers $bterm] {
      if {[dict exists $judged "$g $register"]} {
        continue
      }
      dict set judged "$g $register" 1

      set clocks [register_clocks $register]
      if {[llength $clocks] == 0} {
        port_fault "[flop_name $register] $side $name of group $g has no clock pin"
      }
      set on_group 0
      foreach clock $clocks {
        set clock_net [$clock getNet]
        if {![info exists net_clock($clock_net)]} {
          set net_clock($clock_net) [clock_group $clock]
        }
        set found $net_clock($clock_net)
        if {$found eq $g} {
          incr on_group
        } elseif {$found eq "" && [on_function_clock $clock]} {
          dict set stopped [flop_name $register] 1
        } elseif {$found eq ""} {
          port_fault "[flop_name $register] $side $name of group $g is on no shift clock"
        } else {
          port_fault "[flop_name $register] $side $name of group $g is clocked by shift_clk$found"
        }
      }
      if {$on_group > 0} {
        incr register_count
      }
    }
  }

  foreach pattern $patterns {
    if {$matched($pattern) == 0} {
      fault "port pattern $pattern of group $g matches no port"
    }
  }
  if {$register_count == 0} {
    fault "ports of group $g reach no register"
  }
  set port_total($g)     $port_count
  set register_total($g) $register_count
}
if {$port_faults > 10} {
  fault "[expr {$port_faults - 10}] more faults at port registers"
}

# ---- Lengths and shares ------------------------------------------------------
set total [llength $scan_flops]
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths $length($k)
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set spread   [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]

puts ""
puts [format "%-6s %-6s %7s" Chain Group Length]
for {set k 0} {$k < $chain_count} {incr k} {
  puts [format "%-6d %-6d %7d" $k [expr {$k / $chains_per_group}] $length($k)]
}
puts ""
if {$spread > $max_spread_pct} {
  fault [format "chain lengths %d to %d differ by %.2f%%, over %.1f%%" $shortest $longest $spread $max_spread_pct]
} else {
  pass [format "chain lengths %d to %d differ by %.2f%%" $shortest $longest $spread]
}

for {set g 0} {$g < $group_count} {incr g} {
  set count 0
  for {set k [expr {$g * $chains_per_group}]} {$k < ($g + 1) * $chains_per_group} {incr k} {
    incr count $length($k)
  }
  set share [expr {$total > 0 ? 100.0 * $count / $total : 0.0}]
  if {$share > $max_share_pct} {
    fault [format "shift_clk%d drives %d of %d scan flops, %.2f%%, over %.1f%%" $g $count $total $share $max_share_pct]
  } else {
    pass [format "shift_clk%d drives %d of %d scan flops, %.2f%%" $g $count $total $share]
  }
}
if {$clock_faults == 0 && $enable_faults == 0 && [llength $unchained] == 0} {
  pass "all $total scan flops chained, each on its group's clock and scan enable"
}
if {$port_faults == 0} {
  foreach {g patterns} $scan_port_groups {
    pass "$register_total($g) registers at $port_total($g) ports of group $g, each on shift_clk$g"
  }
}
if {[dict size $stopped] > 0} {
  pass "[dict size $stopped] port registers on core_clk or apb_clk alone, stopped in scan modes\
    ([join [dict keys $stopped] {, }])"
}

if {[llength $faults] > 0} {
  puts "SCAN CHAINS FAIL ([llength $faults] faults)"
  exit 1
}
puts "SCAN CHAINS PASS"
