# ============================================================================
# compare_views.tcl -- Liberty model against the block's own port timing
# ============================================================================
# COMPARE_SIDE=block runs in openroad on the final layout, COMPARE_SIDE=model
# in sta on the model; both take COMPARE_CORNER (slow or fast) and COMPARE_OUT.
set corner  $::env(COMPARE_CORNER)
set out_dir $::env(COMPARE_OUT)
set side    $::env(COMPARE_SIDE)
file mkdir $out_dir

set interfaces {
  source_  core_clk
  window_  core_clk
  fetch_   core_clk
  band_    core_clk
  decided_ core_clk
  result_  core_clk
  apb_p    apb_clk
}

proc interface_of {name} {
  foreach {prefix clock} $::interfaces {
    if {[string match $prefix* $name]} {
      return [list [string trimright [string map {apb_p apb} $prefix] _] $clock]
    }
  }
  return {}
}

proc interface_ports {} {
  set ports {}
  foreach port [get_ports *] {
    if {[interface_of [get_full_name $port]] ne ""} {
      lappend ports $port
    }
  }
  return $ports
}

proc port_slacks {} {
  set slacks {}
  foreach port [interface_ports] {
    dict set slacks [get_full_name $port] \
      [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

# Every port delay is relative to the clock edge at the block's own pin
proc set_zero_port_delays {} {
  foreach port [interface_ports] {
    set clock [lindex [interface_of [get_full_name $port]] 1]
    if {[get_property $port direction] eq "input"} {
      unset_input_delay $port
      set_input_delay 0 -clock $clock $port
    } else {
      unset_output_delay $port
      set_output_delay 0 -clock $clock $port
    }
  }
}

# ============================================================================
# Block on the final extraction
# ============================================================================
if {$side eq "block"} {
  source [file join [file dirname [info script]] .. flow common.tcl]
  source [file join [file dirname [info script]] .. flow backend.tcl]

  # ---- Environment of the views stage ----------------------------------------
  open_corner_stage $results/6_final.odb $corner
  read_spef -corner $corner $results/6_final_$corner.spef
  set ::clock_tree_built 1
  set ::views_without_drive 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  set_drive 0 [all_inputs]
  set_clock_latency -source 0 [all_clocks]

  set budget [port_slacks]

  # ---- Arcs at zero port delay -----------------------------------------------
  set_zero_port_delays
  set zero [port_slacks]

  # A budget delay left in place would show as an arrival at its port
  foreach port [interface_ports] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set arrival [get_property [sta::get_port_pin $port] arrival_max_rise]
    if {abs($arrival) > 0.01} {
      error "[get_full_name $port]: arrival $arrival ps after its input delay was set to 0"
    }
  }

  # ---- Environment of sign-off -----------------------------------------------
  # The top's driver counts here, as sign-off times the ports with it
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  foreach port [interface_ports] {
    if {[get_property $port direction] eq "input"} {
      unset_input_delay $port
    } else {
      unset_output_delay $port
    }
  }
  source constraints/ports_func.tcl
  set signoff [port_slacks]

  # ---- Arcs at zero port delay with the driver -------------------------------
  set_zero_port_delays
  set driven [port_slacks]

  # ---- Table -----------------------------------------------------------------
  set channel [open $out_dir/block_$corner.txt w]
  puts $channel [format "# %-24s %-8s %-6s %-8s %10s %10s %10s %10s %10s %10s %10s %10s" \
    port interface dir clock zero_max zero_min budget_max budget_min signoff_max signoff_min \
    driven_max driven_min]
  foreach port [interface_ports] {
    set name [get_full_name $port]
    lassign [interface_of $name] interface clock
    puts $channel [format "%-26s %-8s %-6s %-8s %10.2f %10.2f %10.2f %10.2f %10.2f %10.2f %10.2f %10.2f" \
      $name $interface [get_property $port direction] $clock \
      {*}[dict get $zero $name] {*}[dict get $budget $name] {*}[dict get $signoff $name] \
      {*}[dict get $driven $name]]
  }
  close $channel
  puts "wrote $out_dir/block_$corner.txt"
  exit
}

# ============================================================================
# Model as one cell of a top level
# ============================================================================
set views       $::env(COMPARE_VIEWS)
set netlist     $views/6_final.v
set late_model  $views/cleome_mvr_$corner.lib
set early_model $views/cleome_mvr_${corner}_early.lib

# As at the top, the late model serves setup and the early model hold
read_liberty -max $late_model
read_liberty -min $early_model

# Sign-off's port driver
source [file join [file dirname [info script]] .. flow config.tcl]
read_liberty [lsearch -inline [corner_libs [dict get {slow SS fast FF} $corner]] *_INVBUF_RVT_*]

# ---- Top level ---------------------------------------------------------------
# One instance, each pin on a top port of its own name, ports declared as in
# the final netlist
set channel [open $netlist]
set text [read $channel]
close $channel
set declarations [regexp -all -inline -line \
  {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_0-9]+);} $text]
