# ============================================================================
# views_bound.tcl -- early and late timing models of one corner
# ============================================================================
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/port_arcs.tcl

set corner  $::env(VIEW)
set results $::env(RESULTS_DIR)
set top     $::env(DESIGN_TOP)
set views   $results/views

set raw_model [file join $results 6_views_${corner}_raw.lib]
read_liberty $raw_model
set clocks [model_clocks $raw_model]

# Sign-off's port driver
set buffer_library [lsearch -inline [corner_libs [dict get {slow SS fast FF} $corner]] *_INVBUF_RVT_*]
read_liberty $buffer_library

# ---- Top level ---------------------------------------------------------------
# One instance, each pin on a top port of its own name, ports declared as in
# the final netlist
set channel [open $results/6_final.v]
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
set model_top $results/6_views_${corner}_top.v
set channel [open $model_top w]
puts $channel "module model_top ([join $names {, }]);"
puts $channel [join $lines \n]
puts $channel "  $top u_block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $model_top
link_design model_top

# ---- Raw model arcs ----------------------------------------------------------
# The clocks are propagated, so the model's clock tree path counts as it will
# at the top. Each output carries the SDC's 4 fF, as on the block.
source constraints/clocks_func.tcl
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
set_load 4.0 [all_outputs]
set ports [set_zero_port_delays $clocks]
set ideal [port_slacks $ports]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set driven [port_slacks $ports]
write_port_arcs $results/6_views_${corner}_raw_arcs.txt $ideal $driven

# ---- Shifts ------------------------------------------------------------------
# A difference is the raw model's slack less the block's, so a positive one is
# margin that the raw model shows and the block does not have. Each arc moves
# by the larger difference of the two input edges, which leaves the model
# equal to the block at one of them and pessimistic at the other.
set block_arcs [read_port_arcs $results/6_views_${corner}_block_arcs.txt]
set raw_arcs   [read_port_arcs $results/6_views_${corner}_raw_arcs.txt]
set shifts {}
set missing {}
dict for {key block_slacks} $block_arcs {
  set name [lindex $key 0]
  set raw_slacks [dict get $raw_arcs $key]
  foreach block_slack $block_slacks raw_slack $raw_slacks \
    check {max max min min} edge {rise fall rise fall} {
    if {![is_timed $block_slack]} {
      continue
    }
    if {![is_timed $raw_slack]} {
      lappend missing "$key $check $edge"
      continue
    }
    set difference [expr {$raw_slack - $block_slack}]
    set arc "$name $check $edge"
    if {![dict exists $shifts $arc] || $difference > [dict get $shifts $arc]} {
      dict set shifts $arc $difference
    }
  }
}
if {[llength $missing] > 0} {
  error "the raw model has no arc for [llength $missing] timed block arcs: [lrange $missing 0 9]"
}

# ---- Bounded models ----------------------------------------------------------
# Both models carry the shifted setup and hold checks and the raw clock tree
# paths, so a top that reads one as -max and the other as -min sees one clock.
# The late model's clock-to-output follows the block's longest path and the
# early model's its shortest path. An output table moves as a whole, so its
# load slope stays that of the port's own driver.
proc write_bounded_model {raw_model file_name library bound shifts} {
  set channel [open $raw_model]
  set text [read $channel]
  close $channel

  set pin ""
  set type ""
  set table ""
  set shifted 0
  set kept 0
  set out {}
  foreach line [split $text \n] {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} \
                 $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
      set edge [string map {_constraint {} cell_ {}} $table]
      if {[string match setup_* $type] && [string match *_constraint $table]} {
        set check max
        set sign 1
      } elseif {[string match hold_* $type] && [string match *_constraint $table]} {
        set check min
        set sign 1
      } elseif {[string match *_edge $type] && [string match cell_* $table]} {
        set check [expr {$bound eq "late" ? "max" : "min"}]
        set sign  [expr {$bound eq "late" ? 1 : -1}]
      } else {
        set check ""
      }
      set key "$pin $check $edge"
      if {$check ne "" && [dict exists $shifts $key]} {
        set new_values {}
        foreach value [split $values ,] {
          lappend new_values [format %.5f [expr {$value + $sign * [dict get $shifts $key]}]]
        }
        set line "$head[join $new_values ,]$tail"
        incr shifted
      } elseif {$check ne ""} {
        incr kept
      }
    }
    lappend out $line
  }

  set channel [open $file_name w]
  puts -nonewline $channel [join $out \n]
  close $channel
  puts "wrote $file_name: $shifted tables moved onto the block, $kept kept, having no block arc"
}

write_bounded_model $raw_model $views/${top}_${corner}.lib ${top}_${corner} late $shifts
write_bounded_model $raw_model $views/${top}_${corner}_early.lib ${top}_${corner}_early early $shifts
