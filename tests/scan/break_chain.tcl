# ============================================================================
# break_chain.tcl -- deliberate scan chain faults for the chain check
# ============================================================================
# openroad -exit tests/scan/break_chain.tcl, with SCAN_DB, FAULT_DB and FAULT:
#   move  one flop of chain 0 (shift_clk0) stitched into chain 15 (shift_clk3)
#   cut   chain 3 opened at its hundredth flop
#   swap  result_valid_reg (group 2) traded with a flop of chain 0 (group 0)
source [file dirname [info script]]/../../flow/config.tcl
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# The scan flop whose SI is on a net, found without tracing buffers, since
# the stitched database has none inside the chains
proc next_flop {net} {
  global scan_cell
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [[[$iterm getInst] getMaster] getName] eq $scan_cell} {
      return [$iterm getInst]
    }
  }
  error "no scan flop after net [$net getName]"
}

proc chain_flop {chain position} {
  set net [[[ord::get_db_block] findInst scan_in_buffer$chain] findITerm Y]
  set flop [next_flop [$net getNet]]
  for {set i 1} {$i < $position} {incr i} {
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  return $flop
}

switch $::env(FAULT) {
  move {
    # Unlink flop 10 of chain 0 and insert it after flop 10 of chain 15
    set moved  [chain_flop 0 10]
    set after  [next_flop [[$moved findITerm QN] getNet]]
    set before_net [[$moved findITerm SI] getNet]
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect $before_net

    set host [chain_flop 15 10]
    set host_next [next_flop [[$host findITerm QN] getNet]]
    [$moved findITerm SI] disconnect
    [$moved findITerm SI] connect [[$host findITerm QN] getNet]
    [$host_next findITerm SI] disconnect
    [$host_next findITerm SI] connect [[$moved findITerm QN] getNet]
  }
  cut {
    [[chain_flop 3 100] findITerm SI] disconnect
  }
  swap {
    # The two flops trade chain places, clocks and scan enables, so every
    # chain keeps its length and every flop its chain's clock. Only the port
    # check can see that result_valid_reg left group 2.
    set port_flop [$block findInst result_valid_reg]
    if {$port_flop eq "NULL"} {
      error "no instance result_valid_reg"
    }
    set group0_clock [[[$block findInst u_group_clock_mux0.u_cell] findITerm Y] getNet]
    set position 10
    set free_flop [chain_flop 0 $position]
    while {[[$free_flop findITerm CLK] getNet] ne $group0_clock} {
      incr position
      set free_flop [chain_flop 0 $position]
    }
    puts "swap [$port_flop getName] with [$free_flop getName], flop $position of chain 0"

    set flops [list $port_flop $free_flop]
    foreach flop $flops {
      set scan_in($flop) [[$flop findITerm SI] getNet]
      set clock($flop)   [[$flop findITerm CLK] getNet]
      set enable($flop)  [[$flop findITerm SE] getNet]
      set after($flop)   [next_flop [[$flop findITerm QN] getNet]]
    }
    foreach flop $flops other [lreverse $flops] {
      foreach pin {SI CLK SE} net [list $scan_in($other) $clock($other) $enable($other)] {
        [$flop findITerm $pin] disconnect
        [$flop findITerm $pin] connect $net
      }
      [$after($other) findITerm SI] disconnect
      [$after($other) findITerm SI] connect [[$flop findITerm QN] getNet]
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_DB)