unset text
set names {}
set lines {}
set connections {}
foreach {all direction range name} $declarations {
  lappend names $name
  lappend lines "  $direction $range$name;"
  lappend connections "    .${name}(${name})"
}
set top $out_dir/model_top.v
set channel [open $top w]
puts $channel "module model_top ([join $names {, }]);"
puts $channel [join $lines \n]
puts $channel "  cleome_mvr u_block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $top
link_design model_top

# ---- Clocks and environment ----------------------------------------------------
# The clocks must be propagated, because with ideal clocks the timer takes the
# model's clock tree path off every check instead of adding it. The model's
# arcs carry the block's own derates, so none is set here.
source constraints/clocks_func.tcl
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
set_load 4.0 [all_outputs]

# An unread input or a constant output has no path, and its slack reads inf
proc is_timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

# ---- Block table ---------------------------------------------------------------
set block {}
set channel [open $out_dir/block_$corner.txt]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name interface direction clock zero_max zero_min budget_max budget_min signoff_max signoff_min \
    driven_max driven_min
  dict set block $name [list $interface $direction $clock $zero_max $zero_min $budget_max $budget_min \
    $signoff_max $signoff_min $driven_max $driven_min]
}
close $channel

# ---- Arcs at zero port delay -------------------------------------------------
set_zero_port_delays
set zero [port_slacks]

# ---- Budgets -----------------------------------------------------------------
# The budgets count from the mean clock arrival at the block's port registers,
# which the model cannot see. Each port's delay is therefore the shift that
# the budget made to the block's own slack, so both sessions see one constraint.
foreach port [interface_ports] {
  set name [get_full_name $port]
  lassign [dict get $block $name] interface direction clock zero_max zero_min budget_max budget_min
  if {![is_timed $zero_max] || ![is_timed $zero_min]} {
    continue
  }
  set late  [expr {$zero_max - $budget_max}]
  set early [expr {$budget_min - $zero_min}]
  if {$direction eq "input"} {
    unset_input_delay $port
    set_input_delay -max $late  -clock $clock $port
    set_input_delay -min $early -clock $clock $port
  } else {
    unset_output_delay $port
    set_output_delay -max $late  -clock $clock $port
    set_output_delay -min $early -clock $clock $port
  }
}
set budget [port_slacks]

# ---- Arcs at zero port delay with the driver ---------------------------------
# The driver's own delay counts on both sides, so what remains is the effect
# of a real edge at the data and clock pins, which the model's scalar checks
# and clock tree paths do not follow
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_zero_port_delays
set driven [port_slacks]

# ---- Comparison --------------------------------------------------------------
# A difference is the model's slack less the block's, so a positive hold
# difference is hold that the model hides from the top
proc arcs {direction clock zero_max zero_min} {
  set period [get_property [get_clocks $clock] period]
  if {$direction eq "input"} {
    return [list setup [expr {$period - $zero_max}] hold [expr {-$zero_min}]]
  }
  return [list clock_to_output_max [expr {$period - $zero_max}] clock_to_output_min $zero_min]
}

set report [open $out_dir/compare_$corner.txt w]
puts $report "Liberty models $late_model (max) and $early_model (min)"
puts $report "against 6_final.odb with 6_final_$corner.spef"
puts $report "Arcs in ps at the block's clock pin, with the clock uncertainty of the func SDC included;"
puts $report "difference = model - block, so a positive hold difference is hold hidden from the top."
puts $report "The table is at the budgets below; the port driver lines are at zero port delay with"
puts $report "BUFx2_ASAP7_75t_R on every input of the block and of the top."
puts $report ""
puts $report [format "%-8s %-20s %9s %9s %9s  %-26s %9s %9s  %9s %9s" \
  Interface Arc "Block" "Model" "Diff" "Worst port" "Setup" "Hold" "Setup" "Hold"]
puts $report [format "%-8s %-20s %9s %9s %9s  %-26s %9s %9s  %9s %9s" \
  "" "" "" "" "" "" "block" "block" "model" "model"]

