# ============================================================================
# views.tcl -- abstract, timing model or mode SDC of the final block
# ============================================================================
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl

set view  $::env(VIEW)
set views $results/views

# ---- Abstract ----------------------------------------------------------------
if {$view eq "lef"} {
  open_corner_stage $results/6_final.odb slow
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_TOP).lef
  exit
}

# ---- Timing model ------------------------------------------------------------
# One corner a session, because with both loaded the fast model takes the slow
# clock-to-output. The SDC is read without its driving cell, since the model
# would otherwise count the port driver into every arc: with the driving cell
# set and a zero drive resistance on top, R6's fast model had 2.4 ps more
# clock-to-output and 2.2 ps more clock-tree path than without it, because
# the timer uses a driving cell wherever one is set.
if {$view in $corner_names} {
  open_corner_stage $results/6_final.odb $view
  read_spef -corner $view $results/6_final_$view.spef
  set ::clock_tree_built 1
  set ::views_without_drive 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  set_drive 0 [all_inputs]
  set_clock_latency -source 0 [all_clocks]
  set raw_model $results/6_views_${view}_raw.lib
  write_timing_model -scene $view -library_name $::env(DESIGN_TOP)_$view $raw_model

  # ---- Block port arcs -------------------------------------------------------
  # write_timing_model sets the derates aside and keeps only the longest path
  # to each output, so views_bound.tcl moves every raw arc onto the block's
  # own slack, measured here with the derates back in place and the SDC's
  # 4 fF on every output. The second measurement puts sign-off's port driver
  # on every input, clock pins included, for the effect of a real edge.
  source [file dirname [info script]]/port_arcs.tcl
  set ports [set_zero_port_delays [model_clocks $raw_model]]
  set ideal [port_slacks $ports]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set driven [port_slacks $ports]
  write_port_arcs $results/6_views_${view}_block_arcs.txt $ideal $driven
  exit
}

# ---- Mode constraints --------------------------------------------------------
# Each mode's SDC as the timer reads it on the final layout, port delays
# measured against this tree
open_corner_stage $results/6_final.odb slow
set ::clock_tree_built 1
read_spef -corner slow $results/6_final_slow.spef
read_sdc constraints/$view.sdc
write_sdc -no_timestamp $views/$::env(DESIGN_TOP)_$view.sdc
