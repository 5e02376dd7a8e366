# ============================================================================
# port_arcs.tcl -- port arcs of the block or of its model
# ============================================================================

# ---- Model contents ----------------------------------------------------------
# Clock of every pin with a timing arc
proc model_clocks {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel

  set pin ""
  set clocks {}
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
      dict set clocks $pin $clock
    }
  }
  return $clocks
}

# ---- Measurement -------------------------------------------------------------
# Every port delay is 0 against the clock edge at the block's own clock pin
proc set_zero_port_delays {clocks} {
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $clocks $name]} {
      continue
    }
    set clock [dict get $clocks $name]
    if {[get_property $port direction] eq "input"} {
      unset_input_delay $port
      set_input_delay 0 -clock $clock $port
    } else {
      unset_output_delay $port
      set_output_delay 0 -clock $clock $port
    }
    lappend ports $port
  }
  return $ports
}

proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $property]
    }
    dict set slacks [get_full_name $port] $values
  }
  return $slacks
}

# One row for each port and input edge, ideal or from the sign-off driver
proc write_port_arcs {file_name ideal driven} {
  set channel [open $file_name w]
  puts $channel [format "# %-24s %-6s %12s %12s %12s %12s" \
    port edges max_rise max_fall min_rise min_fall]
  foreach {edges slacks} [list ideal $ideal driven $driven] {
    dict for {name values} $slacks {
      puts $channel [format "%-26s %-6s %12s %12s %12s %12s" $name $edges {*}$values]
    }
  }
  close $channel
}

proc read_port_arcs {file_name} {
  set arcs {}
  set channel [open $file_name]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name edges max_rise max_fall min_rise min_fall
    dict set arcs "$name $edges" [list $max_rise $max_fall $min_rise $min_fall]
  }
  close $channel
  return $arcs
}

# An unread input or a constant output has no path, and its slack reads inf
proc is_timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}