set worst_setup {0.0 ""}
set worst_hold  {0.0 ""}
set hidden_setup {}
set hidden_hold  {}
set worst_driven_setup {-1e30 ""}
set worst_driven_hold  {-1e30 ""}
set hidden_driven_setup {}
set hidden_driven_hold  {}
set tolerance 1.0
foreach {prefix clock} $interfaces {
  set interface [string trimright [string map {apb_p apb} $prefix] _]
  foreach direction {input output} {
    set rows {}
    dict for {name entry} $block {
      lassign $entry port_interface port_direction port_clock zero_max zero_min budget_max budget_min \
        signoff_max signoff_min driven_max driven_min
      if {$port_interface ne $interface || $port_direction ne $direction} {
        continue
      }
      lassign [dict get $zero $name] model_zero_max model_zero_min
      lassign [dict get $budget $name] model_budget_max model_budget_min
      lassign [dict get $driven $name] model_driven_max model_driven_min
      if {![is_timed $zero_max] || ![is_timed $zero_min] || ![is_timed $model_zero_max] || ![is_timed $model_zero_min]} {
        continue
      }
      set driven_diffs {}
      foreach block_value [list $driven_max $driven_min] model_value [list $model_driven_max $model_driven_min] {
        lappend driven_diffs [expr {[is_timed $block_value] && [is_timed $model_value] ? $model_value - $block_value : 0.0}]
      }
      lappend rows [list $name \
        [arcs $direction $clock $zero_max $zero_min] \
        [arcs $direction $clock $model_zero_max $model_zero_min] \
        [expr {$model_budget_max - $budget_max}] [expr {$model_budget_min - $budget_min}] \
        $budget_max $budget_min $model_budget_max $model_budget_min \
        $driven_diffs]
    }
    if {[llength $rows] == 0} {
      continue
    }

    # Largest difference of each arc over the interface's ports
    foreach check {max min} {
      set index [expr {$check eq "max" ? 3 : 4}]
      set pick [lindex [lsort -real -decreasing -command {apply {{a b} {
        expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}
      }}} -index $index $rows] 0]
      lassign $pick name block_arcs model_arcs setup_diff hold_diff block_max block_min model_max model_min
      set arc_name [lindex $block_arcs [expr {$check eq "max" ? 0 : 2}]]
      set block_arc [lindex $block_arcs [expr {$check eq "max" ? 1 : 3}]]
      set model_arc [lindex $model_arcs [expr {$check eq "max" ? 1 : 3}]]
      set diff [expr {$check eq "max" ? $setup_diff : $hold_diff}]
      puts $report [format "%-8s %-20s %9.2f %9.2f %9.2f  %-26s %9.2f %9.2f  %9.2f %9.2f" \
        $interface $arc_name $block_arc $model_arc $diff $name $block_max $block_min $model_max $model_min]
      if {$check eq "max" && abs($diff) > abs([lindex $worst_setup 0])} {
        set worst_setup [list $diff $name]
      }
      if {$check eq "min" && abs($diff) > abs([lindex $worst_hold 0])} {
        set worst_hold [list $diff $name]
      }
    }
    foreach row $rows {
      lassign [lindex $row 9] setup_driven hold_driven
      if {$setup_driven > [lindex $worst_driven_setup 0]} {
        set worst_driven_setup [list $setup_driven [lindex $row 0]]
      }
      if {$hold_driven > [lindex $worst_driven_hold 0]} {
        set worst_driven_hold [list $hold_driven [lindex $row 0]]
      }
      if {$setup_driven > $tolerance} {
        lappend hidden_driven_setup [list [lindex $row 0] $setup_driven]
      }
      if {$hold_driven > $tolerance} {
        lappend hidden_driven_hold [list [lindex $row 0] $hold_driven]
      }
      if {[lindex $row 3] > $tolerance} {
        lappend hidden_setup [list [lindex $row 0] [lindex $row 3]]
      }
      if {[lindex $row 4] > $tolerance} {
        lappend hidden_hold [list [lindex $row 0] [lindex $row 4]]
      }
    }
  }
}

puts $report ""
puts $report [format "Largest setup difference at %s: %.2f ps at %s" $corner {*}$worst_setup]
puts $report [format "Largest hold difference at %s:  %.2f ps at %s" $corner {*}$worst_hold]
puts $report [format "Largest setup difference with the port driver at %s: %.2f ps at %s" \
  $corner {*}$worst_driven_setup]
puts $report [format "Largest hold difference with the port driver at %s:  %.2f ps at %s" \
  $corner {*}$worst_driven_hold]
foreach {check where hidden} [list \
  SETUP "" $hidden_setup HOLD "" $hidden_hold \
  SETUP " with the port driver" $hidden_driven_setup HOLD " with the port driver" $hidden_driven_hold] {
  if {[llength $hidden] > 0} {
    set hidden [lsort -real -decreasing -index 1 $hidden]
    puts $report [format "MODEL HIDES %s%s at %s on %d ports, up to %.2f ps at %s" $check $where $corner \
      [llength $hidden] [lindex $hidden 0 1] [lindex $hidden 0 0]]
  }
}
if {[llength $hidden_setup] + [llength $hidden_hold] + [llength $hidden_driven_setup] \
    + [llength $hidden_driven_hold] == 0} {
  puts $report [format "No port's setup or hold is hidden by more than %.1f ps at %s" $tolerance $corner]
}
close $report
puts [exec cat $out_dir/compare_$corner.txt]
