# ============================================================================
# write_scan_definition.tcl -- chain and shift-group definition from the layout
# ============================================================================
# openroad -exit scripts/write_scan_definition.tcl, with SCAN_DB, CHAIN_TABLE
# (the stitching stage's scan_chains.txt) and SCAN_DEFINITION
source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. constraints scan_port_groups.tcl]

set database   $::env(SCAN_DB)
set table      $::env(CHAIN_TABLE)
set definition $::env(SCAN_DEFINITION)

read_db $database
set block [ord::get_db_block]

# ---- Stitching table ---------------------------------------------------------
set groups {}
set chains {}
set chain ""
set channel [open $table]
foreach line [split [read $channel] \n] {
  if {[regexp {^([0-3])\s+(shift_clk[0-3])\s+(\S+)\s+([0-9 ]+)$} $line -> group clock enable members]} {
    dict set groups $group [list $clock $enable [string trim $members]]
  } elseif {[regexp {^chain\s+([0-9]+)$} $line -> chain]} {
    dict set chains $chain flops {}
  } elseif {$chain ne "" && [regexp {^(scan_in|scan_out|shift_clock|length)\s+(\S+)$} $line -> key value]} {
    dict set chains $chain $key $value
  } elseif {$chain ne "" && [regexp {^\s*([0-9]+)\s+[+-]\s+(\S+)$} $line -> position name]} {
    dict with chains $chain {
      lappend flops $name
    }
  }
}
close $channel
if {[dict size $chains] != 16 || [dict size $groups] != 4} {
  error "$table: [dict size $chains] chains and [dict size $groups] groups, expected 16 and 4"
}

# ---- Trace ---------------------------------------------------------------
# Follow a net through buffers and inverters to the one scan input or scan-out
# port that it reaches, counting inversions on the way
proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] getName] eq $::scan_cell}]
}

proc next_stage {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[string match test_so* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions NULL]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop [string map {\\ {}} [$inst getName]] $inversions $inst]
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $inversions]
          }
        }
      } elseif {[string match INV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inversions + 1}]]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] reaches [llength $found] scan inputs or scan-out ports: $found"
  }
  return [lindex $found 0]
}

set traced {}
dict for {chain fields} $chains {
  set scan_in [dict get $fields scan_in]
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL"} {
    error "chain $chain: no port $scan_in"
  }
  set net [$bterm getNet]
  set polarity 0
  set order {}
  while 1 {
    lassign [next_stage $net] kind name inversions inst
    set polarity [expr {($polarity + $inversions) % 2}]
    if {$kind eq "port"} {
      break
    }
    lappend order [list $name $polarity]
    set net [[$inst findITerm QN] getNet]
    set polarity [expr {1 - $polarity}]
  }
  if {$name ne [dict get $fields scan_out]} {
    error "chain $chain ends at $name, the table says [dict get $fields scan_out]"
  }
  set names [lmap entry $order {lindex $entry 0}]
  if {$names ne [dict get $fields flops]} {
    error "chain $chain: the order on $database differs from $table"
  }
  dict set traced $chain [list $order $polarity]
}

# ---- Definition ----------------------------------------------------------
set port_clocks {}
foreach {group patterns} $scan_port_groups {
  lappend port_clocks [lindex [dict get $groups $group] 0] $patterns
}

set channel [open $definition w]
puts $channel "# cleome_mvr scan chains and shift groups"
puts $channel "# Layout $database, traced from each scan_in port to its scan_out port."
puts $channel "#"
puts $channel "# Shift with test_mode 1 and test_se 1, scan_clk 1.25 ns. The block divides"
puts $channel "# scan_clk by four into shift_clk0 to shift_clk3, with a 5 ns period and"
puts $channel "# rising edges 1.25 ns apart in that order. test_phase toggles at every"
puts $channel "# shift_clk0 edge. test_se is registered once per group on the group's own"
puts $channel "# shift clock, group 0 from the pin and each next group from the one before."
puts $channel "# A change of test_se at least 2.5 ns before a rising edge of shift_clk0"
puts $channel "# reaches every group by the next edge of its own clock after that edge."
puts $channel "#"
puts $channel "# Sections:"
puts $channel "#   group        shift clock, scan enable register and chains of each group"
puts $channel "#   port_group   shift clock on which scan modes time each function port"
puts $channel "#   chain        scan_in and scan_out ports, shift clock, length, the"
puts $channel "#                polarity seen at scan_out, then one row per flop from scan_in"
puts $channel "# A flop row gives its position, its polarity and its instance. Polarity +"
puts $channel "# means the flop holds the bit as it was applied at scan_in, - its inverse."
puts $channel "# SDFHx1 has only QN, so polarity alternates along a chain, and an inverter"
puts $channel "# on a scan path flips it once more."
puts $channel ""
puts $channel [format "%-12s %-6s %-12s %-54s %s" section group shift_clock scan_enable_register chains]
dict for {group fields} [lsort -stride 2 -integer -index 0 $groups] {
  lassign $fields clock enable members
  puts $channel [format "%-12s %-6s %-12s %-54s %s" group $group $clock $enable $members]
}
puts $channel ""
puts $channel [format "%-12s %-12s %s" section shift_clock ports]
foreach {clock patterns} $port_clocks {
  puts $channel [format "%-12s %-12s %s" port_group $clock $patterns]
}
foreach chain [lsort -integer [dict keys $traced]] {
  lassign [dict get $traced $chain] order polarity
  set fields [dict get $chains $chain]
  puts $channel ""
  puts $channel [format "%-18s %s" chain $chain]
  puts $channel [format "%-18s %s" scan_in [dict get $fields scan_in]]
  puts $channel [format "%-18s %s" scan_out [dict get $fields scan_out]]
  puts $channel [format "%-18s %s" shift_clock [dict get $fields shift_clock]]
  puts $channel [format "%-18s %s" length [llength $order]]
  puts $channel [format "%-18s %s" scan_out_polarity [expr {$polarity ? "-" : "+"}]]
  set position 0
  foreach entry $order {
    lassign $entry name flop_polarity
    puts $channel [format "%6d  %s  %s" [incr position] [expr {$flop_polarity ? "-" : "+"}] $name]
  }
}
close $channel

set flops 0
dict for {chain entry} $traced {
  incr flops [llength [lindex $entry 0]]
}
puts "SCAN DEFINITION PASS: 16 chains, $flops flops, order as stitched, written to $definition"
